# RELEASE 1.4: RECTANGULAR DERIVATIVE
# Release 1.1's top in a rectangle of its own, around four copies of release
# 1.0's hardened partition. The stage scripts after the grid are release
# 1.0's; the derivative brings its own floorplan and grid.
RECT_TOP      = $(BUILD)/xcor_rectangle
RECT_SPARES   = SPARE_PITCH="210 180" SPARE_CLOCK=u_core_clk_mux.u_cell/X

# SYNTHESIS
# Release 1.1's patched sources at 8.333 ns, with the grade's options.
$(eval $(call grade_synthesis,$(RECT_TOP),xcor,$(XCOR_SDC),$(ECO1_RTL),$(ECO1_SRC)/$(RTL_DIR),\
    2P_512x32_c2_bm_bist 1P_256x32_c2_bm_bist,corr_part))

xcor_rectangle-synth: $(RECT_TOP)/synth.v



# LAYOUT
# Release 1.0's partition views, and release 1.0's stage scripts after the
# derivative's own floorplan and grid. Spares stay out of the channels.
RECT_PART_VIEWS = $(BUILD)/corr_part/views
RECT_PART_LEF   = $(RECT_PART_VIEWS)/corr_part.lef
RECT_PART_LIBS  = $(foreach corner,slow typ fast,$(RECT_PART_VIEWS)/corr_part_$(corner).lib)
RECT_PART_GDS   = $(RECT_PART_VIEWS)/corr_part.gds
RECT_ENV        = PART_LEF=$(RECT_PART_LEF) PART_VIEWS=$(RECT_PART_VIEWS) SHIFT_SDC=$(XCOR_SHIFT_SDC) \
                  $(RECT_SPARES) SPARES_IN_STRIP=1 HOLD_PORT_BUFFERS=1 SRAM_BUFFER_AT_TAP=1
RECT_INPUTS     = $(RECT_PART_LEF) $(RECT_PART_LIBS) $(XCOR_SHIFT_SDC) flow/lib/port_buffers.tcl

$(eval $(call grade_layout,$(RECT_TOP),xcor,floorplan,floorplan_rectangle,$(RECT_TOP)/synth.v $(RECT_INPUTS),,$(RECT_ENV)))
$(eval $(call grade_layout,$(RECT_TOP),xcor,pdn,pdn_rectangle,$(RECT_TOP)/floorplan.odb $(RECT_INPUTS),,$(RECT_ENV)))
$(eval $(call grade_layout,$(RECT_TOP),xcor,place,place,$(RECT_TOP)/pdn.odb flow/xcor/scan.tcl $(RECT_INPUTS),\
    $(XCOR_SDC),$(RECT_ENV)))
$(eval $(call grade_layout,$(RECT_TOP),xcor,cts,cts,$(RECT_TOP)/place.odb $(RECT_INPUTS) flow/lib/clock.tcl,\
    $(XCOR_SDC),$(RECT_ENV)))
$(eval $(call grade_layout,$(RECT_TOP),xcor,route,route,$(RECT_TOP)/cts.odb $(RECT_INPUTS) flow/lib/antenna.tcl,\
    $(XCOR_SDC),$(RECT_ENV)))
$(eval $(call grade_layout,$(RECT_TOP),xcor,eco,eco,$(RECT_TOP)/route.odb $(RECT_INPUTS) flow/lib/eco.tcl,\
    $(XCOR_SDC),$(RECT_ENV)))
$(eval $(call grade_layout,$(RECT_TOP),xcor,final,final,$(RECT_TOP)/eco.odb $(RECT_INPUTS),$(XCOR_SDC),$(RECT_ENV)))

$(RECT_TOP)/final.gds: $(RECT_TOP)/final.odb flow/xcor/merge_gds.py $(RECT_PART_GDS)
	$(call logged,$(KLAYOUT_PYTHON) flow/xcor/merge_gds.py --def $(RECT_TOP)/final.def --out $@ \
	    --tech $(PLATFORM)/sg13g2.lyt --lefs "$(XCOR_GDS_LEFS)" --cells "$(XCOR_GDS_CELLS)" --rectangle,$(RECT_TOP)/gds.log)

$(RECT_TOP)/%.png: $(RECT_TOP)/%.odb flow/xcor/image.tcl
	$(call logged,QT_QPA_PLATFORM=offscreen BUILD_DIR=$(RECT_TOP) STAGE=$* NETLIST=$(RECT_TOP)/synth.v \
	    PART_LEF=$(RECT_PART_LEF) $(PICTURE) -exit -no_init -no_splash -threads $(THREADS) flow/xcor/image.tcl,$(RECT_TOP)/$*-picture.log)

