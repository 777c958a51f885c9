# PARTITION BACK END
# Clock tree, routing and the finished layout are repaired against the flow
# constraints, which leave the test inputs free.
CORR_PART_FLOW_SDC  = constraints/corr_part_flow.sdc
CORR_PART_SHIFT_SDC = constraints/corr_part_shift.sdc
CORR_PART_BACKEND   = $(CORR_PART_FLOW_SDC) $(CORR_PART_SDC) flow/lib/clock.tcl

$(eval $(call layout,corr_part,cts,$(BUILD)/corr_part/place.odb,$(CORR_PART_FLOW_SDC)))

$(eval $(call layout,corr_part,route,$(BUILD)/corr_part/cts.odb,$(CORR_PART_FLOW_SDC)))

$(BUILD)/corr_part/cts.stamp: $(CORR_PART_BACKEND)
$(BUILD)/corr_part/route.stamp: $(CORR_PART_BACKEND) flow/lib/antenna.tcl

# ECO
# The routed layout is timed in both modes, as sign-off times it, and
# whatever still fails is repaired there.
$(eval $(call layout,corr_part,eco,$(BUILD)/corr_part/route.odb,$(CORR_PART_SDC)))

$(BUILD)/corr_part/eco.stamp: $(CORR_PART_SHIFT_SDC) flow/lib/eco.tcl
$(BUILD)/corr_part/eco.odb: export SHIFT_SDC = $(CORR_PART_SHIFT_SDC)

# FINISHED LAYOUT
# The finish reads the last routed stage and writes the final database and DEF.
CORR_PART_FINISH_FROM = eco

$(BUILD)/corr_part/final.stamp: $(BUILD)/corr_part/$(CORR_PART_FINISH_FROM).odb flow/corr_part/finish.tcl \
        flow/corr_part/setup.tcl $(FLOW_LIB) $(CORR_PART_BACKEND) tools/flow.mk FORCE
	$(call stamp,$(PNR) $(PNR_FLAGS) $(CORR_PART_FINISH_FROM))

$(BUILD)/corr_part/final.odb: $(BUILD)/corr_part/final.stamp
	$(call logged,BUILD_DIR=$(BUILD)/corr_part NETLIST=$(BUILD)/corr_part/synth.v SDC_FILE=$(CORR_PART_FLOW_SDC) \
	    FINISH_FROM=$(CORR_PART_FINISH_FROM) $(PNR) $(PNR_FLAGS) flow/corr_part/finish.tcl,$(BUILD)/corr_part/final.log)

$(BUILD)/corr_part/final.def: $(BUILD)/corr_part/final.odb

# GDS
# The SRAM's layout holds a few empty placeholder cells of its bit array.
KLAYOUT_PYTHON     ?= $(or $(PYTHON_EXE),python3)
CORR_PART_GDS_CELLS = $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
SRAM_EMPTY_CELLS    = ^RM_IHPSG13_[0-9]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$$

$(BUILD)/corr_part/final.gds: $(BUILD)/corr_part/final.def flow/lib/gds.py
	$(call logged,GDS_TOP=corr_part GDS_DEF=$< GDS_OUT=$@ GDS_TECH=$(PLATFORM)/sg13g2.lyt \
	    GDS_LEFS="$(CELL_LEFS) $(call SRAM_LEF,1P_256x64_c2_bm_bist)" GDS_CELLS="$(CORR_PART_GDS_CELLS)" \
	    GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' $(KLAYOUT_PYTHON) flow/lib/gds.py,$(BUILD)/corr_part/gds.log)

corr_part-final: $(BUILD)/corr_part/final.gds
	@cat $(BUILD)/corr_part/final.summary

# VIEWS
# The abstract and one Liberty view for each corner, all of the final layout.
# The top's floorplan takes the abstract of the latest stage that stands.
CORR_PART_VIEWS_SDC = constraints/corr_part_views.sdc
CORR_PART_VIEW_DIR  = $(BUILD)/corr_part/views
CORR_PART_STAGES    = place cts route eco final
CORR_PART_LATEST    = $(lastword place $(foreach stage,$(CORR_PART_STAGES),$(if $(wildcard $(BUILD)/corr_part/$(stage).odb),$(stage))))

# $(1) view, $(2) stage, $(3) file, $(4) log
define corr_part_view
	@mkdir -p $(dir $(3))
	$(call logged,BUILD_DIR=$(BUILD)/corr_part NETLIST=$(BUILD)/corr_part/synth.v SDC_FILE=$(CORR_PART_VIEWS_SDC) \
	    VIEW=$(1) VIEW_FROM=$(2) VIEW_FILE=$(3) $(PNR) $(PNR_FLAGS) flow/corr_part/views.tcl,$(4))
endef

$(BUILD)/corr_part/corr_part.lef: $(BUILD)/corr_part/$(CORR_PART_LATEST).odb flow/corr_part/views.tcl flow/corr_part/abstract.tcl
	$(call corr_part_view,lef,$(CORR_PART_LATEST),$@,$(BUILD)/corr_part/abstract.log)

$(CORR_PART_VIEW_DIR)/corr_part.lef: $(BUILD)/corr_part/final.odb flow/corr_part/views.tcl flow/corr_part/abstract.tcl
	$(call corr_part_view,lef,final,$@,$(CORR_PART_VIEW_DIR)/lef.log)

$(CORR_PART_VIEW_DIR)/corr_part_%.lib: $(BUILD)/corr_part/final.odb flow/corr_part/views.tcl $(CORR_PART_VIEWS_SDC)
	$(call corr_part_view,$*,final,$@,$(CORR_PART_VIEW_DIR)/$*.log)

$(CORR_PART_VIEW_DIR)/corr_part.gds: $(BUILD)/corr_part/final.gds
	@mkdir -p $(@D)
	cp $< $@

CORR_PART_VIEWS = $(addprefix $(CORR_PART_VIEW_DIR)/,corr_part.lef corr_part.gds corr_part_slow.lib corr_part_typ.lib corr_part_fast.lib)

corr_part-views: $(CORR_PART_VIEWS)

# SIGN-OFF
corr_part-signoff: $(CORR_PART_VIEWS) $(BUILD)/corr_part/synth.v
	signoff run signoff/corr_part.toml --out $(BUILD)/signoff/corr_part

.PHONY: corr_part-cts corr_part-route corr_part-eco corr_part-final corr_part-views corr_part-signoff
