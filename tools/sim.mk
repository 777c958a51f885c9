# SIMULATION
# Every plusargs set of the bench in design.json runs in both simulators.
# A run passes when it exits 0 and its last line, before the simulator's
# own closing lines (which start with "- "), is BENCH PASS.

SIM_DIR     ?= build/sim
SIM_JOBS    ?= 4
SIM_SEED    ?= 1
SIM_PERIOD  ?= 8.333

SIM_CELLS   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_SRAM    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS  = $(SIM_CELLS)/sg13g2_udp.v \
              $(SIM_CELLS)/sg13g2_stdcell.v \
              $(SIM_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(SIM_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(SIM_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
              $(SIM_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
              $(SIM_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v

# Builds the simulation executable $(2)/$(1) of top $(1) from the file list $(3).
SIM_BUILD   = verilator --binary --timing -j $(SIM_JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module $(1) --Mdir $(2) -o $(1) -f $(3)

SIM_JSON    = python3 -c 'import json, sys; d = json.load(open("design.json")); print(*eval(sys.argv[1]), sep="\n")'
SIM_DESIGN  = $(shell $(SIM_JSON) 'd["files"]')
SIM_BENCH   = $(shell $(SIM_JSON) 'd["bench"]["files"]')
SIM_TOP     = $(shell $(SIM_JSON) '[d["bench"]["top"]]')

# Runs each plusargs line of design.json through the command in $(1), with
# the log of each run in $(2)/NAME.log, and fails if any run fails.
define sim_runs
	@failed=0; \
	$(SIM_JSON) 'd["bench"]["plusargs"]' > $(2)/runs.txt; \
	while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' =' ',='); \
	    start=$$(date +%s.%N); \
	    $(1) $$args +period_ns=$(SIM_PERIOD) > $(2)/$$name.log 2>&1 < /dev/null; \
	    status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    last=$$(grep -v '^- ' $(2)/$$name.log | tail -n 1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	        && ! grep -q "BENCH FAIL" $(2)/$$name.log; then \
	        printf "pass  %-24s %6.1f s\n" "$$name" "$$seconds"; \
	    else \
	        printf "FAIL  %-24s %6.1f s  %s\n" "$$name" "$$seconds" "$(2)/$$name.log"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done < $(2)/runs.txt; \
	echo "$$failed runs failed"; \
	test $$failed -eq 0
endef

.PHONY: sim-verilator sim-poppy

$(SIM_DIR)/files.f: design.json tools/sim.mk $(SIM_DESIGN) $(SIM_BENCH)
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_MODELS) $(abspath $(SIM_DESIGN) $(SIM_BENCH)) > $@

$(SIM_DIR)/verilator/$(SIM_TOP): $(SIM_DIR)/files.f
	@mkdir -p $(@D)
	verilator --binary --timing -j $(SIM_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	    --top-module $(SIM_TOP) --Mdir $(@D) -o $(SIM_TOP) -f $< > $(@D)/build.log 2>&1 \
	    || { tail -n 30 $(@D)/build.log; exit 1; }

sim-verilator: $(SIM_DIR)/verilator/$(SIM_TOP)
	$(call sim_runs,$< +verilator+seed+$(SIM_SEED) +verilator+error+limit+100,$(SIM_DIR)/verilator)

# The kit's SRAM models carry zero-limit timing checks, which fire on every
# same-tick change in a simulation without delays, so they are switched off.
sim-poppy: $(SIM_DIR)/files.f
	@mkdir -p $(SIM_DIR)/poppy
	$(call sim_runs,poppy sim -f $< --top $(SIM_TOP) --seed $(SIM_SEED) -notimingchecks \
	    --threads 1 --build-threads $(SIM_JOBS) --cache $(SIM_DIR)/poppy/cache,$(SIM_DIR)/poppy)