xcor_rectangle-floorplan: $(RECT_TOP)/floorplan.odb
xcor_rectangle-place: $(RECT_TOP)/place.odb
xcor_rectangle-final: $(RECT_TOP)/final.gds

.PHONY: xcor_rectangle-floorplan xcor_rectangle-place xcor_rectangle-final

# VIEWS
# The constraints are release 1.1's, with this layout's reference registers.
RECT_VIEW_DIR = $(RECT_TOP)/views
RECT_VIEWS    = $(addprefix $(RECT_VIEW_DIR)/,xcor.lef xcor.v xcor.spef xcor_slow.lib xcor_typ.lib xcor_fast.lib \
                xcor_shift_slow.lib xcor_shift_typ.lib xcor_shift_fast.lib xcor.gds xcor_func.sdc xcor_shift.sdc)

# $(1) view, $(2) file, $(3) log name, $(4) more settings
define xcor_rectangle_view
	@mkdir -p $(RECT_VIEW_DIR)
	$(call logged,BUILD_DIR=$(RECT_TOP) NETLIST=$(RECT_TOP)/synth.v SDC_FILE=$(XCOR_VIEWS_SDC) PART_LEF=$(RECT_PART_LEF) \
	    PART_VIEWS=$(RECT_PART_VIEWS) ABSTRACT_SCRIPT=abstract_rectangle.tcl VIEW=$(1) VIEW_FILE=$(2) \
	    $(4) $(PNR) $(PNR_FLAGS) flow/xcor/views.tcl,$(RECT_VIEW_DIR)/$(or $(3),$(1)).log)
endef

$(RECT_VIEW_DIR)/xcor.lef: $(RECT_TOP)/final.odb flow/xcor/views.tcl flow/xcor/abstract_rectangle.tcl
	$(call xcor_rectangle_view,lef,$@)
$(RECT_VIEW_DIR)/xcor.v: $(RECT_TOP)/final.odb flow/xcor/views.tcl
	$(call xcor_rectangle_view,netlist,$@)
$(RECT_VIEW_DIR)/xcor.spef: $(RECT_TOP)/final.odb flow/xcor/views.tcl
	$(call xcor_rectangle_view,spef,$@)
$(RECT_VIEW_DIR)/xcor_%.lib: $(RECT_TOP)/final.odb flow/xcor/views.tcl $(XCOR_VIEWS_SDC)
	$(call xcor_rectangle_view,$*,$@)
$(RECT_VIEW_DIR)/xcor.gds: $(RECT_TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(RECT_VIEW_DIR)/xcor_shift_%.lib: $(RECT_TOP)/final.odb flow/xcor/views.tcl $(XCOR_SHIFT_VIEWS_SDC)
	$(call xcor_rectangle_view,shift_$*,$@,,SDC_FILE=$(XCOR_SHIFT_VIEWS_SDC))
$(RECT_VIEW_DIR)/xcor_func.sdc: $(RECT_TOP)/final.odb flow/xcor/views.tcl flow/xcor/handoff_sdc.tcl $(XCOR_SDC)
	$(call xcor_rectangle_view,sdc,$@,func_sdc,SOURCE_SDC=$(XCOR_SDC))
$(RECT_VIEW_DIR)/xcor_shift.sdc: $(RECT_TOP)/final.odb flow/xcor/views.tcl flow/xcor/handoff_sdc.tcl $(XCOR_SHIFT_SDC)
	$(call xcor_rectangle_view,sdc,$@,shift_sdc,SOURCE_SDC=$(XCOR_SHIFT_SDC))

xcor_rectangle-views: $(RECT_VIEWS)

# SIGN-OFF
# Release 1.0's partition run comes first, since the top's levels check
# reads it.
xcor_rectangle-signoff: $(RECT_TOP)/final.gds $(RECT_TOP)/synth.v $(ECO1_RTL) $(ECO1_BENCH) $(RECT_PART_LEF) $(RECT_PART_LIBS)
	signoff run signoff/xcor_rectangle.toml --out $(BUILD)/signoff/xcor_rectangle

# README PICTURE
doc/xcor_rectangle_layout.png: $(RECT_TOP)/final.odb flow/xcor/image.tcl
	$(call logged,QT_QPA_PLATFORM=offscreen BUILD_DIR=$(RECT_TOP) STAGE=final NETLIST=$(RECT_TOP)/synth.v \
	    PART_LEF=$(RECT_PART_LEF) IMAGE_RESOLUTION=5.0 IMAGE_FILE=$(abspath $@) \
	    $(PICTURE) -exit -no_init -no_splash -threads $(THREADS) flow/xcor/image.tcl,$(RECT_TOP)/readme-picture.log)

.PHONY: xcor_rectangle-synth xcor_rectangle-views xcor_rectangle-signoff
