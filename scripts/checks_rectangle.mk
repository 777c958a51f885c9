# RECTANGULAR DERIVATIVE FLOORPLAN CHECK
# The DEFs are read where they stand and are not prerequisites, because
# each has a rule on its layout stage and make would run the layout to
# bring it up to date. A missing DEF fails the check with "cannot check".
RECT_CHECK_DEF      ?= $(BUILD)/xcor_rectangle/place.def
RECT_CHECK_PART_LEF ?= $(BUILD)/corr_part/views/corr_part.lef
RECT_CHECK_PART_DEF ?= $(BUILD)/corr_part/place.def
RECT_SELFTEST       ?= $(BUILD)/xcor_rectangle/selftest

# $(1) DEF
RECT_CHECK = python3 scripts/check_floorplan.py xcor_rectangle $(1) --flow flow/xcor \
             --part-lef $(RECT_CHECK_PART_LEF) --part-def $(RECT_CHECK_PART_DEF)

.PHONY: check-floorplan-rectangle check-floorplan-rectangle-selftest

check-floorplan-rectangle: scripts/check_floorplan.py
	$(call RECT_CHECK,$(RECT_CHECK_DEF))

# SELFTEST
# Each case spoils the placed DEF with its sed script, and the check must
# miss on the named line.

# $(1) case, $(2) line that must miss, $(3) command
define rect_expect_miss
	@if $(3) > $(RECT_SELFTEST)/$(1).log 2>&1; then tail -n 20 $(RECT_SELFTEST)/$(1).log; echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -q '^$(2) *MISS' $(RECT_SELFTEST)/$(1).log || { tail -n 20 $(RECT_SELFTEST)/$(1).log; echo "$(1): no miss on $(2)"; exit 1; }
	@grep '^$(2) *MISS' $(RECT_SELFTEST)/$(1).log
endef

# A sed script that no longer matches the DEF would leave the case testing
# nothing, so the case fails if the DEF comes out unchanged.
# $(1) case, $(2) line that must miss
define rect_case
	sed -f tests/cases/floorplan_rectangle_$(1).sed $(RECT_CHECK_DEF) > $(RECT_SELFTEST)/$(1).def
	@! cmp -s $(RECT_CHECK_DEF) $(RECT_SELFTEST)/$(1).def || { echo "$(1): the sed script changed nothing"; exit 1; }
	$(call rect_expect_miss,$(1),$(2),$(call RECT_CHECK,$(RECT_SELFTEST)/$(1).def))
endef

check-floorplan-rectangle-selftest: scripts/check_floorplan.py $(wildcard tests/cases/floorplan_rectangle_*.sed)
	@rm -rf $(RECT_SELFTEST) && mkdir -p $(RECT_SELFTEST)
	$(call rect_case,result_pin_north,pins)
	$(call rect_case,partition_turned,macros)
	$(call rect_case,spare_in_channel,spares)
	$(call rect_case,channel_widened,channels)
	@if $(call RECT_CHECK,$(RECT_SELFTEST)/missing.def) > $(RECT_SELFTEST)/missing.log 2>&1; then \
	    echo "missing: the check passed a DEF that does not exist"; exit 1; fi
	@grep 'cannot check' $(RECT_SELFTEST)/missing.log
	@echo "rectangle floorplan check: every bad input failed it"

# LAYOUT CHECKS
# The project checks on the derivative's top, with release 1.0's partition,
# its views and its sign-off run.
RECT_CHECK_DIR ?= $(BUILD)/checks-rectangle
RECT_CHECKS     = check-scan-shift-rectangle check-reset-rectangle check-clock-tree-rectangle \
                  check-flat-timing-rectangle check-tm2-spacing-rectangle check-floorplan-rectangle \
                  check-floorplan-rectangle-selftest check-views-rectangle check-abstract-rectangle \
                  check-abstract-rectangle-selftest

.PHONY: checks-rectangle $(RECT_CHECKS)

