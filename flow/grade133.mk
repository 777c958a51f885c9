# RELEASE 1.2: 133 MHZ GRADE
# Release 1.1's function with core_clk at 7.5 ns, on release 1.1's
# footprint at both levels. The stage scripts are release 1.0's; the grade
# passes its own netlists, constraints, footprint and spares to them.
G133_PART     = $(BUILD)/corr_part_133
G133_TOP      = $(BUILD)/xcor_133
G133_FLOW_LIB = $(FLOW_LIB) flow/lib/footprint.tcl flow/lib/spares.tcl

CORR_PART_133_SDC       = constraints/corr_part_133_func.sdc
CORR_PART_133_SHIFT_SDC = constraints/corr_part_133_shift.sdc
CORR_PART_133_FLOW_SDC  = constraints/corr_part_133_flow.sdc
CORR_PART_133_VIEWS_SDC = constraints/corr_part_133_views.sdc
XCOR_133_SDC            = constraints/xcor_133_func.sdc
XCOR_133_SHIFT_SDC      = constraints/xcor_133_shift.sdc
XCOR_133_VIEWS_SDC      = constraints/xcor_133_views.sdc

# SPARES
# Grid pitch in um, and the clock that spare flops take. The plan derives both.
CORR_PART_133_SPARES = SPARE_PITCH="260 130" SPARE_CLOCK=core_clk
XCOR_133_SPARES      = SPARE_PITCH="250 300" SPARE_CLOCK=u_core_clk_mux.u_cell/X

# SYNTHESIS
# $(1) build folder, $(2) top, $(3) constraints, $(4) sources, $(5) include folder, $(6) SRAM views, $(7) black boxes
define grade_synthesis
$(1)/synth.stamp: $(4) $(3) $(SYNTH_SCRIPT) tools/flow.mk FORCE
	$$(call stamp,$(SYNTH) $(2) $(6) $(7) $(SYNTH_GRADE_OPTIONS))

$(1)/synth.v: $(1)/synth.stamp
	@rm -rf $(1)/synth && mkdir -p $(1)/synth
	$$(call logged,SYNTH_TOP=$(2) SYNTH_OUT=$$(abspath $(1)/synth) SYNTH_NETLIST=$$(abspath $$@) SYNTH_SDC=$(3) \
	    SYNTH_FILES="$$(abspath $(4))" SYNTH_INCLUDE=$$(abspath $(5)) SYNTH_OPTIONS="$(SYNTH_GRADE_OPTIONS)" \
	    SYNTH_MACRO_LIBS="$$(foreach sram,$(6),$$(call SRAM_LIB,$$(sram)))" SYNTH_BLACKBOXES="$(7)" \
	    $(SYNTH) $(SYNTH_SCRIPT),$(1)/synth/synth.log)
	@cat $(1)/synth/summary.txt
endef

$(eval $(call grade_synthesis,$(G133_PART),corr_part,$(CORR_PART_133_SDC),$(RTL),$(RTL_DIR),1P_256x64_c2_bm_bist,))
$(eval $(call grade_synthesis,$(G133_TOP),xcor,$(XCOR_133_SDC),$(ECO1_RTL),$(ECO1_SRC)/$(RTL_DIR),\
    2P_512x32_c2_bm_bist 1P_256x32_c2_bm_bist,corr_part))

corr_part_133-synth: $(G133_PART)/synth.v
xcor_133-synth: $(G133_TOP)/synth.v

# LAYOUT
# $(1) build folder, $(2) flow folder, $(3) stage, $(4) script, $(5) inputs, $(6) constraints, $(7) settings
define grade_layout
$(1)/$(3).stamp: $(5) $(6) flow/$(2)/$(4).tcl flow/$(2)/setup.tcl $(G133_FLOW_LIB) tools/flow.mk FORCE
	$$(call stamp,$(PNR) $(PNR_FLAGS) $(strip $(7)))

$(1)/$(3).odb: $(1)/$(3).stamp
	$$(call logged,BUILD_DIR=$(1) NETLIST=$(1)/synth.v SDC_FILE=$(strip $(6)) $(strip $(7)) \
	    $(PNR) $(PNR_FLAGS) flow/$(2)/$(4).tcl,$(1)/$(3).log)
	@cat $(1)/$(3).summary 2>/dev/null || true

