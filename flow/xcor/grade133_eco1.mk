# RELEASE 1.3: METAL-ONLY ECO OF THE 133 MHZ GRADE'S TOP
# Release 1.1's patches and then this release's own (eco/grade133_eco1/)
# are applied to a copy of the RTL and bench under build/xcor_133_eco1/src.
# The patched top is synthesized as the grade's top was, and the change is
# brought into release 1.2's routed top on its spare cells alone.
G133E_DIR     = $(BUILD)/xcor_133_eco1
G133E_SRC     = $(G133E_DIR)/src
G133E_PATCHES = $(ECO1_PATCHES) $(sort $(wildcard eco/grade133_eco1/*.patch))
G133E_RTL     = $(addprefix $(G133E_SRC)/,$(RTL))
G133E_BENCH   = $(addprefix $(G133E_SRC)/,$(ECO1_TB))

# PATCHED COPY
# A patch that no longer applies cleanly stops the build.
$(G133E_SRC)/patched.stamp: $(RTL) $(ECO1_TB) $(G133E_PATCHES)
	@rm -rf $(G133E_SRC) && mkdir -p $(G133E_SRC)
	@cp -r $(RTL_DIR) tb $(G133E_SRC)/
	@for patch in $(G133E_PATCHES); do \
	    echo "patch -p1 < $$patch"; \
	    patch -p1 -s -N --no-backup-if-mismatch -r - -d $(G133E_SRC) < $$patch || exit 1; \
	done
	@touch $@

$(G133E_RTL) $(G133E_BENCH): $(G133E_SRC)/patched.stamp
	@test -f $@

xcor_133_eco1-src: $(G133E_SRC)/patched.stamp

# SYNTHESIS
# As the grade's top: its constraints, effort and black boxes. The netlist is
# the reference of the ECO's equivalence check and the source of the cone.
$(eval $(call grade_synthesis,$(G133E_DIR),xcor,$(XCOR_133_SDC),$(G133E_RTL),$(G133E_SRC)/$(RTL_DIR),\
    2P_512x32_c2_bm_bist 1P_256x32_c2_bm_bist,corr_part))

xcor_133_eco1-synth: $(G133E_DIR)/synth.v

.PHONY: xcor_133_eco1-src xcor_133_eco1-synth

# CONE
# The endpoints whose function differs between release 1.2's netlist and
# the patched synthesis, the nets of the layout that take the change, and
# the gates that build it, mapped to the kinds that the spare clusters hold.
G133E_START_NETLIST = $(G133_TOP_VIEW_DIR)/xcor.v
G133E_LIBERTY       = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
G133E_LEFS          = $(PLATFORM)/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
                      $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(G133_PART_LEF)
G133E_KINDS         = $(sort $(filter-out sg13g2_sdf%,$(shell sed -n '/^set spare_cluster {/,/^}/p' flow/lib/spares.tcl \
                      | grep -o 'sg13g2_[a-z0-9_]*')))
G133E_PATCH_ARGS    = --layout $(G133E_START_NETLIST) --new $(G133E_DIR)/synth.v --liberty $(G133E_LIBERTY) \
                      $(addprefix --lef ,$(G133E_LEFS)) --hold scan_en=0 --hold scan_mode=0 --width 131072 \
                      --report $(G133E_DIR)/cone.json

$(G133E_DIR)/cone.v: $(G133E_START_NETLIST) $(G133E_DIR)/synth.v flow/xcor/spare_patch.py flow/xcor/eco1_patch.py
	python3 -B flow/xcor/spare_patch.py find $(G133E_PATCH_ARGS) --cone $@ > $(G133E_DIR)/cone.log \
	    || { cat $(G133E_DIR)/cone.log; exit 1; }
	@grep -v '^spare patch:   ' $(G133E_DIR)/cone.log

$(G133E_DIR)/cone.json: $(G133E_DIR)/cone.v

$(G133E_DIR)/mapped.v: $(G133E_DIR)/cone.v $(SPARE_MAP_SCRIPT) flow/lib/spares.tcl
	$(call logged,SPARE_KINDS="$(G133E_KINDS)" SPARE_CONE=$(abspath $<) SPARE_MAPPED=$(abspath $@) \
	    $(SYNTH) $(SPARE_MAP_SCRIPT),$(G133E_DIR)/mapped.log)

$(G133E_DIR)/patch.tcl: $(G133E_DIR)/mapped.v $(G133E_DIR)/cone.json flow/xcor/spare_patch.py
	python3 -B flow/xcor/spare_patch.py assemble $(G133E_PATCH_ARGS) --mapped $< $(addprefix --kind ,$(G133E_KINDS)) \
	    --out $@ > $(G133E_DIR)/patch.log || { cat $(G133E_DIR)/patch.log; exit 1; }
	@cat $(G133E_DIR)/patch.log

xcor_133_eco1-patch: $(G133E_DIR)/patch.tcl

# ECO STAGE
# Release 1.2's final database is the start, and stays as release 1.2 built it.
$(G133E_DIR)/start.odb: $(G133_TOP)/final.odb
	@mkdir -p $(@D)
	cp $< $@

$(G133E_DIR)/scan_chains.txt: $(G133_TOP)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

$(G133E_DIR)/final.stamp: $(G133E_DIR)/start.odb $(G133E_DIR)/patch.tcl flow/xcor/spare_eco.tcl flow/xcor/setup.tcl \
        $(G133_FLOW_LIB) flow/lib/eco.tcl $(XCOR_133_SDC) $(XCOR_133_SHIFT_SDC) $(XCOR_133_PART) tools/flow.mk FORCE
	$(call stamp,$(PNR) $(PNR_FLAGS))

$(G133E_DIR)/final.odb: $(G133E_DIR)/final.stamp
	$(call logged,BUILD_DIR=$(G133E_DIR) NETLIST=$(G133E_DIR)/synth.v SDC_FILE=$(XCOR_133_SDC) $(XCOR_133_ENV) \
	    ECO_PATCH=$(G133E_DIR)/patch.tcl $(PNR) $(PNR_FLAGS) flow/xcor/spare_eco.tcl,$(G133E_DIR)/final.log)
	@grep '^spare eco: .* takes \|^eco: [0-9]* cells added' $(G133E_DIR)/final.log || true

$(G133E_DIR)/final.def: $(G133E_DIR)/final.odb

$(G133E_DIR)/final.gds: $(G133E_DIR)/final.odb flow/xcor/merge_gds.py $(G133_PART_GDS)
	$(call logged,$(KLAYOUT_PYTHON) flow/xcor/merge_gds.py --def $(G133E_DIR)/final.def --out $@ \
	    --tech $(PLATFORM)/sg13g2.lyt --lefs "$(G133_GDS_LEFS)" --cells "$(G133_GDS_CELLS)",$(G133E_DIR)/gds.log)

xcor_133_eco1-final: $(G133E_DIR)/final.gds $(G133E_DIR)/scan_chains.txt

.PHONY: xcor_133_eco1-patch xcor_133_eco1-final

# HAND-OFF VIEWS
# Release 1.2's views, written by the same scripts from the ECO's final
# layout into its own folder.
G133E_VIEW_DIR = $(G133E_DIR)/views
G133E_VIEWS    = $(addprefix $(G133E_VIEW_DIR)/,xcor.lef xcor.v xcor.spef xcor_slow.lib xcor_typ.lib xcor_fast.lib \
                 xcor_shift_slow.lib xcor_shift_typ.lib xcor_shift_fast.lib xcor.gds xcor_func.sdc xcor_shift.sdc)

# $(1) view, $(2) file, $(3) log name, $(4) more settings
define xcor_133_eco1_view
	@mkdir -p $(G133E_VIEW_DIR)
	$(call logged,BUILD_DIR=$(G133E_DIR) NETLIST=$(G133E_DIR)/synth.v SDC_FILE=$(XCOR_133_VIEWS_SDC) PART_LEF=$(G133_PART_LEF) \
	    PART_VIEWS=$(G133_PART_VIEW_DIR) VIEW=$(1) VIEW_FILE=$(2) $(4) $(PNR) $(PNR_FLAGS) flow/xcor/views.tcl,$(G133E_VIEW_DIR)/$(or $(3),$(1)).log)
endef

$(G133E_VIEW_DIR)/xcor.lef: $(G133E_DIR)/final.odb flow/xcor/views.tcl flow/xcor/abstract.tcl
	$(call xcor_133_eco1_view,lef,$@)
$(G133E_VIEW_DIR)/xcor.v: $(G133E_DIR)/final.odb flow/xcor/views.tcl
	$(call xcor_133_eco1_view,netlist,$@)
$(G133E_VIEW_DIR)/xcor.spef: $(G133E_DIR)/final.odb flow/xcor/views.tcl
	$(call xcor_133_eco1_view,spef,$@)
$(G133E_VIEW_DIR)/xcor_%.lib: $(G133E_DIR)/final.odb flow/xcor/views.tcl $(XCOR_133_VIEWS_SDC)
	$(call xcor_133_eco1_view,$*,$@)
$(G133E_VIEW_DIR)/xcor.gds: $(G133E_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(G133E_VIEW_DIR)/xcor_shift_%.lib: $(G133E_DIR)/final.odb flow/xcor/views.tcl $(XCOR_SHIFT_VIEWS_SDC)
	$(call xcor_133_eco1_view,shift_$*,$@,,SDC_FILE=$(XCOR_SHIFT_VIEWS_SDC))
$(G133E_VIEW_DIR)/xcor_func.sdc: $(G133E_DIR)/final.odb flow/xcor/views.tcl flow/xcor/handoff_sdc.tcl $(XCOR_133_SDC)
	$(call xcor_133_eco1_view,sdc,$@,func_sdc,SOURCE_SDC=$(XCOR_133_SDC))
$(G133E_VIEW_DIR)/xcor_shift.sdc: $(G133E_DIR)/final.odb flow/xcor/views.tcl flow/xcor/handoff_sdc.tcl $(XCOR_133_SHIFT_SDC) \
                                  $(XCOR_SHIFT_SDC)
	$(call xcor_133_eco1_view,sdc,$@,shift_sdc,SOURCE_SDC=$(XCOR_133_SHIFT_SDC))

xcor_133_eco1-views: $(G133E_VIEWS)

# SIGN-OFF
# The grade's partition run comes first, since the top's levels check reads it.
xcor_133_eco1-signoff: $(G133E_DIR)/final.gds $(G133E_DIR)/synth.v $(G133E_RTL) $(G133E_BENCH) $(G133_PART_LEF) \
        $(G133_PART_LIBS)
	signoff run signoff/xcor_133_eco1.toml --out $(BUILD)/signoff/xcor_133_eco1

.PHONY: xcor_133_eco1-views xcor_133_eco1-signoff

# PICTURE OF THE CHANGE
# The ECO's top around the change: the macros, the spares taken (hatched)
# and the cells and wires of every rerouted net, generated and committed.
doc/xcor_133_eco1_change.png: $(G133E_DIR)/final.odb flow/xcor/eco_picture.tcl
	$(call logged,QT_QPA_PLATFORM=offscreen BUILD_DIR=$(G133E_DIR) NETLIST=$(G133E_DIR)/synth.v PART_LEF=$(G133_PART_LEF) \
	    PICTURE_SPARES=$(G133E_DIR)/spares_taken.txt PICTURE_NETS=$(G133E_DIR)/rerouted.txt PICTURE_FILE=$(abspath $@) \
	    PICTURE_WIDTH=800 PICTURE_MARK=5 PICTURE_BORDER=40 \
	    $(PICTURE) $(PICTURE_FLAGS) flow/xcor/eco_picture.tcl,$(G133E_DIR)/change-picture.log)
