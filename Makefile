include tools/flow.mk

BUILD   ?= build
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

.PHONY: all corr_part-synth corr_part-floorplan corr_part-pdn corr_part-place xcor-synth clean FORCE
.DELETE_ON_ERROR:

all: corr_part-place xcor-synth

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

# PICTURES
$(BUILD)/corr_part/picture.stamp: $(BUILD)/corr_part/place.odb flow/lib/picture.tcl tools/flow.mk FORCE
	$(call stamp,$(PICTURE) $(PICTURE_FLAGS))

$(BUILD)/corr_part/place.png: $(BUILD)/corr_part/picture.stamp
	$(call logged,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/corr_part/place.def PICTURE_FILE=$@ \
	    PICTURE_LEFS="$(CELL_LEFS) $(call SRAM_LEF,1P_256x64_c2_bm_bist)" \
	    timeout 600 $(PICTURE) $(PICTURE_FLAGS) flow/lib/picture.tcl,$(BUILD)/corr_part/picture.log)

corr_part-place: $(BUILD)/corr_part/place.png
	@cat $(BUILD)/corr_part/place.summary

# LEVELS
# Each level's later stages and checks live beside its flow scripts.
include flow/xcor/xcor.mk
-include flow/corr_part/backend.mk

clean:
	rm -rf $(BUILD)/corr_part $(BUILD)/xcor
