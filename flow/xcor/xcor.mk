# TOP LEVEL LAYOUT
# The top takes the partition as its abstract and its Liberty views, one a
# corner, and the flat utilization counts the partition's placed contents.
XCOR_PART_VIEWS ?= $(BUILD)/corr_part/views
XCOR_PART_LEF   ?= $(XCOR_PART_VIEWS)/corr_part.lef
XCOR_PART_LIBS   = $(foreach corner,slow typ fast,$(XCOR_PART_VIEWS)/corr_part_$(corner).lib)
XCOR_PART_GDS   ?= $(XCOR_PART_VIEWS)/corr_part.gds
XCOR_PART_DEF   ?= $(BUILD)/corr_part/place.def
XCOR_SHIFT_SDC  ?= constraints/xcor_shift.sdc
XCOR_NETLIST     = $(BUILD)/xcor/synth.v
XCOR_STAGES      = floorplan pdn place cts route eco final

$(eval $(call layout,xcor,floorplan,$(XCOR_NETLIST) $(XCOR_PART_LEF) $(XCOR_PART_LIBS),))
$(eval $(call layout,xcor,pdn,$(BUILD)/xcor/floorplan.odb $(XCOR_PART_LEF) $(XCOR_PART_LIBS),))
$(eval $(call layout,xcor,place,$(BUILD)/xcor/pdn.odb flow/xcor/scan.tcl $(XCOR_PART_LEF) $(XCOR_PART_LIBS),$(XCOR_SDC)))
$(eval $(call layout,xcor,cts,$(BUILD)/xcor/place.odb $(XCOR_SHIFT_SDC) $(XCOR_PART_LEF) $(XCOR_PART_LIBS),$(XCOR_SDC)))
$(eval $(call layout,xcor,route,$(BUILD)/xcor/cts.odb $(XCOR_SHIFT_SDC) $(XCOR_PART_LEF) $(XCOR_PART_LIBS),$(XCOR_SDC)))
$(eval $(call layout,xcor,eco,$(BUILD)/xcor/route.odb $(XCOR_SHIFT_SDC) $(XCOR_PART_LEF) $(XCOR_PART_LIBS),$(XCOR_SDC)))
$(eval $(call layout,xcor,final,$(BUILD)/xcor/eco.odb $(XCOR_SHIFT_SDC) $(XCOR_PART_LEF) $(XCOR_PART_LIBS),$(XCOR_SDC)))

$(BUILD)/xcor/eco.stamp: flow/lib/eco.tcl

$(foreach stage,$(XCOR_STAGES),$(BUILD)/xcor/$(stage).odb): export PART_LEF = $(XCOR_PART_LEF)
$(foreach stage,$(XCOR_STAGES),$(BUILD)/xcor/$(stage).odb): export PART_VIEWS = $(XCOR_PART_VIEWS)
$(foreach stage,$(XCOR_STAGES),$(BUILD)/xcor/$(stage).odb): export SHIFT_SDC = $(XCOR_SHIFT_SDC)

# GDS
# The routed layout is streamed with the kit's cells, the SRAMs and the
# partition's own GDS.
XCOR_GDS_CELLS = $(PLATFORM)/gds/sg13g2_stdcell.gds \
                 $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds \
                 $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
                 $(XCOR_PART_GDS)
XCOR_GDS_LEFS  = $(CELL_LEFS) $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
                 $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(XCOR_PART_LEF)

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(BUILD)/xcor/final.gds: $(BUILD)/xcor/final.odb flow/xcor/merge_gds.py $(XCOR_PART_GDS)
	$(call logged,$(KLAYOUT_PYTHON) flow/xcor/merge_gds.py --def $(BUILD)/xcor/final.def --out $@ \
	    --tech $(PLATFORM)/sg13g2.lyt --lefs "$(XCOR_GDS_LEFS)" --cells "$(XCOR_GDS_CELLS)",$(BUILD)/xcor/gds.log)

