# RELEASE 1.3 CHECKS
# The project checks on the metal-only ECO of the grade's top, which holds
# the grade's partitions.
G133E_CHECK_DIR ?= $(BUILD)/checks-133-eco1
G133E_CHECKS     = check-scan-shift-133-eco1 check-reset-133-eco1 check-clock-tree-133-eco1 \
                   check-flat-timing-133-eco1 check-tm2-spacing-133-eco1 check-floorplan-133-eco1 \
                   check-views-133-eco1 check-abstract-133-eco1 check-footprint-133-eco1 checks-133-eco1-selftest

.PHONY: checks-133-eco1 checks-133-eco1-selftest $(G133E_CHECKS)

# Each check runs in a make of its own, so that a check whose inputs can't be
# made fails alone and the others still run.
checks-133-eco1:
	@failed=""; \
	for check in $(G133E_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "release 1.3 checks failed:$$failed"; exit 1; fi; \
	echo "release 1.3 checks: all $(words $(G133E_CHECKS)) passed"

# NETLISTS
G133E_TOP_NETLIST = $(G133E_CHECK_DIR)/netlist/xcor.v

$(G133E_TOP_NETLIST): $(G133E_DIR)/final.odb scripts/check_write_netlist.tcl
	@mkdir -p $(@D)
	$(call logged,CHECK_DB=$< CHECK_NETLIST=$@ $(PNR) $(PNR_FLAGS) scripts/check_write_netlist.tcl,$(@:.v=.log))

# SCAN SHIFT
# The chains are release 1.2's, since the change adds no flop.
check-scan-shift-133-eco1: $(G133E_TOP_NETLIST) $(G133_PART_NETLIST) $(G133E_DIR)/scan_chains.txt
	$(CHECK_SCAN) --top xcor --clock scan_clk --chains 8 $(G133_PART_CHAINS) --chain-file xcor=$(G133E_DIR)/scan_chains.txt \
	    --netlist $(G133E_TOP_NETLIST) --netlist $(G133_PART_NETLIST) --work $(G133E_CHECK_DIR)/scan

# RESET
check-reset-133-eco1: $(G133E_RTL) $(G133E_DIR)/synth.v $(G133_PART)/synth.v $(G133E_TOP_NETLIST) $(G133_PART_NETLIST)
	@status=0; \
	$(CHECK_RESET) xcor $(G133E_RTL) --work $(G133E_CHECK_DIR)/reset/rtl || status=1; \
	$(CHECK_RESET) xcor $(G133E_DIR)/synth.v $(G133_PART)/synth.v --work $(G133E_CHECK_DIR)/reset/synth || status=1; \
	$(CHECK_RESET) xcor $(G133E_TOP_NETLIST) $(G133_PART_NETLIST) --work $(G133E_CHECK_DIR)/reset/layout || status=1; \
	exit $$status

# CLOCK TREES
# The partition is measured again, since the top's flat core_clk figures are
# built from its figures.
check-clock-tree-133-eco1: $(G133E_DIR)/final.odb
	@status=0; \
	$(G133_TREE) corr_part $(G133_PART_TREE) --srams $(RECORD_SRAM) --sdc constraints/corr_part_133_MODE.sdc \
	    --work $(G133E_CHECK_DIR)/clock_tree/corr_part || status=1; \
	$(G133_TREE) xcor $(G133E_DIR)/final.odb --srams $(BUFFER_SRAM),$(MAP_SRAM) --sdc constraints/xcor_133_MODE.sdc \
	    --part-figures $(G133E_CHECK_DIR)/clock_tree/corr_part --part-lib $(G133_PART_LIBERTY) \
	    --work $(G133E_CHECK_DIR)/clock_tree/xcor || status=1; \
	exit $$status

# FLAT TIMING
# The ECO's sign-off run writes the top's netlist and wires, and the
# partitions are the grade's.
G133E_SIGNOFF ?= $(BUILD)/signoff/xcor_133_eco1

check-flat-timing-133-eco1:
	$(CHECK_FLAT) --top-netlist $(G133E_SIGNOFF)/layout/final.v --part-netlist $(G133_PART_SIGNOFF)/layout/final.v \
	    --top-spef $(G133E_SIGNOFF)/parasitics/CORNER.spef --part-spef $(G133_PART_SIGNOFF)/parasitics/CORNER.spef \
	    --sdc constraints/xcor_133_MODE.sdc --work $(G133E_CHECK_DIR)/flat_timing

# TOPMETAL2 SPACING
check-tm2-spacing-133-eco1: $(G133E_DIR)/final.gds
	$(G133_TM2) xcor_133_eco1=$(G133E_DIR)/final.gds

# FLOORPLAN
# On the final DEF, as release 1.1's ECO, since the ECO has no placement of
# its own.
check-floorplan-133-eco1: $(G133E_DIR)/final.odb scripts/check_floorplan.py
	$(CHECK_FLOORPLAN) xcor $(G133E_DIR)/final.def --flow flow/xcor --part-lef $(G133_PART_LEF) --part-def $(G133_PART)/place.def

# VIEWS AND ABSTRACT
G133E_CHECK_VIEWS = python3 -B scripts/check_views.py --def $(G133E_DIR)/final.def --db $(G133E_DIR)/final.odb \
                    --part-views $(G133_PART_VIEW_DIR) --sdc $(XCOR_133_VIEWS_SDC) --tool "$(CHECK_PNR)" \
                    --sta "$(CHECK_VIEWS_STA)" --shift-sdc $(XCOR_SHIFT_VIEWS_SDC) --signoff-func-sdc $(XCOR_133_SDC) \
                    --signoff-shift-sdc $(XCOR_133_SHIFT_SDC) --jobs $(THREADS)

check-views-133-eco1: $(G133E_VIEWS)
	$(G133E_CHECK_VIEWS) --views $(G133E_VIEW_DIR) --work $(G133E_CHECK_DIR)/views

G133E_ABSTRACT_CHECK = CHECK_TECH_LEF=$(PLATFORM)/lef/sg13g2_tech.lef CHECK_DB=$(G133E_DIR)/final.odb \
                       CHECK_NETLIST=$(G133E_VIEW_DIR)/xcor.v $(PNR) $(PNR_FLAGS) flow/xcor/check_abstract.tcl

check-abstract-133-eco1: $(G133E_VIEW_DIR)/xcor.lef $(G133E_VIEW_DIR)/xcor.v flow/xcor/check_abstract.tcl
	CHECK_LEF=$(G133E_VIEW_DIR)/xcor.lef $(G133E_ABSTRACT_CHECK)

# FOOTPRINT
# The ECO's abstract has release 1.2's size, pins and pin shapes. Its
# obstructions follow the wires, which the change moves.
CHECK_FOOTPRINT = python3 -B scripts/check_lef_footprint.py

check-footprint-133-eco1: $(G133_TOP_VIEW_DIR)/xcor.lef $(G133E_VIEW_DIR)/xcor.lef scripts/check_lef_footprint.py
	$(CHECK_FOOTPRINT) $(G133_TOP_VIEW_DIR)/xcor.lef $(G133E_VIEW_DIR)/xcor.lef

# SELF-TESTS
# The footprint check on small abstracts of tests/cases, and the patch's own
# check of the mapped cone on a cone with one gate swapped or of a kind that
# no spare holds.
G133E_SELFTEST = $(G133E_CHECK_DIR)/selftest

checks-133-eco1-selftest: $(G133E_DIR)/mapped.v $(G133E_DIR)/cone.json
	@rm -rf $(G133E_SELFTEST) && mkdir -p $(G133E_SELFTEST)
	$(CHECK_FOOTPRINT) tests/cases/footprint_reference.lef tests/cases/footprint_wires_moved.lef
	$(call g133e_expect_miss,footprint_pin_moved,^footprint MISS .*pin data,$(CHECK_FOOTPRINT) \
	    tests/cases/footprint_reference.lef tests/cases/footprint_pin_moved.lef)
	$(call g133e_expect_miss,footprint_size_changed,^footprint MISS .*SIZE,$(CHECK_FOOTPRINT) \
	    tests/cases/footprint_reference.lef tests/cases/footprint_size_changed.lef)
	$(call g133e_expect_miss,footprint_missing,^cannot run: ,$(CHECK_FOOTPRINT) \
	    tests/cases/footprint_reference.lef $(G133E_SELFTEST)/missing.lef)
	sed -f tests/cases/spare_cone_swapped_gate.sed $(G133E_DIR)/mapped.v > $(G133E_SELFTEST)/swapped_gate.v
	$(call g133e_expect_miss,spare_cone_swapped_gate,endpoints still differ,python3 -B flow/xcor/spare_patch.py assemble \
	    $(G133E_PATCH_ARGS) --mapped $(G133E_SELFTEST)/swapped_gate.v $(addprefix --kind ,$(G133E_KINDS)) \
	    --out $(G133E_SELFTEST)/swapped_gate.tcl)
	sed -f tests/cases/spare_cone_other_kind.sed $(G133E_DIR)/mapped.v > $(G133E_SELFTEST)/other_kind.v
	$(call g133e_expect_miss,spare_cone_other_kind,which no spare cluster holds,python3 -B flow/xcor/spare_patch.py assemble \
	    $(G133E_PATCH_ARGS) --mapped $(G133E_SELFTEST)/other_kind.v $(addprefix --kind ,$(G133E_KINDS)) \
	    --out $(G133E_SELFTEST)/other_kind.tcl)
	@echo "release 1.3 check self-tests: every bad input failed its check"

# $(1) case, $(2) pattern of the line that must miss, $(3) command
define g133e_expect_miss
	@if $(3) > $(G133E_SELFTEST)/$(1).log 2>&1; then tail -n 20 $(G133E_SELFTEST)/$(1).log; echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -E -q '$(2)' $(G133E_SELFTEST)/$(1).log || { tail -n 20 $(G133E_SELFTEST)/$(1).log; echo "$(1): no miss on $(2)"; exit 1; }
	@echo "$(1):"; grep -E '$(2)' $(G133E_SELFTEST)/$(1).log
endef
