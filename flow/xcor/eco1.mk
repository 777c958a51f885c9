# RELEASE 1.1 (ECO 1)
# Release 1.0's RTL and bench stay as they are. The patches in eco/ are
# applied to a copy of both under build/xcor_eco1/src, which is synthesized
# and brought into release 1.0's routed top by flow/xcor/eco1.tcl.
ECO1_DIR     = $(BUILD)/xcor_eco1
ECO1_SRC     = $(ECO1_DIR)/src
ECO1_PATCHES = $(sort $(wildcard eco/*.patch))
ECO1_TB      = $(sort $(wildcard tb/*.sv))
ECO1_RTL     = $(addprefix $(ECO1_SRC)/,$(RTL))
ECO1_BENCH   = $(addprefix $(ECO1_SRC)/,$(ECO1_TB))

# PATCHED COPY
# A patch that no longer applies cleanly stops the build.
$(ECO1_SRC)/patched.stamp: $(RTL) $(ECO1_TB) $(ECO1_PATCHES)
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r $(RTL_DIR) tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	    echo "patch -p1 < $$patch"; \
	    patch -p1 -s -N --no-backup-if-mismatch -r - -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	@touch $@

$(ECO1_RTL) $(ECO1_BENCH): $(ECO1_SRC)/patched.stamp
	@test -f $@

xcor_eco1-src: $(ECO1_SRC)/patched.stamp

# SYNTHESIS
# The patched top is synthesized as release 1.0's was. Its netlist is the
# reference of the ECO's equivalence check and the source of its new logic.
$(ECO1_DIR)/synth.stamp: $(ECO1_RTL) $(XCOR_SDC) $(SYNTH_SCRIPT) tools/flow.mk FORCE
	$(call stamp,$(SYNTH) xcor 2P_512x32_c2_bm_bist 1P_256x32_c2_bm_bist corr_part)

$(ECO1_DIR)/synth.v: $(ECO1_DIR)/synth.stamp
	@rm -rf $(ECO1_DIR)/synth && mkdir -p $(ECO1_DIR)/synth
	$(call logged,SYNTH_TOP=xcor SYNTH_OUT=$(abspath $(ECO1_DIR)/synth) SYNTH_NETLIST=$(abspath $@) SYNTH_SDC=$(XCOR_SDC) \
	    SYNTH_FILES="$(abspath $(ECO1_RTL))" SYNTH_INCLUDE=$(abspath $(ECO1_SRC)/$(RTL_DIR)) \
	    SYNTH_MACRO_LIBS="$(foreach sram,2P_512x32_c2_bm_bist 1P_256x32_c2_bm_bist,$(call SRAM_LIB,$(sram)))" \
	    SYNTH_BLACKBOXES="corr_part" $(SYNTH) $(SYNTH_SCRIPT),$(ECO1_DIR)/synth/synth.log)
	@cat $(ECO1_DIR)/synth/summary.txt

xcor_eco1-synth: $(ECO1_DIR)/synth.v

.PHONY: xcor_eco1-src xcor_eco1-synth

# FUNCTIONAL PATCH
# The registers that the RTL patch changes, besides the new run number. Their
# fan-in cones are copied from the patched netlist, and signoff's equivalence
# check with that netlist shows whether the list was complete.
ECO1_REGISTERS = u_drain.res_data[31:24] u_ring_core.fetch_data[23:16] u_ring_core.fetch_data[9:8]
ECO1_LEFS      = $(PLATFORM)/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
                 $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(XCOR_PART_LEF)

$(ECO1_DIR)/patch.tcl: $(XCOR_NETLIST) $(ECO1_DIR)/synth.v $(BUILD)/xcor/final.def flow/xcor/eco1_patch.py $(XCOR_PART_LEF) flow/xcor/eco1.mk
	python3 -B flow/xcor/eco1_patch.py --old $(XCOR_NETLIST) --new $(ECO1_DIR)/synth.v --def $(BUILD)/xcor/final.def \
	    $(addprefix --lef ,$(ECO1_LEFS)) $(addprefix --register ,$(ECO1_REGISTERS)) --out $@ > $(ECO1_DIR)/patch.log \
	    || { cat $(ECO1_DIR)/patch.log; exit 1; }
	@head -n 1 $(ECO1_DIR)/patch.log

# ECO STAGE
# Release 1.0's final database is the start. The stage writes this build's
# final database, DEF and scan chain list.
$(ECO1_DIR)/start.odb: $(BUILD)/xcor/final.odb
	@mkdir -p $(@D)
	cp $< $@

$(ECO1_DIR)/final.stamp: $(ECO1_DIR)/start.odb $(ECO1_DIR)/patch.tcl $(BUILD)/xcor/scan_chains.txt flow/xcor/eco1.tcl \
        flow/xcor/setup.tcl $(FLOW_LIB) flow/lib/eco.tcl $(XCOR_SDC) $(XCOR_SHIFT_SDC) $(XCOR_PART_LEF) $(XCOR_PART_LIBS) \
        tools/flow.mk FORCE
	$(call stamp,$(PNR) $(PNR_FLAGS))

$(ECO1_DIR)/final.odb: $(ECO1_DIR)/final.stamp
	$(call logged,BUILD_DIR=$(ECO1_DIR) NETLIST=$(ECO1_DIR)/synth.v SDC_FILE=$(XCOR_SDC) SHIFT_SDC=$(XCOR_SHIFT_SDC) \
	    PART_LEF=$(XCOR_PART_LEF) PART_VIEWS=$(XCOR_PART_VIEWS) ECO_PATCH=$(ECO1_DIR)/patch.tcl \
	    START_CHAINS=$(BUILD)/xcor/scan_chains.txt $(PNR) $(PNR_FLAGS) flow/xcor/eco1.tcl,$(ECO1_DIR)/final.log)

$(ECO1_DIR)/final.def $(ECO1_DIR)/scan_chains.txt: $(ECO1_DIR)/final.odb

$(ECO1_DIR)/final.gds: $(ECO1_DIR)/final.odb flow/xcor/merge_gds.py $(XCOR_PART_GDS)
	$(call logged,$(KLAYOUT_PYTHON) flow/xcor/merge_gds.py --def $(ECO1_DIR)/final.def --out $@ \
	    --tech $(PLATFORM)/sg13g2.lyt --lefs "$(XCOR_GDS_LEFS)" --cells "$(XCOR_GDS_CELLS)",$(ECO1_DIR)/gds.log)

xcor_eco1-final: $(ECO1_DIR)/final.gds
	@cat $(ECO1_DIR)/final.summary

.PHONY: xcor_eco1-final

# SIGN-OFF
# The partition's and release 1.0's runs come first, since the levels check
# reads the partition's run and the start layout is release 1.0's.
xcor_eco1-signoff: $(ECO1_DIR)/final.gds $(ECO1_RTL) $(ECO1_BENCH) $(XCOR_PART_LEF) $(XCOR_PART_LIBS)
	signoff run signoff/xcor_eco1.toml --out $(BUILD)/signoff/xcor_eco1

.PHONY: xcor_eco1-signoff

# README PICTURE
# Release 1.1's final layout, generated and committed as release 1.0's is.
doc/xcor_eco1_layout.png: $(ECO1_DIR)/final.odb flow/xcor/image.tcl
	$(call logged,QT_QPA_PLATFORM=offscreen BUILD_DIR=$(ECO1_DIR) STAGE=final NETLIST=$(ECO1_DIR)/synth.v \
	    PART_LEF=$(XCOR_PART_LEF) IMAGE_RESOLUTION=5.0 IMAGE_FILE=$(abspath $@) \
	    $(PICTURE) -exit -no_init -no_splash -threads $(THREADS) flow/xcor/image.tcl,$(ECO1_DIR)/readme-picture.log)
