# RELEASE 1.1 HAND-OFF VIEWS
# The same views as release 1.0's, written by the same scripts from the ECO's
# final layout into its own folder.
ECO1_VIEW_DIR   = $(ECO1_DIR)/views
ECO1_VIEWS      = $(addprefix $(ECO1_VIEW_DIR)/,xcor.lef xcor.v xcor.spef xcor_slow.lib xcor_typ.lib xcor_fast.lib \
                  xcor_shift_slow.lib xcor_shift_typ.lib xcor_shift_fast.lib xcor.gds xcor_func.sdc xcor_shift.sdc)
ECO1_CHECK_DIR ?= $(ECO1_DIR)/checks

# $(1) view, $(2) file, $(3) log name, $(4) more settings
define eco1_view
	@mkdir -p $(ECO1_VIEW_DIR)
	$(call logged,BUILD_DIR=$(ECO1_DIR) NETLIST=$(ECO1_DIR)/synth.v SDC_FILE=$(XCOR_VIEWS_SDC) PART_LEF=$(XCOR_PART_LEF) \
	    PART_VIEWS=$(XCOR_PART_VIEWS) VIEW=$(1) VIEW_FILE=$(2) $(4) $(PNR) $(PNR_FLAGS) flow/xcor/views.tcl,$(ECO1_VIEW_DIR)/$(or $(3),$(1)).log)
endef

$(ECO1_VIEW_DIR)/xcor.lef: $(ECO1_DIR)/final.odb flow/xcor/views.tcl flow/xcor/abstract.tcl
	$(call eco1_view,lef,$@)
$(ECO1_VIEW_DIR)/xcor.v: $(ECO1_DIR)/final.odb flow/xcor/views.tcl
	$(call eco1_view,netlist,$@)
$(ECO1_VIEW_DIR)/xcor.spef: $(ECO1_DIR)/final.odb flow/xcor/views.tcl
	$(call eco1_view,spef,$@)
$(ECO1_VIEW_DIR)/xcor_%.lib: $(ECO1_DIR)/final.odb flow/xcor/views.tcl $(XCOR_VIEWS_SDC)
	$(call eco1_view,$*,$@)
$(ECO1_VIEW_DIR)/xcor.gds: $(ECO1_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(ECO1_VIEW_DIR)/xcor_shift_%.lib: $(ECO1_DIR)/final.odb flow/xcor/views.tcl $(XCOR_SHIFT_VIEWS_SDC)
	$(call eco1_view,shift_$*,$@,,SDC_FILE=$(XCOR_SHIFT_VIEWS_SDC))
$(ECO1_VIEW_DIR)/xcor_%.sdc: $(ECO1_DIR)/final.odb flow/xcor/views.tcl flow/xcor/handoff_sdc.tcl constraints/xcor_%.sdc
	$(call eco1_view,sdc,$@,$*_sdc,SOURCE_SDC=constraints/xcor_$*.sdc)

.PHONY: xcor_eco1-views check-views-eco1 check-abstract-eco1

xcor_eco1-views: $(ECO1_VIEWS)

# VIEWS CHECK
ECO1_CHECK_VIEWS = python3 -B scripts/check_views.py --def $(ECO1_DIR)/final.def --db $(ECO1_DIR)/final.odb \
                   --part-views $(XCOR_PART_VIEWS) --sdc $(XCOR_VIEWS_SDC) --tool "$(CHECK_PNR)" --sta "$(CHECK_VIEWS_STA)" \
                   --shift-sdc $(XCOR_SHIFT_VIEWS_SDC) --signoff-func-sdc constraints/xcor_func.sdc \
                   --signoff-shift-sdc constraints/xcor_shift.sdc --jobs $(THREADS)

check-views-eco1: $(ECO1_VIEWS)
	$(ECO1_CHECK_VIEWS) --views $(ECO1_VIEW_DIR) --work $(ECO1_CHECK_DIR)/views

# ABSTRACT CHECK
ECO1_ABSTRACT_CHECK = CHECK_TECH_LEF=$(PLATFORM)/lef/sg13g2_tech.lef CHECK_DB=$(ECO1_DIR)/final.odb \
                      CHECK_NETLIST=$(ECO1_VIEW_DIR)/xcor.v $(PNR) $(PNR_FLAGS) flow/xcor/check_abstract.tcl

check-abstract-eco1: $(ECO1_VIEW_DIR)/xcor.lef $(ECO1_VIEW_DIR)/xcor.v flow/xcor/check_abstract.tcl
	CHECK_LEF=$(ECO1_VIEW_DIR)/xcor.lef $(ECO1_ABSTRACT_CHECK)
