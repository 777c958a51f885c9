# Abstract, netlist, extracted wires and one Liberty view a corner of the
# final layout, and the sign-off constraints, in build/xcor/views/.
XCOR_VIEWS_SDC = constraints/xcor_views.sdc
XCOR_VIEW_DIR  = $(BUILD)/xcor/views
XCOR_VIEWS     = $(addprefix $(XCOR_VIEW_DIR)/,xcor.lef xcor.v xcor.spef xcor_slow.lib xcor_typ.lib xcor_fast.lib \
                 xcor.gds xcor_func.sdc xcor_shift.sdc)

# $(1) view, $(2) file
define xcor_view
	@mkdir -p $(XCOR_VIEW_DIR)
	$(call logged,BUILD_DIR=$(BUILD)/xcor NETLIST=$(XCOR_NETLIST) SDC_FILE=$(XCOR_VIEWS_SDC) PART_LEF=$(XCOR_PART_LEF) \
	    PART_VIEWS=$(XCOR_PART_VIEWS) VIEW=$(1) VIEW_FILE=$(2) $(PNR) $(PNR_FLAGS) flow/xcor/views.tcl,$(XCOR_VIEW_DIR)/$(1).log)
endef

$(XCOR_VIEW_DIR)/xcor.lef: $(BUILD)/xcor/final.odb flow/xcor/views.tcl
	$(call xcor_view,lef,$@)
$(XCOR_VIEW_DIR)/xcor.v: $(BUILD)/xcor/final.odb flow/xcor/views.tcl
	$(call xcor_view,netlist,$@)
$(XCOR_VIEW_DIR)/xcor.spef: $(BUILD)/xcor/final.odb flow/xcor/views.tcl
	$(call xcor_view,spef,$@)
$(XCOR_VIEW_DIR)/xcor_%.lib: $(BUILD)/xcor/final.odb flow/xcor/views.tcl $(XCOR_VIEWS_SDC)
	$(call xcor_view,$*,$@)
$(XCOR_VIEW_DIR)/xcor.gds: $(BUILD)/xcor/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(XCOR_VIEW_DIR)/xcor_%.sdc: constraints/xcor_%.sdc
	@mkdir -p $(@D)
	cp $< $@

.PHONY: xcor-views
xcor-views: $(XCOR_VIEWS)
