# RELEASE 1.1 CHECKS
# The project checks on the ECO's final layout, which holds release 1.0's
# partitions.
ECO1_CHECKS = check-scan-shift-eco1 check-reset-eco1 check-clock-tree-eco1 check-flat-timing-eco1 \
              check-tm2-spacing-eco1 check-floorplan-eco1 check-views-eco1 check-abstract-eco1

.PHONY: checks-eco1 $(ECO1_CHECKS)

# Each check runs in a make of its own, so that a check whose inputs can't be
# made fails alone and the others still run.
checks-eco1:
	@failed=""; \
	for check in $(ECO1_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "release 1.1 checks failed:$$failed"; exit 1; fi; \
	echo "release 1.1 checks: all $(words $(ECO1_CHECKS)) passed"

# NETLISTS
ECO1_TOP_NETLIST  = $(ECO1_CHECK_DIR)/netlist/xcor.v
ECO1_PART_NETLIST = $(ECO1_CHECK_DIR)/netlist/corr_part.v

$(ECO1_TOP_NETLIST): $(ECO1_DIR)/final.odb scripts/check_write_netlist.tcl
	@mkdir -p $(@D)
	$(call logged,CHECK_DB=$< CHECK_NETLIST=$@ $(PNR) $(PNR_FLAGS) scripts/check_write_netlist.tcl,$(@:.v=.log))

$(ECO1_PART_NETLIST): $(BUILD)/corr_part/$(CHECK_PART_STAGE).odb scripts/check_write_netlist.tcl
	@mkdir -p $(@D)
	$(call logged,CHECK_DB=$< CHECK_NETLIST=$@ $(PNR) $(PNR_FLAGS) scripts/check_write_netlist.tcl,$(@:.v=.log))

# SCAN SHIFT
# The top's chains as the ECO stitched them, through the partitions' chains.
check-scan-shift-eco1: $(ECO1_TOP_NETLIST) $(ECO1_PART_NETLIST)
	$(CHECK_SCAN) --top xcor --clock scan_clk --chains 8 $(CHECK_PART_CHAINS) --chain-file xcor=$(ECO1_DIR)/scan_chains.txt \
	    --netlist $(ECO1_TOP_NETLIST) --netlist $(ECO1_PART_NETLIST) --work $(ECO1_CHECK_DIR)/scan

# RESET
# The patched RTL, the ECO's synthesized netlist and its layout netlist.
check-reset-eco1: $(ECO1_RTL) $(ECO1_DIR)/synth.v $(BUILD)/corr_part/synth.v $(ECO1_TOP_NETLIST) $(ECO1_PART_NETLIST)
	@status=0; \
	$(CHECK_RESET) xcor $(ECO1_RTL) --work $(ECO1_CHECK_DIR)/reset/rtl || status=1; \
	$(CHECK_RESET) xcor $(ECO1_DIR)/synth.v $(BUILD)/corr_part/synth.v --work $(ECO1_CHECK_DIR)/reset/synth || status=1; \
	$(CHECK_RESET) xcor $(ECO1_TOP_NETLIST) $(ECO1_PART_NETLIST) --work $(ECO1_CHECK_DIR)/reset/layout || status=1; \
	exit $$status

# CLOCK TREES
# The partition is measured again here, because the top's flat core_clk
# figures are built from the partition's own.
check-clock-tree-eco1:
	@status=0; \
	$(CHECK_TREE_PART) $(CHECK_PART_TREE) --work $(ECO1_CHECK_DIR)/clock_tree/corr_part || status=1; \
	$(CHECK_TREE) xcor $(ECO1_DIR)/final.odb --srams $(BUFFER_SRAM),$(MAP_SRAM) --sdc constraints/xcor_MODE.sdc \
	    --part-figures $(ECO1_CHECK_DIR)/clock_tree/corr_part $(if $(CHECK_PART_LIBERTY),--part-lib $(CHECK_PART_LIBERTY)) \
	    --work $(ECO1_CHECK_DIR)/clock_tree/xcor || status=1; \
	exit $$status

# FLAT TIMING
# The ECO's sign-off run writes the top's netlist and wires, and the
# partitions are release 1.0's.
ECO1_SIGNOFF      ?= $(BUILD)/signoff/xcor_eco1
ECO1_FLAT_NETLIST ?= $(ECO1_SIGNOFF)/layout/final.v
ECO1_FLAT_SPEF    ?= $(ECO1_SIGNOFF)/parasitics/CORNER.spef

check-flat-timing-eco1:
	$(CHECK_FLAT) --top-netlist $(ECO1_FLAT_NETLIST) --part-netlist $(FLAT_PART_NETLIST) --top-spef $(ECO1_FLAT_SPEF) \
	    --part-spef $(FLAT_PART_SPEF) --sdc constraints/xcor_MODE.sdc --work $(ECO1_CHECK_DIR)/flat_timing

# TOPMETAL2 SPACING
check-tm2-spacing-eco1:
	$(CHECK_TM2) xcor_eco1=$(ECO1_DIR)/final.gds

# FLOORPLAN
# Release 1.0 is checked on its placed DEF and the ECO on its final one, so
# the ECO's utilization also counts the clock trees and every repair's cells.
check-floorplan-eco1: $(ECO1_DIR)/final.odb scripts/check_floorplan.py
	$(CHECK_FLOORPLAN) xcor $(ECO1_DIR)/final.def --flow flow/xcor --part-lef $(XCOR_PART_LEF) --part-def $(XCOR_PART_DEF)