# Each check runs in a make of its own, so that a check whose inputs can't be
# made fails alone and the others still run.
checks-rectangle:
	@failed=""; \
	for check in $(RECT_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "release 1.4 checks failed:$$failed"; exit 1; fi; \
	echo "release 1.4 checks: all $(words $(RECT_CHECKS)) passed"

# NETLISTS
RECT_PART_NETLIST = $(RECT_CHECK_DIR)/netlist/corr_part.v
RECT_TOP_NETLIST  = $(RECT_CHECK_DIR)/netlist/xcor.v

$(RECT_PART_NETLIST): $(BUILD)/corr_part/final.odb scripts/check_write_netlist.tcl
	@mkdir -p $(@D)
	$(call logged,CHECK_DB=$< CHECK_NETLIST=$@ $(PNR) $(PNR_FLAGS) scripts/check_write_netlist.tcl,$(@:.v=.log))

$(RECT_TOP_NETLIST): $(RECT_TOP)/final.odb scripts/check_write_netlist.tcl
	@mkdir -p $(@D)
	$(call logged,CHECK_DB=$< CHECK_NETLIST=$@ $(PNR) $(PNR_FLAGS) scripts/check_write_netlist.tcl,$(@:.v=.log))

# SCAN SHIFT
check-scan-shift-rectangle: $(RECT_PART_NETLIST) $(RECT_TOP_NETLIST)
	$(CHECK_SCAN) --top xcor --clock scan_clk --chains 8 $(CHECK_PART_CHAINS) --chain-file xcor=$(RECT_TOP)/scan_chains.txt \
	    --netlist $(RECT_TOP_NETLIST) --netlist $(RECT_PART_NETLIST) --work $(RECT_CHECK_DIR)/scan

# RESET
# The top's RTL is release 1.1's, which checks-eco1 covers.
check-reset-rectangle: $(RECT_TOP)/synth.v $(BUILD)/corr_part/synth.v $(RECT_PART_NETLIST) $(RECT_TOP_NETLIST)
	@status=0; \
	$(CHECK_RESET) xcor $(RECT_TOP)/synth.v $(BUILD)/corr_part/synth.v --work $(RECT_CHECK_DIR)/reset/synth || status=1; \
	$(CHECK_RESET) xcor $(RECT_TOP_NETLIST) $(RECT_PART_NETLIST) --work $(RECT_CHECK_DIR)/reset/layout || status=1; \
	exit $$status

# CLOCK TREES
# The partition is measured again, since the top's flat core_clk figures are
# built from its figures.
check-clock-tree-rectangle: $(RECT_TOP)/final.odb
	@status=0; \
	$(CHECK_TREE_PART) $(BUILD)/corr_part/final.odb --work $(RECT_CHECK_DIR)/clock_tree/corr_part || status=1; \
	$(CHECK_TREE) xcor $(RECT_TOP)/final.odb --srams $(BUFFER_SRAM),$(MAP_SRAM) --sdc constraints/xcor_MODE.sdc \
	    --part-figures $(RECT_CHECK_DIR)/clock_tree/corr_part --part-lib $(RECT_PART_VIEWS)/corr_part_CORNER.lib \
	    --work $(RECT_CHECK_DIR)/clock_tree/xcor || status=1; \
	exit $$status

# FLAT TIMING
RECT_SIGNOFF ?= $(BUILD)/signoff/xcor_rectangle

check-flat-timing-rectangle:
	$(CHECK_FLAT) --top-netlist $(RECT_SIGNOFF)/layout/final.v --part-netlist $(FLAT_PART_NETLIST) \
	    --top-spef $(RECT_SIGNOFF)/parasitics/CORNER.spef --part-spef $(FLAT_PART_SPEF) \
	    --sdc constraints/xcor_MODE.sdc --work $(RECT_CHECK_DIR)/flat_timing

# TOPMETAL2 SPACING
check-tm2-spacing-rectangle: $(RECT_TOP)/final.gds
	$(CHECK_TM2) xcor_rectangle=$(RECT_TOP)/final.gds

# VIEWS AND ABSTRACT
RECT_CHECK_VIEWS = python3 -B scripts/check_views.py --def $(RECT_TOP)/final.def --db $(RECT_TOP)/final.odb \
                   --part-views $(RECT_PART_VIEWS) --sdc $(XCOR_VIEWS_SDC) --tool "$(CHECK_PNR)" --sta "$(CHECK_VIEWS_STA)" \
                   --shift-sdc $(XCOR_SHIFT_VIEWS_SDC) --signoff-func-sdc $(XCOR_SDC) --signoff-shift-sdc $(XCOR_SHIFT_SDC) --jobs $(THREADS)

check-views-rectangle: $(RECT_VIEWS)
	$(RECT_CHECK_VIEWS) --views $(RECT_VIEW_DIR) --work $(RECT_CHECK_DIR)/views

RECT_ABSTRACT_CHECK = CHECK_TECH_LEF=$(PLATFORM)/lef/sg13g2_tech.lef CHECK_DB=$(RECT_TOP)/final.odb \
                      CHECK_NETLIST=$(RECT_VIEW_DIR)/xcor.v $(PNR) $(PNR_FLAGS) flow/xcor/check_abstract_rectangle.tcl

check-abstract-rectangle: $(RECT_VIEW_DIR)/xcor.lef $(RECT_VIEW_DIR)/xcor.v flow/xcor/check_abstract_rectangle.tcl
	CHECK_LEF=$(RECT_VIEW_DIR)/xcor.lef $(RECT_ABSTRACT_CHECK)

# Each spoilt copy of the abstract must miss on the named line, and a
# truncated or missing one must stop the check.
RECT_ABSTRACT_SELFTEST = $(RECT_CHECK_DIR)/abstract-selftest

# $(1) case, $(2) pattern of the line that must show
define rect_abstract_case
	@sed -f tests/cases/abstract_rectangle_$(1).sed $(RECT_VIEW_DIR)/xcor.lef > $(RECT_ABSTRACT_SELFTEST)/$(1).lef
	@! cmp -s $(RECT_ABSTRACT_SELFTEST)/$(1).lef $(RECT_VIEW_DIR)/xcor.lef || { echo "$(1): the case changed nothing"; exit 1; }
	@if CHECK_LEF=$(RECT_ABSTRACT_SELFTEST)/$(1).lef $(RECT_ABSTRACT_CHECK) > $(RECT_ABSTRACT_SELFTEST)/$(1).log 2>&1; then \
	    echo "$(1): the check passed a bad abstract"; exit 1; fi
	@grep -E '$(2)' $(RECT_ABSTRACT_SELFTEST)/$(1).log || { tail -n 12 $(RECT_ABSTRACT_SELFTEST)/$(1).log; echo "$(1): no '$(2)'"; exit 1; }
endef

check-abstract-rectangle-selftest: $(RECT_VIEW_DIR)/xcor.lef $(RECT_VIEW_DIR)/xcor.v flow/xcor/check_abstract_rectangle.tcl
	@rm -rf $(RECT_ABSTRACT_SELFTEST) && mkdir -p $(RECT_ABSTRACT_SELFTEST)
	$(call rect_abstract_case,size_changed,^outline +MISS)
	$(call rect_abstract_case,class_cover,^outline +MISS)
	$(call rect_abstract_case,overlap_cut,^outline +MISS)
	$(call rect_abstract_case,result_pins_swapped,^sides +MISS)
	$(call rect_abstract_case,pin_wrong_side,^sides +MISS)
	$(call rect_abstract_case,pin_off_edge,^pins +MISS)
	$(call rect_abstract_case,pin_missing,^pins +MISS)
	$(call rect_abstract_case,truncated,^cannot check)
	@if CHECK_LEF=$(RECT_ABSTRACT_SELFTEST)/missing.lef $(RECT_ABSTRACT_CHECK) > $(RECT_ABSTRACT_SELFTEST)/missing.log 2>&1; then \
	    echo "missing: the check passed without an abstract"; exit 1; fi
	@grep '^cannot check' $(RECT_ABSTRACT_SELFTEST)/missing.log
	@echo "abstract check: every bad abstract failed it"