$(1)/$(3).def: $(1)/$(3).odb
endef

# PARTITION
CORR_PART_133_ENV = FOOTPRINT_DEF=$(BUILD)/corr_part/final.def $(CORR_PART_133_SPARES) \
                    SHIFT_SDC=$(CORR_PART_133_SHIFT_SDC) FINISH_FROM=eco
CORR_PART_133_FLOW = $(CORR_PART_133_FLOW_SDC) $(CORR_PART_133_SDC) $(CORR_PART_133_SHIFT_SDC) flow/lib/clock.tcl

$(eval $(call grade_layout,$(G133_PART),corr_part,floorplan,floorplan,$(G133_PART)/synth.v $(BUILD)/corr_part/final.def,\
    $(CORR_PART_133_SDC),$(CORR_PART_133_ENV)))
$(eval $(call grade_layout,$(G133_PART),corr_part,pdn,pdn,$(G133_PART)/floorplan.odb,$(CORR_PART_133_SDC),$(CORR_PART_133_ENV)))
$(eval $(call grade_layout,$(G133_PART),corr_part,place,place,$(G133_PART)/pdn.odb flow/lib/checks.tcl,\
    $(CORR_PART_133_SDC),$(CORR_PART_133_ENV)))
$(eval $(call grade_layout,$(G133_PART),corr_part,cts,cts,$(G133_PART)/place.odb $(CORR_PART_133_FLOW),\
    $(CORR_PART_133_FLOW_SDC),$(CORR_PART_133_ENV)))
$(eval $(call grade_layout,$(G133_PART),corr_part,route,route,$(G133_PART)/cts.odb $(CORR_PART_133_FLOW) flow/lib/antenna.tcl,\
    $(CORR_PART_133_FLOW_SDC),$(CORR_PART_133_ENV)))
$(eval $(call grade_layout,$(G133_PART),corr_part,eco,eco,$(G133_PART)/route.odb $(CORR_PART_133_FLOW) flow/lib/eco.tcl,\
    $(CORR_PART_133_SDC),$(CORR_PART_133_ENV)))
$(eval $(call grade_layout,$(G133_PART),corr_part,final,finish,$(G133_PART)/eco.odb $(CORR_PART_133_FLOW),\
    $(CORR_PART_133_FLOW_SDC),$(CORR_PART_133_ENV)))

