# RELEASE 1.2 CHECKS
# The project checks on the 133 MHz grade's layouts, with the grade's own
# constraints, partition views and sign-off runs.
G133_CHECK_DIR ?= $(BUILD)/checks-133
G133_CHECKS     = check-scan-shift-133 check-reset-133 check-clock-tree-133 check-flat-timing-133 \
                  check-tm2-spacing-133 check-floorplan-133 check-views-133 check-abstract-133

.PHONY: checks-133 $(G133_CHECKS)

# Each check runs in a make of its own, so that a check whose inputs can't be
# made fails alone and the others still run.
checks-133:
	@failed=""; \
	for check in $(G133_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "release 1.2 checks failed:$$failed"; exit 1; fi; \
	echo "release 1.2 checks: all $(words $(G133_CHECKS)) passed"

# LEF VIEWS
# Release 1.0's list, with the grade's partition abstract in place of the
# released one.
G133_CHECK_LEFS = $(addprefix --lef ,$(CELL_LEFS) \
                  $(foreach sram,$(RECORD_SRAM) $(MAP_SRAM) $(BUFFER_SRAM),$(CHECK_KIT)/sg13g2_sram/lef/$(sram).lef) \
                  $(wildcard $(G133_PART_LEF)))

# NETLISTS
G133_PART_NETLIST = $(G133_CHECK_DIR)/netlist/corr_part_133/final.v
G133_TOP_NETLIST  = $(G133_CHECK_DIR)/netlist/xcor_133/final.v

$(G133_CHECK_DIR)/netlist/%.v: $(BUILD)/%.odb scripts/check_write_netlist.tcl
	@mkdir -p $(@D)
	$(call logged,CHECK_DB=$< CHECK_NETLIST=$@ $(PNR) $(PNR_FLAGS) scripts/check_write_netlist.tcl,$(@:.v=.log))

# SCAN SHIFT
# The spare flops are stitched and listed like any other flop, so the chain
# files count them.
G133_PART_CHAINS = --chain-file corr_part=$(G133_PART)/scan_chains.txt

check-scan-shift-133: $(G133_PART_NETLIST) $(G133_TOP_NETLIST)
	@status=0; \
	$(CHECK_SCAN) --top corr_part --clock core_clk --chains 4 $(G133_PART_CHAINS) --netlist $(G133_PART_NETLIST) \
	    --work $(G133_CHECK_DIR)/scan/corr_part || status=1; \
	$(CHECK_SCAN) --top xcor --clock scan_clk --chains 8 $(G133_PART_CHAINS) --chain-file xcor=$(G133_TOP)/scan_chains.txt \
	    --netlist $(G133_TOP_NETLIST) --netlist $(G133_PART_NETLIST) --work $(G133_CHECK_DIR)/scan/xcor || status=1; \
	exit $$status

# RESET
# The synthesized and layout netlists. The grade's RTL is release 1.0's in
# the partition and release 1.1's patched copy in the top, both of which are
# covered by checks and checks-eco1.
check-reset-133: $(G133_PART)/synth.v $(G133_TOP)/synth.v $(G133_PART_NETLIST) $(G133_TOP_NETLIST)
	@status=0; \
	$(CHECK_RESET) corr_part $(G133_PART)/synth.v --work $(G133_CHECK_DIR)/reset/corr_part-synth || status=1; \
	$(CHECK_RESET) corr_part $(G133_PART_NETLIST) --work $(G133_CHECK_DIR)/reset/corr_part-layout || status=1; \
	$(CHECK_RESET) xcor $(G133_TOP)/synth.v $(G133_PART)/synth.v --work $(G133_CHECK_DIR)/reset/xcor-synth || status=1; \
	$(CHECK_RESET) xcor $(G133_TOP_NETLIST) $(G133_PART_NETLIST) --work $(G133_CHECK_DIR)/reset/xcor-layout || status=1; \
	exit $$status

# CLOCK TREES
# The partition runs first, since the top's flat core_clk figures are built
# from its figures. CORNER in the Liberty name stands for the corner.
G133_PART_TREE    ?= $(call latest_tree,corr_part_133)
G133_TOP_TREE     ?= $(call latest_tree,xcor_133)
G133_PART_LIBERTY ?= $(G133_PART_VIEW_DIR)/corr_part_CORNER.lib

G133_TREE = python3 -B scripts/check_clock_tree.py --tool "$(CHECK_PNR)" $(G133_CHECK_LEFS)

check-clock-tree-133:
	@status=0; \
	$(G133_TREE) corr_part $(G133_PART_TREE) --srams $(RECORD_SRAM) --sdc constraints/corr_part_133_MODE.sdc \
	    --work $(G133_CHECK_DIR)/clock_tree/corr_part || status=1; \
	$(G133_TREE) xcor $(G133_TOP_TREE) --srams $(BUFFER_SRAM),$(MAP_SRAM) --sdc constraints/xcor_133_MODE.sdc \
	    --part-figures $(G133_CHECK_DIR)/clock_tree/corr_part --part-lib $(G133_PART_LIBERTY) \
	    --work $(G133_CHECK_DIR)/clock_tree/xcor || status=1; \
	exit $$status

# FLAT TIMING
# Both levels from the grade's sign-off runs, timed at 7.5 ns.
G133_TOP_SIGNOFF  ?= $(BUILD)/signoff/xcor_133
G133_PART_SIGNOFF ?= $(BUILD)/signoff/corr_part_133

check-flat-timing-133:
	$(CHECK_FLAT) --top-netlist $(G133_TOP_SIGNOFF)/layout/final.v --part-netlist $(G133_PART_SIGNOFF)/layout/final.v \
	    --top-spef $(G133_TOP_SIGNOFF)/parasitics/CORNER.spef --part-spef $(G133_PART_SIGNOFF)/parasitics/CORNER.spef \
	    --sdc constraints/xcor_133_MODE.sdc --work $(G133_CHECK_DIR)/flat_timing

# TOPMETAL2 SPACING
G133_TM2 = $(CHECK_PYTHON) -B scripts/check_tm2_spacing.py $(G133_CHECK_LEFS)

check-tm2-spacing-133:
	@status=0; \
	$(G133_TM2) corr_part_133=$(G133_PART)/final.gds || status=1; \
	$(G133_TM2) xcor_133=$(G133_TOP)/final.gds || status=1; \
	exit $$status

# FLOORPLAN
# The placed DEFs, as release 1.0 is checked. The top's flat utilization
# counts the grade's placed partition.
check-floorplan-133: $(G133_PART)/place.odb $(G133_TOP)/place.odb scripts/check_floorplan.py
	@status=0; \
	$(CHECK_FLOORPLAN) corr_part $(G133_PART)/place.def --flow flow/corr_part || status=1; \
	$(CHECK_FLOORPLAN) xcor $(G133_TOP)/place.def --flow flow/xcor --part-lef $(G133_PART_LEF) \
	    --part-def $(G133_PART)/place.def || status=1; \
	exit $$status

# VIEWS CHECK
G133_CHECK_VIEWS = python3 -B scripts/check_views.py --def $(G133_TOP)/final.def --db $(G133_TOP)/final.odb \
                   --part-views $(G133_PART_VIEW_DIR) --sdc $(XCOR_133_VIEWS_SDC) --tool "$(CHECK_PNR)" \
                   --sta "$(CHECK_VIEWS_STA)" --shift-sdc $(XCOR_SHIFT_VIEWS_SDC) --signoff-func-sdc $(XCOR_133_SDC) \
                   --signoff-shift-sdc $(XCOR_133_SHIFT_SDC) --jobs $(THREADS)

check-views-133: $(G133_TOP_VIEWS)
	$(G133_CHECK_VIEWS) --views $(G133_TOP_VIEW_DIR) --work $(G133_CHECK_DIR)/views

# ABSTRACT CHECK
G133_ABSTRACT_CHECK = CHECK_TECH_LEF=$(PLATFORM)/lef/sg13g2_tech.lef CHECK_DB=$(G133_TOP)/final.odb \
                      CHECK_NETLIST=$(G133_TOP_VIEW_DIR)/xcor.v $(PNR) $(PNR_FLAGS) flow/xcor/check_abstract.tcl

check-abstract-133: $(G133_TOP_VIEW_DIR)/xcor.lef $(G133_TOP_VIEW_DIR)/xcor.v flow/xcor/check_abstract.tcl
	CHECK_LEF=$(G133_TOP_VIEW_DIR)/xcor.lef $(G133_ABSTRACT_CHECK)
