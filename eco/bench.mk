# RELEASE 1.1 BENCH RUNS
# The wrap of the run number needs 257 runs, and each drains a whole stream
# of about 80 us. Together they take about 27 s in the simulator, which
# leaves no room for the other runs in the bench's 40 s budget, so the wrap
# run is built from the patched copy and run here on its own. SIM_BUILD, from
# tools/sim.mk, builds the simulation executable $(2)/$(1) of top $(1) from
# the file list $(3).
ECO1_JSON    = python3 -c 'import json, sys; d = json.load(open("designs/xcor_eco1.json")); print(*eval(sys.argv[1]), sep="\n")'
ECO1_SIM_DIR = $(BUILD)/sim/xcor_eco1
ECO1_SIM_TOP = $(shell $(ECO1_JSON) '[d["bench"]["top"]]')

$(ECO1_SIM_DIR)/files.f: designs/xcor_eco1.json tools/sim.mk $(ECO1_RTL) $(ECO1_BENCH)
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_MODELS) $(abspath $(shell $(ECO1_JSON) 'd["files"] + d["bench"]["files"]')) > $@

$(ECO1_SIM_DIR)/$(ECO1_SIM_TOP): $(ECO1_SIM_DIR)/files.f
	$(if $(SIM_BUILD),,$(error SIM_BUILD is not set, it belongs in tools/sim.mk))
	$(call logged,$(call SIM_BUILD,$(ECO1_SIM_TOP),$(@D),$<),$(@D)/build.log)

# Passes only when the run exits 0 and its last line is BENCH PASS.
xcor_eco1-wrap: $(ECO1_SIM_DIR)/$(ECO1_SIM_TOP)
	@start=$$(date +%s.%N); \
	$< +test=wrap +period_ns=$(SIM_PERIOD) > $(ECO1_SIM_DIR)/wrap.log 2>&1 < /dev/null; \
	status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v '^- ' $(ECO1_SIM_DIR)/wrap.log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	    && ! grep -q "BENCH FAIL" $(ECO1_SIM_DIR)/wrap.log; then \
	    printf "pass  %-24s %6.1f s\n" "test=wrap" "$$seconds"; \
	else \
	    printf "FAIL  %-24s %6.1f s  %s\n" "test=wrap" "$$seconds" "$(ECO1_SIM_DIR)/wrap.log"; \
	    exit 1; \
	fi

.PHONY: xcor_eco1-wrap