$(G133_PART)/final.gds: $(G133_PART)/final.def flow/lib/gds.py
	$(call logged,GDS_TOP=corr_part GDS_DEF=$< GDS_OUT=$@ GDS_TECH=$(PLATFORM)/sg13g2.lyt \
	    GDS_LEFS="$(CELL_LEFS) $(call SRAM_LEF,1P_256x64_c2_bm_bist)" GDS_CELLS="$(CORR_PART_GDS_CELLS)" \
	    GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' $(KLAYOUT_PYTHON) flow/lib/gds.py,$(G133_PART)/gds.log)

corr_part_133-place: $(G133_PART)/place.odb
corr_part_133-final: $(G133_PART)/final.gds

# PARTITION VIEWS
# The top's floorplan takes the abstract of the latest stage that stands.
G133_PART_VIEW_DIR = $(G133_PART)/views
G133_PART_LATEST   = $(lastword place $(foreach stage,$(CORR_PART_STAGES),$(if $(wildcard $(G133_PART)/$(stage).odb),$(stage))))

# $(1) view, $(2) stage, $(3) file, $(4) log
define corr_part_133_view
	@mkdir -p $(dir $(3))
	$(call logged,BUILD_DIR=$(G133_PART) NETLIST=$(G133_PART)/synth.v SDC_FILE=$(CORR_PART_133_VIEWS_SDC) \
	    VIEW=$(1) VIEW_FROM=$(2) VIEW_FILE=$(3) $(PNR) $(PNR_FLAGS) flow/corr_part/views.tcl,$(4))
endef

$(G133_PART)/corr_part.lef: $(G133_PART)/$(G133_PART_LATEST).odb flow/corr_part/views.tcl flow/corr_part/abstract.tcl
	$(call corr_part_133_view,lef,$(G133_PART_LATEST),$@,$(G133_PART)/abstract.log)

$(G133_PART_VIEW_DIR)/corr_part.lef: $(G133_PART)/final.odb flow/corr_part/views.tcl flow/corr_part/abstract.tcl
	$(call corr_part_133_view,lef,final,$@,$(G133_PART_VIEW_DIR)/lef.log)

$(G133_PART_VIEW_DIR)/corr_part_%.lib: $(G133_PART)/final.odb flow/corr_part/views.tcl $(CORR_PART_133_VIEWS_SDC)
	$(call corr_part_133_view,$*,final,$@,$(G133_PART_VIEW_DIR)/$*.log)

$(G133_PART_VIEW_DIR)/corr_part.gds: $(G133_PART)/final.gds
	@mkdir -p $(@D)
	cp $< $@

G133_PART_VIEWS = $(addprefix $(G133_PART_VIEW_DIR)/,corr_part.lef corr_part.gds corr_part_slow.lib corr_part_typ.lib \
                  corr_part_fast.lib)

corr_part_133-views: $(G133_PART_VIEWS)

corr_part_133-signoff: $(G133_PART_VIEWS) $(G133_PART)/synth.v $(ECO1_RTL) $(ECO1_BENCH)
	signoff run signoff/corr_part_133.toml --out $(BUILD)/signoff/corr_part_133

.PHONY: corr_part_133-synth corr_part_133-place corr_part_133-final corr_part_133-views corr_part_133-signoff

# TOP
# Release 1.1's patched sources, synthesized for 7.5 ns, around four
# partitions of the grade.
G133_PART_LEF  = $(G133_PART_VIEW_DIR)/corr_part.lef
G133_PART_LIBS = $(foreach corner,slow typ fast,$(G133_PART_VIEW_DIR)/corr_part_$(corner).lib)
G133_PART_GDS  = $(G133_PART_VIEW_DIR)/corr_part.gds
XCOR_133_ENV   = PART_LEF=$(G133_PART_LEF) PART_VIEWS=$(G133_PART_VIEW_DIR) SHIFT_SDC=$(XCOR_133_SHIFT_SDC) \
                 $(XCOR_133_SPARES) SRAM_BUFFER_AT_TAP=1
XCOR_133_PART  = $(G133_PART_LEF) $(G133_PART_LIBS) $(XCOR_133_SHIFT_SDC) $(XCOR_SHIFT_SDC)

$(eval $(call grade_layout,$(G133_TOP),xcor,floorplan,floorplan,$(G133_TOP)/synth.v $(XCOR_133_PART),,$(XCOR_133_ENV)))
$(eval $(call grade_layout,$(G133_TOP),xcor,pdn,pdn,$(G133_TOP)/floorplan.odb $(XCOR_133_PART),,$(XCOR_133_ENV)))
$(eval $(call grade_layout,$(G133_TOP),xcor,place,place,$(G133_TOP)/pdn.odb flow/xcor/scan.tcl $(XCOR_133_PART),\
    $(XCOR_133_SDC),$(XCOR_133_ENV)))
$(eval $(call grade_layout,$(G133_TOP),xcor,cts,cts,$(G133_TOP)/place.odb $(XCOR_133_PART) flow/lib/clock.tcl,\
    $(XCOR_133_SDC),$(XCOR_133_ENV)))
$(eval $(call grade_layout,$(G133_TOP),xcor,route,route,$(G133_TOP)/cts.odb $(XCOR_133_PART) flow/lib/antenna.tcl,\
    $(XCOR_133_SDC),$(XCOR_133_ENV)))
$(eval $(call grade_layout,$(G133_TOP),xcor,eco,eco,$(G133_TOP)/route.odb $(XCOR_133_PART) flow/lib/eco.tcl,\
    $(XCOR_133_SDC),$(XCOR_133_ENV)))
$(eval $(call grade_layout,$(G133_TOP),xcor,final,final,$(G133_TOP)/eco.odb $(XCOR_133_PART),$(XCOR_133_SDC),$(XCOR_133_ENV)))

G133_GDS_CELLS = $(filter-out $(XCOR_PART_GDS),$(XCOR_GDS_CELLS)) $(G133_PART_GDS)
G133_GDS_LEFS  = $(filter-out $(XCOR_PART_LEF),$(XCOR_GDS_LEFS)) $(G133_PART_LEF)

$(G133_TOP)/final.gds: $(G133_TOP)/final.odb flow/xcor/merge_gds.py $(G133_PART_GDS)
	$(call logged,$(KLAYOUT_PYTHON) flow/xcor/merge_gds.py --def $(G133_TOP)/final.def --out $@ \
	    --tech $(PLATFORM)/sg13g2.lyt --lefs "$(G133_GDS_LEFS)" --cells "$(G133_GDS_CELLS)",$(G133_TOP)/gds.log)

xcor_133-place: $(G133_TOP)/place.odb
xcor_133-final: $(G133_TOP)/final.gds

# TOP VIEWS
# The shift mode is release 1.0's, since the grade leaves scan_clk as it was.
G133_TOP_VIEW_DIR = $(G133_TOP)/views
G133_TOP_VIEWS    = $(addprefix $(G133_TOP_VIEW_DIR)/,xcor.lef xcor.v xcor.spef xcor_slow.lib xcor_typ.lib xcor_fast.lib \
                    xcor_shift_slow.lib xcor_shift_typ.lib xcor_shift_fast.lib xcor.gds xcor_func.sdc xcor_shift.sdc)

# $(1) view, $(2) file, $(3) log name, $(4) more settings
define xcor_133_view
	@mkdir -p $(G133_TOP_VIEW_DIR)
	$(call logged,BUILD_DIR=$(G133_TOP) NETLIST=$(G133_TOP)/synth.v SDC_FILE=$(XCOR_133_VIEWS_SDC) PART_LEF=$(G133_PART_LEF) \
	    PART_VIEWS=$(G133_PART_VIEW_DIR) VIEW=$(1) VIEW_FILE=$(2) $(4) $(PNR) $(PNR_FLAGS) flow/xcor/views.tcl,$(G133_TOP_VIEW_DIR)/$(or $(3),$(1)).log)
endef

$(G133_TOP_VIEW_DIR)/xcor.lef: $(G133_TOP)/final.odb flow/xcor/views.tcl flow/xcor/abstract.tcl
	$(call xcor_133_view,lef,$@)
$(G133_TOP_VIEW_DIR)/xcor.v: $(G133_TOP)/final.odb flow/xcor/views.tcl
	$(call xcor_133_view,netlist,$@)
$(G133_TOP_VIEW_DIR)/xcor.spef: $(G133_TOP)/final.odb flow/xcor/views.tcl
	$(call xcor_133_view,spef,$@)
$(G133_TOP_VIEW_DIR)/xcor_%.lib: $(G133_TOP)/final.odb flow/xcor/views.tcl $(XCOR_133_VIEWS_SDC)
	$(call xcor_133_view,$*,$@)
$(G133_TOP_VIEW_DIR)/xcor.gds: $(G133_TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(G133_TOP_VIEW_DIR)/xcor_shift_%.lib: $(G133_TOP)/final.odb flow/xcor/views.tcl $(XCOR_SHIFT_VIEWS_SDC)
	$(call xcor_133_view,shift_$*,$@,,SDC_FILE=$(XCOR_SHIFT_VIEWS_SDC))
$(G133_TOP_VIEW_DIR)/xcor_func.sdc: $(G133_TOP)/final.odb flow/xcor/views.tcl flow/xcor/handoff_sdc.tcl $(XCOR_133_SDC)
	$(call xcor_133_view,sdc,$@,func_sdc,SOURCE_SDC=$(XCOR_133_SDC))
$(G133_TOP_VIEW_DIR)/xcor_shift.sdc: $(G133_TOP)/final.odb flow/xcor/views.tcl flow/xcor/handoff_sdc.tcl $(XCOR_133_SHIFT_SDC) \
                                     $(XCOR_SHIFT_SDC)
	$(call xcor_133_view,sdc,$@,shift_sdc,SOURCE_SDC=$(XCOR_133_SHIFT_SDC))

xcor_133-views: $(G133_TOP_VIEWS)

# SIGN-OFF
# The grade's partition run comes first, since the top's levels check reads it.
xcor_133-signoff: $(G133_TOP)/final.gds $(G133_TOP)/synth.v $(ECO1_RTL) $(ECO1_BENCH) $(G133_PART_LEF) $(G133_PART_LIBS)
	signoff run signoff/xcor_133.toml --out $(BUILD)/signoff/xcor_133

# README PICTURE
doc/xcor_133_layout.png: $(G133_TOP)/final.odb flow/xcor/image.tcl
	$(call logged,QT_QPA_PLATFORM=offscreen BUILD_DIR=$(G133_TOP) STAGE=final NETLIST=$(G133_TOP)/synth.v \
	    PART_LEF=$(G133_PART_LEF) IMAGE_RESOLUTION=5.0 IMAGE_FILE=$(abspath $@) \
	    $(PICTURE) -exit -no_init -no_splash -threads $(THREADS) flow/xcor/image.tcl,$(G133_TOP)/readme-picture.log)

.PHONY: xcor_133-synth xcor_133-place xcor_133-final xcor_133-views xcor_133-signoff

# STARTING POINT
# Release 1.1's sign-off layouts timed with the grade's constraints: the
# partition and the top alone, and both flat. Failing endpoints are counted
# by start and end register, with bit indexes dropped.
G133_BASELINE      = $(BUILD)/grade133-baseline
G133_RELEASE_PART  = $(BUILD)/signoff/corr_part
G133_RELEASE_TOP   = $(BUILD)/signoff/xcor_eco1
G133_TIME          = sta -no_init -no_splash -threads $(THREADS) -exit scripts/time_layout.tcl

# $(1) name, $(2) corner, $(3) settings
define g133_time
	@env TIME_CORNER=$(2) TIME_OUT=$(G133_BASELINE)/$(1)-$(2).tsv $(3) $(G133_TIME) > $(G133_BASELINE)/$(1)-$(2).log 2>&1 || \
	    { tail -n 20 $(G133_BASELINE)/$(1)-$(2).log; exit 1; }
	@printf '%-5s %-5s %s\n' $(1) $(2) "$$(grep -E '^(worst slack|tns)' $(G133_BASELINE)/$(1)-$(2).log | tr '\n' ' ')"
	@awk -F'\t' '$$1 == "setup" && $$2 < 0 { s = $$3; e = $$4; gsub(/\[[0-9]+\]/, "[]", s); gsub(/\[[0-9]+\]/, "[]", e); \
	    print s " -> " e }' $(G133_BASELINE)/$(1)-$(2).tsv | sort | uniq -c | sort -rn | sed 's/^/    /'

endef

grade133-baseline: scripts/time_layout.tcl $(CORR_PART_133_SDC) $(XCOR_133_SDC)
	@mkdir -p $(G133_BASELINE)
	$(foreach corner,slow typ fast, \
	    $(call g133_time,part,$(corner),TIME_TOP=corr_part TIME_SDC=$(CORR_PART_133_SDC) \
	        TIME_NETLISTS=$(G133_RELEASE_PART)/layout/final.v TIME_SPEF=$(G133_RELEASE_PART)/parasitics/CORNER.spef) \
	    $(call g133_time,top,$(corner),TIME_TOP=xcor TIME_SDC=$(XCOR_133_SDC) \
	        TIME_NETLISTS=$(G133_RELEASE_TOP)/layout/final.v TIME_SPEF=$(G133_RELEASE_TOP)/parasitics/CORNER.spef \
	        TIME_PART_LIB=$(XCOR_PART_VIEWS)/corr_part_CORNER.lib) \
	    $(call g133_time,flat,$(corner),TIME_TOP=xcor TIME_SDC=$(XCOR_133_SDC) \
	        TIME_NETLISTS="$(G133_RELEASE_TOP)/layout/final.v $(G133_RELEASE_PART)/layout/final.v" \
	        TIME_SPEF=$(G133_RELEASE_TOP)/parasitics/CORNER.spef TIME_PART_SPEF=$(G133_RELEASE_PART)/parasitics/CORNER.spef))

.PHONY: grade133-baseline