# The picture is drawn without the GUI's event loop, which waits forever on
# an error when it runs offscreen.
$(BUILD)/xcor/%.png: $(BUILD)/xcor/%.odb flow/xcor/image.tcl
	$(call logged,QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD)/xcor STAGE=$* NETLIST=$(XCOR_NETLIST) \
	    PART_LEF=$(XCOR_PART_LEF) $(PICTURE) -exit -no_init -no_splash -threads $(THREADS) flow/xcor/image.tcl,$(BUILD)/xcor/$*-picture.log)

.PHONY: xcor-eco xcor-pictures xcor-signoff check-floorplan check-floorplan-selftest

xcor-pictures: $(BUILD)/xcor/floorplan.png $(BUILD)/xcor/place.png $(BUILD)/xcor/route.png

# SIGN-OFF
# The partition's own run must exist first, since the levels check reads it.
xcor-signoff: $(BUILD)/xcor/final.gds
	signoff run signoff/xcor.toml --out $(BUILD)/signoff/xcor

# FLOORPLAN CHECK
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py
CHECK_PARTITION = $(CHECK_FLOORPLAN) corr_part $(XCOR_PART_DEF) --flow flow/corr_part
CHECK_TOP       = $(CHECK_FLOORPLAN) xcor $(BUILD)/xcor/place.def --flow flow/xcor \
                  --part-lef $(XCOR_PART_LEF) --part-def $(XCOR_PART_DEF)

check-floorplan: $(BUILD)/corr_part/place.odb $(BUILD)/xcor/place.odb scripts/check_floorplan.py
	$(CHECK_PARTITION)
	$(CHECK_TOP)

# Each bad input must make the check miss on the named line, and an input
# that can't be read must fail it too.
SELFTEST = $(BUILD)/xcor/selftest

# $(1) case, $(2) line that must miss, $(3) command
define expect_miss
	@if $(3) > $(SELFTEST)/$(1).log 2>&1; then tail -n 20 $(SELFTEST)/$(1).log; echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -q '^$(2) *MISS' $(SELFTEST)/$(1).log || { tail -n 20 $(SELFTEST)/$(1).log; echo "$(1): no miss on $(2)"; exit 1; }
	@grep '^$(2) *MISS' $(SELFTEST)/$(1).log
endef

check-floorplan-selftest: $(BUILD)/corr_part/place.odb $(BUILD)/xcor/place.odb scripts/check_floorplan.py
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)
	sed -f tests/cases/floorplan_flipped_buffer.sed $(BUILD)/xcor/place.def > $(SELFTEST)/flipped_buffer.def
	$(call expect_miss,flipped_buffer,macros,$(subst $(BUILD)/xcor/place.def,$(SELFTEST)/flipped_buffer.def,$(CHECK_TOP)))
	sed -f tests/cases/floorplan_sensor_pin_off_channel.sed $(BUILD)/xcor/place.def > $(SELFTEST)/pin_off_channel.def
	$(call expect_miss,pin_off_channel,pins,$(subst $(BUILD)/xcor/place.def,$(SELFTEST)/pin_off_channel.def,$(CHECK_TOP)))
	$(call expect_miss,partition_layers,layers,$(CHECK_PARTITION) --settings tests/cases/floorplan_partition_layers.tcl)
	@if $(CHECK_FLOORPLAN) corr_part $(SELFTEST)/missing.def --flow flow/corr_part > $(SELFTEST)/missing.log 2>&1; then \
	    echo "missing: the check passed a DEF that does not exist"; exit 1; fi
	@grep 'cannot check' $(SELFTEST)/missing.log
	@echo "floorplan check: every bad input failed it"

# README PICTURE
# Generated from the final layout and committed, so that the README shows
# the layout without a build.
doc/xcor_layout.png: $(BUILD)/xcor/final.odb flow/xcor/image.tcl
	$(call logged,QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD)/xcor STAGE=final NETLIST=$(XCOR_NETLIST) \
	    PART_LEF=$(XCOR_PART_LEF) IMAGE_RESOLUTION=5.0 IMAGE_FILE=$(abspath $@) \
	    $(PICTURE) -exit -no_init -no_splash -threads $(THREADS) flow/xcor/image.tcl,$(BUILD)/xcor/readme-picture.log)

# HAND-OFF VIEWS
include flow/xcor/views.mk
