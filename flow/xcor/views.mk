# Abstract, netlist, extracted wires and Liberty views of the final layout, a
# corner a file in each mode, and constraints for the netlist and wires, in
# build/xcor/views/.
XCOR_VIEWS_SDC       = constraints/xcor_views.sdc
XCOR_SHIFT_VIEWS_SDC = constraints/xcor_shift_views.sdc
XCOR_VIEW_DIR        = $(BUILD)/xcor/views
XCOR_VIEWS           = $(addprefix $(XCOR_VIEW_DIR)/,xcor.lef xcor.v xcor.spef xcor_slow.lib xcor_typ.lib xcor_fast.lib \
                       xcor_shift_slow.lib xcor_shift_typ.lib xcor_shift_fast.lib xcor.gds xcor_func.sdc xcor_shift.sdc)

# $(1) view, $(2) file, $(3) log name, $(4) more settings
define xcor_view
	@mkdir -p $(XCOR_VIEW_DIR)
	$(call logged,BUILD_DIR=$(BUILD)/xcor NETLIST=$(XCOR_NETLIST) SDC_FILE=$(XCOR_VIEWS_SDC) PART_LEF=$(XCOR_PART_LEF) \
	    PART_VIEWS=$(XCOR_PART_VIEWS) VIEW=$(1) VIEW_FILE=$(2) $(4) $(PNR) $(PNR_FLAGS) flow/xcor/views.tcl,$(XCOR_VIEW_DIR)/$(3).log)
endef

$(XCOR_VIEW_DIR)/xcor.lef: $(BUILD)/xcor/final.odb flow/xcor/views.tcl flow/xcor/abstract.tcl
	$(call xcor_view,lef,$@,lef)
$(XCOR_VIEW_DIR)/xcor.v: $(BUILD)/xcor/final.odb flow/xcor/views.tcl
	$(call xcor_view,netlist,$@,netlist)
$(XCOR_VIEW_DIR)/xcor.spef: $(BUILD)/xcor/final.odb flow/xcor/views.tcl
	$(call xcor_view,spef,$@,spef)
$(XCOR_VIEW_DIR)/xcor_%.lib: $(BUILD)/xcor/final.odb flow/xcor/views.tcl $(XCOR_VIEWS_SDC)
	$(call xcor_view,$*,$@,$*)
$(XCOR_VIEW_DIR)/xcor_shift_%.lib: $(BUILD)/xcor/final.odb flow/xcor/views.tcl $(XCOR_SHIFT_VIEWS_SDC)
	$(call xcor_view,shift_$*,$@,shift_$*,SDC_FILE=$(XCOR_SHIFT_VIEWS_SDC))
$(XCOR_VIEW_DIR)/xcor.gds: $(BUILD)/xcor/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(XCOR_VIEW_DIR)/xcor_%.sdc: $(BUILD)/xcor/final.odb flow/xcor/views.tcl flow/xcor/handoff_sdc.tcl constraints/xcor_%.sdc
	$(call xcor_view,sdc,$@,$*_sdc,SOURCE_SDC=constraints/xcor_$*.sdc)

.PHONY: xcor-views
xcor-views: $(XCOR_VIEWS)

# ABSTRACT CHECK
# The abstract is read back alone and held to the layout's notch and supply
# pins and to the hand-off netlist's ports.
XCOR_ABSTRACT_CHECK    = CHECK_TECH_LEF=$(PLATFORM)/lef/sg13g2_tech.lef CHECK_DB=$(BUILD)/xcor/final.odb \
                         CHECK_NETLIST=$(XCOR_VIEW_DIR)/xcor.v $(PNR) $(PNR_FLAGS) flow/xcor/check_abstract.tcl
XCOR_ABSTRACT_SELFTEST = $(BUILD)/xcor/abstract-selftest

.PHONY: check-abstract check-abstract-selftest

check-abstract: $(XCOR_VIEW_DIR)/xcor.lef $(XCOR_VIEW_DIR)/xcor.v flow/xcor/check_abstract.tcl
	CHECK_LEF=$(XCOR_VIEW_DIR)/xcor.lef $(XCOR_ABSTRACT_CHECK)

# Each case spoils the built abstract, and the check must then miss on the
# named line, or say that it cannot check.
# $(1) case, $(2) start of the line that must show
define abstract_expect_failure
	sed -f tests/cases/abstract_$(1).sed $(XCOR_VIEW_DIR)/xcor.lef > $(XCOR_ABSTRACT_SELFTEST)/$(1).lef
	@! cmp -s $(XCOR_ABSTRACT_SELFTEST)/$(1).lef $(XCOR_VIEW_DIR)/xcor.lef || { echo "$(1): the case changed nothing"; exit 1; }
	@if CHECK_LEF=$(XCOR_ABSTRACT_SELFTEST)/$(1).lef $(XCOR_ABSTRACT_CHECK) > $(XCOR_ABSTRACT_SELFTEST)/$(1).log 2>&1; then \
	    tail -n 20 $(XCOR_ABSTRACT_SELFTEST)/$(1).log; echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -E '^$(2)' $(XCOR_ABSTRACT_SELFTEST)/$(1).log || \
	    { tail -n 20 $(XCOR_ABSTRACT_SELFTEST)/$(1).log; echo "$(1): no '$(2)' in the log"; exit 1; }
endef

check-abstract-selftest: $(XCOR_VIEW_DIR)/xcor.lef $(XCOR_VIEW_DIR)/xcor.v flow/xcor/check_abstract.tcl \
                         $(wildcard tests/cases/abstract_*.sed)
	@rm -rf $(XCOR_ABSTRACT_SELFTEST) && mkdir -p $(XCOR_ABSTRACT_SELFTEST)
	$(call abstract_expect_failure,notch_obstruction,obstructions +MISS)
	$(call abstract_expect_failure,pin_missing,pins +MISS)
	$(call abstract_expect_failure,truncated,cannot check)
	@echo "abstract check: every bad input failed it"
