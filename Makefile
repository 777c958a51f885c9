include tools/flow.mk

BUILD   ?= build
comma    = ,
RTL_DIR ?= rtl
RTL      = $(sort $(wildcard $(RTL_DIR)/*.sv $(RTL_DIR)/*.v))
HEADERS  = $(sort $(wildcard $(RTL_DIR)/*.svh $(RTL_DIR)/*.vh))

CORR_PART_SDC ?= constraints/corr_part_func.sdc
XCOR_SDC      ?= constraints/xcor_func.sdc

KIT       = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_LIB  = $(KIT)/sg13g2_sram/lib/RM_IHPSG13_$(1)_slow_1p08V_125C.lib
PLATFORM  = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LEF  = $(PLATFORM)/lef/RM_IHPSG13_$(1).lef
CELL_LEFS = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef

FLOW_LIB = flow/lib/stage.tcl flow/lib/scan.tcl

export PDK_ROOT FLOW_HOME THREADS

.PHONY: all signoff record corr_part-synth corr_part-floorplan corr_part-pdn corr_part-place xcor-synth clean test FORCE
.DELETE_ON_ERROR:

all: corr_part-views xcor-views xcor-pictures doc/xcor_layout.png doc/corr_part_layout.png xcor_eco1-views \
     doc/xcor_eco1_layout.png corr_part_133-views xcor_133-views doc/xcor_133_layout.png xcor_133_eco1-views \
     doc/xcor_133_eco1_change.png xcor_rectangle-views doc/xcor_rectangle_layout.png

# STAMPS
# A stamp holds the digest of a stage's inputs and its command, and is
# rewritten only when that changes. Stages hang on stamps, so they are redone
# when content changes and never for a newer date alone.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(1))'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# Run a step into its log; on failure show the end of the log.
define logged
	@echo "$(2)"
	@$(1) > $(2) 2>&1 || { tail -n 30 $(2); echo "failed, see $(2)"; exit 1; }
endef

# SYNTHESIS
# $(1) level, $(2) constraints, $(3) SRAM views, $(4) modules left as black boxes
define synthesis
$(BUILD)/$(1)/synth.stamp: $(RTL) $(HEADERS) $(2) $(SYNTH_SCRIPT) tools/flow.mk FORCE
	$$(call stamp,$(SYNTH) $(1) $(3) $(4))

# The netlist lies beside the level's layouts, its reports in synth/.
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	@rm -rf $(BUILD)/$(1)/synth && mkdir -p $(BUILD)/$(1)/synth
	$$(call logged,SYNTH_TOP=$(1) SYNTH_OUT=$$(abspath $(BUILD)/$(1)/synth) SYNTH_NETLIST=$$(abspath $$@) SYNTH_SDC=$(2) \
	    SYNTH_FILES="$$(abspath $(RTL))" SYNTH_INCLUDE=$$(abspath $(RTL_DIR)) \
	    SYNTH_MACRO_LIBS="$$(foreach sram,$(3),$$(call SRAM_LIB,$$(sram)))" SYNTH_BLACKBOXES="$(4)" \
	    $(SYNTH) $(SYNTH_SCRIPT),$(BUILD)/$(1)/synth/synth.log)
	@cat $(BUILD)/$(1)/synth/summary.txt

$(1)-synth: $(BUILD)/$(1)/synth.v
endef

$(eval $(call synthesis,corr_part,$(CORR_PART_SDC),1P_256x64_c2_bm_bist))
$(eval $(call synthesis,xcor,$(XCOR_SDC),2P_512x32_c2_bm_bist 1P_256x32_c2_bm_bist,corr_part))

# LAYOUT
# $(1) level, $(2) stage, $(3) the stage's input, $(4) constraints
define layout
$(BUILD)/$(1)/$(2).stamp: $(3) $(4) flow/$(1)/$(2).tcl flow/$(1)/setup.tcl $(FLOW_LIB) tools/flow.mk FORCE
	$$(call stamp,$(PNR) $(PNR_FLAGS))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	$$(call logged,BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth.v SDC_FILE=$(4) \
	    $(PNR) $(PNR_FLAGS) flow/$(1)/$(2).tcl,$(BUILD)/$(1)/$(2).log)

$(1)-$(2): $(BUILD)/$(1)/$(2).odb
endef

$(eval $(call layout,corr_part,floorplan,$(BUILD)/corr_part/synth.v,$(CORR_PART_SDC)))
$(eval $(call layout,corr_part,pdn,$(BUILD)/corr_part/floorplan.odb,$(CORR_PART_SDC)))
$(eval $(call layout,corr_part,place,$(BUILD)/corr_part/pdn.odb,$(CORR_PART_SDC)))

$(BUILD)/corr_part/place.stamp: flow/lib/checks.tcl

# PICTURES
$(BUILD)/corr_part/picture.stamp: $(BUILD)/corr_part/place.odb flow/lib/picture.tcl tools/flow.mk FORCE
	$(call stamp,$(PICTURE) $(PICTURE_FLAGS))

$(BUILD)/corr_part/place.png: $(BUILD)/corr_part/picture.stamp
	$(call logged,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/corr_part/place.def PICTURE_FILE=$@ \
	    PICTURE_LEFS="$(CELL_LEFS) $(call SRAM_LEF,1P_256x64_c2_bm_bist)" \
	    timeout 600 $(PICTURE) $(PICTURE_FLAGS) flow/lib/picture.tcl,$(BUILD)/corr_part/picture.log)

corr_part-place: $(BUILD)/corr_part/place.png
	@cat $(BUILD)/corr_part/place.summary

# The partition's picture for its record, generated from its final layout
# and committed, so that it shows without a build.
doc/corr_part_layout.png: $(BUILD)/corr_part/final.odb flow/lib/picture.tcl
	$(call logged,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/corr_part/final.def PICTURE_FILE=$@ PICTURE_WIDTH=800 \
	    PICTURE_LEFS="$(CELL_LEFS) $(call SRAM_LEF,1P_256x64_c2_bm_bist)" \
	    timeout 600 $(PICTURE) $(PICTURE_FLAGS) flow/lib/picture.tcl,$(BUILD)/corr_part/readme-picture.log)

# LEVELS
# Each level's later stages and checks live beside its flow scripts.
include flow/xcor/xcor.mk
include flow/xcor/eco1.mk
include flow/xcor/eco1_views.mk
include eco/bench.mk
-include flow/corr_part/backend.mk
include flow/grade133.mk
include flow/xcor/grade133_eco1.mk
include flow/xcor/rectangle.mk
include tools/equiv.mk
include tools/sim.mk
include scripts/checks.mk
include scripts/checks_eco1.mk
include scripts/checks_133.mk
include scripts/checks_133_eco1.mk
include scripts/checks_rectangle.mk

# PLACE STAGE CHECKS
# The place stage must stop on each bad input, with the named check's
# message in its log. A case's database is the partition's grid, spoilt by
# the case's script where it has one.
FLOW_SELFTEST = $(BUILD)/ci/flow-checks

# $(1) case, $(2) message, $(3) constraints, $(4) script that spoils the database
define expect_stage_failure
	@rm -rf $(FLOW_SELFTEST)/$(1) && mkdir -p $(FLOW_SELFTEST)/$(1)
	@cp $(BUILD)/corr_part/pdn.odb $(FLOW_SELFTEST)/$(1)/
	$(if $(4),@BUILD_DIR=$(FLOW_SELFTEST)/$(1) SDC_FILE=$(CORR_PART_SDC) \
	    $(PNR) $(PNR_FLAGS) $(4) > $(FLOW_SELFTEST)/$(1)/case.log 2>&1 || { tail -n 20 $(FLOW_SELFTEST)/$(1)/case.log; exit 1; })
	@if BUILD_DIR=$(FLOW_SELFTEST)/$(1) NETLIST=$(BUILD)/corr_part/synth.v SDC_FILE=$(3) \
	    $(PNR) $(PNR_FLAGS) flow/corr_part/place.tcl > $(FLOW_SELFTEST)/$(1)/place.log 2>&1; then \
	    echo "$(1): the place stage passed a bad input"; exit 1; fi
	@grep -E '$(2)' $(FLOW_SELFTEST)/$(1)/place.log || { tail -n 20 $(FLOW_SELFTEST)/$(1)/place.log; echo "$(1): no '$(2)' in the log"; exit 1; }
endef

$(FLOW_SELFTEST)/%.sdc: tests/cases/%.sed $(CORR_PART_SDC)
	@mkdir -p $(@D)
	sed -f $< $(CORR_PART_SDC) > $@
	@! cmp -s $@ $(CORR_PART_SDC) || { echo "$<: changed nothing"; exit 1; }

flow-checks-selftest: $(BUILD)/corr_part/pdn.odb $(BUILD)/corr_part/synth.v flow/corr_part/place.tcl flow/lib/checks.tcl \
                      $(FLOW_SELFTEST)/sdc_port_typo.sdc $(FLOW_SELFTEST)/sdc_unconstrained_outputs.sdc
	$(call expect_stage_failure,sdc_port_typo,constraints: [0-9]+ warnings,$(FLOW_SELFTEST)/sdc_port_typo.sdc)
	$(call expect_stage_failure,sdc_unconstrained_outputs,check: unconstrained endpoints,$(FLOW_SELFTEST)/sdc_unconstrained_outputs.sdc)
	$(call expect_stage_failure,macro_off_grid,check: [0-9]+ macro faults,$(CORR_PART_SDC),tests/cases/place_macro_off_grid.tcl)
	$(call expect_stage_failure,supply_pin_open,check: [0-9]+ of [0-9]+ supply pins,$(CORR_PART_SDC),tests/cases/place_supply_pin_open.tcl)
	@echo "place stage checks: every bad input stopped the stage"

# ECO STAGE CHECKS
# The ECO stage must repair a spoilt copy of each level's routed database,
# and must stop where the repair can't close timing.
ECO_SELFTEST      = $(BUILD)/ci/eco-checks
CORR_PART_ECO_ENV = SHIFT_SDC=$(CORR_PART_SHIFT_SDC)
XCOR_ECO_ENV      = NETLIST=$(XCOR_NETLIST) SDC_FILE=$(XCOR_SDC) SHIFT_SDC=$(XCOR_SHIFT_SDC) \
                    PART_LEF=$(XCOR_PART_LEF) PART_VIEWS=$(XCOR_PART_VIEWS)

# $(1) case, $(2) level, $(3) settings
define eco_run
	BUILD_DIR=$(ECO_SELFTEST)/$(1) $(3) $(PNR) $(PNR_FLAGS) flow/$(2)/eco.tcl > $(ECO_SELFTEST)/$(1)/eco.log 2>&1
endef

# $(1) case, $(2) level, $(3) settings, $(4) script that spoils the database
define expect_eco_repair
	@rm -rf $(ECO_SELFTEST)/$(1) && mkdir -p $(ECO_SELFTEST)/$(1)
	@cp $(BUILD)/$(2)/route.odb $(ECO_SELFTEST)/$(1)/
	@BUILD_DIR=$(ECO_SELFTEST)/$(1) $(3) $(PNR) $(PNR_FLAGS) $(4) > $(ECO_SELFTEST)/$(1)/case.log 2>&1 || \
	    { tail -n 20 $(ECO_SELFTEST)/$(1)/case.log; echo "$(1): the case could not be made"; exit 1; }
	@grep '^eco case: [0-9]' $(ECO_SELFTEST)/$(1)/case.log
	@$(call eco_run,$(1),$(2),$(3)) || { tail -n 20 $(ECO_SELFTEST)/$(1)/eco.log; echo "$(1): the ECO stage did not repair the case"; exit 1; }
	@grep '^eco: to repair' $(ECO_SELFTEST)/$(1)/eco.log || { echo "$(1): the ECO stage found nothing to repair"; exit 1; }
	@grep -E '^eco: ([0-9]+ cells added|(func|shift)_|hold cells)' $(ECO_SELFTEST)/$(1)/eco.log
endef

eco-selftest: $(BUILD)/corr_part/route.odb $(BUILD)/xcor/route.odb flow/lib/eco.tcl flow/corr_part/eco.tcl flow/xcor/eco.tcl \
              tests/cases/eco_slow_setup_path.tcl tests/cases/eco_short_hold_path.tcl tests/cases/eco_late_inputs.sed
	$(call expect_eco_repair,slow_setup_path,corr_part,SDC_FILE=$(CORR_PART_SDC) $(CORR_PART_ECO_ENV),tests/cases/eco_slow_setup_path.tcl)
	$(call expect_eco_repair,short_hold_path,xcor,$(XCOR_ECO_ENV),tests/cases/eco_short_hold_path.tcl)
	@rm -rf $(ECO_SELFTEST)/late_inputs && mkdir -p $(ECO_SELFTEST)/late_inputs
	@cp $(BUILD)/corr_part/route.odb $(ECO_SELFTEST)/late_inputs/
	sed -f tests/cases/eco_late_inputs.sed $(CORR_PART_SDC) > $(ECO_SELFTEST)/late_inputs/func.sdc
	@! cmp -s $(ECO_SELFTEST)/late_inputs/func.sdc $(CORR_PART_SDC) || { echo "late_inputs: the case changed nothing"; exit 1; }
	@if $(call eco_run,late_inputs,corr_part,SDC_FILE=$(ECO_SELFTEST)/late_inputs/func.sdc $(CORR_PART_ECO_ENV)); then \
	    echo "late_inputs: the ECO stage passed a layout that it could not repair"; exit 1; fi
	@grep '^Error: .*eco: still failing' $(ECO_SELFTEST)/late_inputs/eco.log || \
	    { tail -n 20 $(ECO_SELFTEST)/late_inputs/eco.log; echo "late_inputs: no 'still failing' in the log"; exit 1; }
	@echo "ECO stage checks: both spoilt layouts were repaired, the unrepairable one stopped the stage"

.PHONY: eco-selftest

# CONTINUOUS INTEGRATION
# Each step is a make target of its own, run in order whatever the others
# gave, with its log in $(CI_DIR)/STEP.log.
CI_DIR      = $(BUILD)/ci
CI_STEPS    = function-xcor function-corr_part function-xcor_eco1 bench-time bench-time-eco1 corr_part-place flow-checks-selftest equiv equiv-selftest \
              early-corr_part early-xcor check-floorplan check-floorplan-selftest function-133 \
              early-corr_part_133 early-xcor_133 function-133-eco1 bench-time-133-eco1 \
              function-rectangle early-xcor_rectangle check-floorplan-rectangle
BENCH_LIMIT = 40

# A run passes with exit 0, one of the given verdicts and no failed check.
# $(1) configuration, $(2) options, $(3) out folder, $(4) verdicts
define signoff_step
	@mkdir -p $(dir $(3))
	@echo "signoff run $(1) $(2) --out $(3)"
	@signoff run $(1) $(2) -j $(THREADS) --out $(3) > $(3).log 2>&1; status=$$?; cat $(3).log; \
	    verdict=$$(grep '^SIGNOFF ' $(3).log | tail -n 1); \
	    if [ $$status -ne 0 ] || ! echo "$$verdict" | grep -Eq '^SIGNOFF ($(4))\b' || grep -q '^FAIL' $(3).log; then \
	        echo "not accepted: exit $$status, $${verdict:-no verdict}"; exit 1; fi
endef

ci-function-xcor:
	$(call signoff_step,signoff/xcor.toml,--only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,$(CI_DIR)/xcor,PASS|PARTIAL|OPEN)

# The top's draw of mutants spreads over every module, and only about a third
# falls in the partition, so the partition draws its own as well.
ci-function-corr_part:
	$(call signoff_step,signoff/corr_part.toml,--only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,$(CI_DIR)/corr_part,PASS|PARTIAL|OPEN)

# Release 1.1's patched RTL and bench. Its mutants took 6 of the 22 minutes
# that CI then ran, over the 20-minute aim, so they run in make signoff only.
ci-function-xcor_eco1: xcor_eco1-src
	$(call signoff_step,signoff/xcor_eco1.toml,--only lock$(comma)design$(comma)bench$(comma)coverage,$(CI_DIR)/xcor_eco1,PASS|PARTIAL|OPEN)

# The bench is rerun for every mutant and every netlist, so all its runs
# together must stay within $(BENCH_LIMIT) s.
# $(1) report of the function run
define bench_time
	@python3 -c 'import json, sys; seconds = json.load(open(sys.argv[1]))["figures"]["rtl_simulation_s"]; \
	    limit = float(sys.argv[2]); verdict = "over" if seconds > limit else "within"; \
	    print("bench runs %.1f s together, %s the limit of %g s" % (seconds, verdict, limit)); sys.exit(seconds > limit)' \
	    $(1) $(BENCH_LIMIT)
endef

ci-bench-time:
	$(call bench_time,$(CI_DIR)/xcor/report.json)

ci-bench-time-eco1:
	$(call bench_time,$(CI_DIR)/xcor_eco1/report.json)

ci-corr_part-place: corr_part-place
ci-flow-checks-selftest: flow-checks-selftest
ci-equiv: equiv
ci-equiv-selftest: equiv-selftest
ci-check-floorplan: check-floorplan
ci-check-floorplan-selftest: check-floorplan-selftest

ci-early-corr_part: $(BUILD)/corr_part/place.odb
	$(call signoff_step,signoff/corr_part.toml,--early $(BUILD)/corr_part/place.def,$(CI_DIR)/corr_part.early,PARTIAL)

ci-early-xcor: $(BUILD)/xcor/place.odb
	$(call signoff_step,signoff/xcor.toml,--early $(BUILD)/xcor/place.def,$(CI_DIR)/xcor.early,PARTIAL)

# The 133 MHz grade runs release 1.1's bench on the same sources, so only its
# lock and design files are checked here, and each level's placed layout.
ci-function-133: xcor_eco1-src
	$(call signoff_step,signoff/corr_part_133.toml,--only lock$(comma)design,$(CI_DIR)/corr_part_133,PARTIAL)
	$(call signoff_step,signoff/xcor_133.toml,--only lock$(comma)design,$(CI_DIR)/xcor_133,PARTIAL)

# Release 1.3 changes release 1.2's function, so its own bench runs here.
# Its mutants run in make signoff only, as release 1.1's do.
ci-function-133-eco1: xcor_133_eco1-src
	$(call signoff_step,signoff/xcor_133_eco1.toml,--only lock$(comma)design$(comma)bench$(comma)coverage,$(CI_DIR)/xcor_133_eco1,PASS|PARTIAL|OPEN)

ci-bench-time-133-eco1:
	$(call bench_time,$(CI_DIR)/xcor_133_eco1/report.json)

ci-early-corr_part_133: $(G133_PART)/place.odb
	$(call signoff_step,signoff/corr_part_133.toml,--early $(G133_PART)/place.def,$(CI_DIR)/corr_part_133.early,PARTIAL)

ci-early-xcor_133: $(G133_TOP)/place.odb
	$(call signoff_step,signoff/xcor_133.toml,--early $(G133_TOP)/place.def,$(CI_DIR)/xcor_133.early,PARTIAL)

# Release 1.4 is release 1.1's function in a new outline, so release 1.1's
# bench, coverage and mutants cover it, and only its lock and design files
# are checked here, with its placed layout and floorplan.
ci-function-rectangle: xcor_eco1-src
	$(call signoff_step,signoff/xcor_rectangle.toml,--only lock$(comma)design,$(CI_DIR)/xcor_rectangle,PARTIAL)

ci-early-xcor_rectangle: $(RECT_TOP)/place.odb
	$(call signoff_step,signoff/xcor_rectangle.toml,--early $(RECT_TOP)/place.def,$(CI_DIR)/xcor_rectangle.early,PARTIAL)

ci-check-floorplan-rectangle: check-floorplan-rectangle

test:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory ci-$$step > $(CI_DIR)/$$step.log 2>&1 < /dev/null; then \
	        passed=$$((passed + 1)); verdict=pass; \
	    else \
	        failed=$$((failed + 1)); verdict=FAIL; tail -n 20 $(CI_DIR)/$$step.log | sed 's/^/    /'; \
	    fi; \
	    printf '%-5s %-26s %5d s\n' $$verdict $$step $$(($$(date +%s) - start)); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: flow-checks-selftest $(addprefix ci-,$(CI_STEPS))

# SIGN-OFF
# Both levels of release 1.0 from whatever the build holds, the partition
# first since the top's levels check reads its run, then release 1.1's ECO,
# then the 133 MHz grade's two levels, release 1.3's ECO and release 1.4's
# rectangle, then the project's own checks on every release.
signoff:
	$(MAKE) corr_part-signoff
	$(MAKE) xcor-signoff
	$(MAKE) xcor_eco1-signoff
	$(MAKE) corr_part_133-signoff
	$(MAKE) xcor_133-signoff
	$(MAKE) xcor_133_eco1-signoff
	$(MAKE) xcor_rectangle-signoff
	$(MAKE) checks
	$(MAKE) checks-eco1
	$(MAKE) checks-133
	$(MAKE) checks-133-eco1
	$(MAKE) checks-rectangle

# RECORD
# runs/signoff.csv holds the figures that every later run's record check
# compares with. Whole runs of both levels with --record write it anew, to
# be committed after a change that moves them.
record:
	signoff run signoff/corr_part.toml --record --out $(BUILD)/signoff/corr_part
	signoff run signoff/xcor.toml --record --out $(BUILD)/signoff/xcor
	signoff run signoff/xcor_eco1.toml --record --out $(BUILD)/signoff/xcor_eco1
	signoff run signoff/corr_part_133.toml --record --out $(BUILD)/signoff/corr_part_133
	signoff run signoff/xcor_133.toml --record --out $(BUILD)/signoff/xcor_133
	signoff run signoff/xcor_133_eco1.toml --record --out $(BUILD)/signoff/xcor_133_eco1
	signoff run signoff/xcor_rectangle.toml --record --out $(BUILD)/signoff/xcor_rectangle

clean:
	rm -rf $(BUILD)/corr_part $(BUILD)/xcor $(BUILD)/xcor_eco1 $(BUILD)/corr_part_133 $(BUILD)/xcor_133 $(BUILD)/xcor_133_eco1 \
	    $(BUILD)/xcor_rectangle $(BUILD)/ci
