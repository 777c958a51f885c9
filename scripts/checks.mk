include tools/checks_tools.mk

# PROJECT CHECKS
# Scan shift, reset, clock trees, flat timing and TopMetal2 spacing, each on
# both levels, and the top's hand-off views and abstract read back. A check
# that misses or cannot run fails its target after both levels have been
# tried.
CHECK_DIR      = $(BUILD)/checks
CHECK_SELFTEST = $(CHECK_DIR)/selftest
CHECK_KIT      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_PYTHON   = $(or $(PYTHON_EXE),python3)

RECORD_SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
BUFFER_SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
MAP_SRAM    = RM_IHPSG13_1P_256x32_c2_bm_bist

CHECK_MODELS = $(addprefix --models $(CHECK_KIT)/,sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(addprefix sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(RECORD_SRAM).v $(MAP_SRAM).v $(BUFFER_SRAM).v))
CHECK_SLOW_LIBS = $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(foreach sram,$(RECORD_SRAM) $(MAP_SRAM) $(BUFFER_SRAM),$(CHECK_KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
CHECK_LEFS = $(addprefix --lef ,$(addprefix $(PLATFORM)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef) \
             $(foreach sram,$(RECORD_SRAM) $(MAP_SRAM) $(BUFFER_SRAM),$(CHECK_KIT)/sg13g2_sram/lef/$(sram).lef) \
             $(wildcard $(XCOR_PART_LEF)))

# LATEST STAGES
# A level's checks read its latest layout, by the flow's stage names.
latest_stage  = $(lastword $(foreach stage,$(2),$(if $(wildcard $(BUILD)/$(1)/$(stage).odb),$(stage))))
latest_layout = $(firstword $(wildcard $(addprefix $(BUILD)/$(1)/,final.gds final.def route.def cts.def place.def pdn.def)))

CHECK_PART_STAGE ?= $(or $(call latest_stage,corr_part,place cts route final),place)
CHECK_TOP_STAGE  ?= $(call latest_stage,xcor,place cts route final)

# NETLISTS
# The top's netlist is the synthesized one until the top has a layout, so
# its chains show as not stitched.
CHECK_PART_NETLIST = $(CHECK_DIR)/netlist/corr_part/$(CHECK_PART_STAGE).v
CHECK_TOP_NETLIST  = $(if $(CHECK_TOP_STAGE),$(CHECK_DIR)/netlist/xcor/$(CHECK_TOP_STAGE).v,$(BUILD)/xcor/synth.v)

$(CHECK_DIR)/netlist/%.v: $(BUILD)/%.odb scripts/check_write_netlist.tcl
	@mkdir -p $(@D)
	$(call logged,CHECK_DB=$< CHECK_NETLIST=$@ $(PNR) $(PNR_FLAGS) scripts/check_write_netlist.tcl,$(@:.v=.log))

# Netlists with their wires, extracted where routed and estimated where placed,
# for trials of flat timing.
$(CHECK_DIR)/trial/%.spef: $(BUILD)/%.odb scripts/check_write_netlist.tcl
	@mkdir -p $(@D)
	$(call logged,CHECK_DB=$< CHECK_NETLIST=$(@:.spef=.v) CHECK_SPEF=$@ CHECK_LIBS="$(CHECK_SLOW_LIBS)" \
	    $(PNR) $(PNR_FLAGS) scripts/check_write_netlist.tcl,$(@:.spef=.log))

.PHONY: checks checks-selftest check-scan-shift check-scan-shift-selftest check-reset check-reset-selftest \
        check-clock-tree check-clock-tree-selftest check-flat-timing check-flat-timing-trial \
        check-flat-timing-selftest check-tm2-spacing check-tm2-spacing-selftest

checks: check-scan-shift check-reset check-clock-tree check-flat-timing check-tm2-spacing check-views check-abstract

checks-selftest: check-scan-shift-selftest check-reset-selftest check-clock-tree-selftest \
                 check-flat-timing-selftest check-tm2-spacing-selftest check-views-selftest check-abstract-selftest

# SCAN SHIFT
CHECK_SCAN        = python3 -B scripts/check_scan_shift.py $(CHECK_MODELS) --simulator "$(CHECK_SIM)"
CHECK_PART_CHAINS = --chain-file corr_part=$(BUILD)/corr_part/scan_chains.txt
CHECK_TOP_CHAINS  = $(CHECK_PART_CHAINS) $(addprefix --chain-file xcor=,$(wildcard $(BUILD)/xcor/scan_chains.txt))
CHECK_SCAN_PART   = $(CHECK_SCAN) --top corr_part --clock core_clk --chains 4 $(CHECK_PART_CHAINS)

check-scan-shift: $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST)
	@status=0; \
	$(CHECK_SCAN_PART) --netlist $(CHECK_PART_NETLIST) --work $(CHECK_DIR)/scan/corr_part || status=1; \
	$(CHECK_SCAN) --top xcor --clock scan_clk --chains 8 $(CHECK_TOP_CHAINS) --netlist $(CHECK_TOP_NETLIST) \
	    --netlist $(CHECK_PART_NETLIST) --work $(CHECK_DIR)/scan/xcor || status=1; \
	exit $$status

# RESET
# The RTL, the synthesized netlists and the layout netlists, in which the
# chains end on the scan outputs.
CHECK_RESET = python3 -B scripts/check_reset.py $(CHECK_MODELS) --simulator "$(CHECK_SIM)"

check-reset: $(RTL) $(BUILD)/corr_part/synth.v $(BUILD)/xcor/synth.v $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST)
	@status=0; \
	$(CHECK_RESET) corr_part $(RTL) --work $(CHECK_DIR)/reset/corr_part-rtl || status=1; \
	$(CHECK_RESET) corr_part $(BUILD)/corr_part/synth.v --work $(CHECK_DIR)/reset/corr_part-synth || status=1; \
	$(CHECK_RESET) corr_part $(CHECK_PART_NETLIST) --work $(CHECK_DIR)/reset/corr_part-layout || status=1; \
	$(CHECK_RESET) xcor $(RTL) --work $(CHECK_DIR)/reset/xcor-rtl || status=1; \
	$(CHECK_RESET) xcor $(BUILD)/xcor/synth.v $(BUILD)/corr_part/synth.v --work $(CHECK_DIR)/reset/xcor-synth || status=1; \
	$(CHECK_RESET) xcor $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST) --work $(CHECK_DIR)/reset/xcor-layout || status=1; \
	exit $$status

# CLOCK TREES
# The partition's Liberty, with CORNER for the corner, once it has views.
latest_tree = $(or $(firstword $(wildcard $(addprefix $(BUILD)/$(1)/,final.odb route.odb cts.odb final.def cts.def))),$(BUILD)/$(1)/cts.odb)

CHECK_PART_TREE    ?= $(call latest_tree,corr_part)
CHECK_TOP_TREE     ?= $(call latest_tree,xcor)
CHECK_PART_LIBERTY ?=

CHECK_TREE      = python3 -B scripts/check_clock_tree.py --tool "$(CHECK_PNR)" $(CHECK_LEFS)
CHECK_TREE_PART = $(CHECK_TREE) corr_part --srams $(RECORD_SRAM) --sdc constraints/corr_part_MODE.sdc

check-clock-tree:
	@status=0; \
	$(CHECK_TREE_PART) $(CHECK_PART_TREE) --work $(CHECK_DIR)/clock_tree/corr_part || status=1; \
	$(CHECK_TREE) xcor $(CHECK_TOP_TREE) --srams $(BUFFER_SRAM),$(MAP_SRAM) --sdc constraints/xcor_MODE.sdc \
	    --part-figures $(CHECK_DIR)/clock_tree/corr_part $(if $(CHECK_PART_LIBERTY),--part-lib $(CHECK_PART_LIBERTY)) \
	    --work $(CHECK_DIR)/clock_tree/xcor || status=1; \
	exit $$status

# FLAT TIMING
# Sign-off writes each level's netlist and extracted wires, which are timed
# here as one design.
FLAT_TOP_NETLIST  ?= $(BUILD)/signoff/xcor/layout/final.v
FLAT_PART_NETLIST ?= $(BUILD)/signoff/corr_part/layout/final.v
FLAT_TOP_SPEF     ?= $(BUILD)/signoff/xcor/parasitics/CORNER.spef
FLAT_PART_SPEF    ?= $(BUILD)/signoff/corr_part/parasitics/CORNER.spef

CHECK_FLAT = python3 -B scripts/check_flat_timing.py --tool "$(CHECK_PNR)"

check-flat-timing:
	$(CHECK_FLAT) --top-netlist $(FLAT_TOP_NETLIST) --part-netlist $(FLAT_PART_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
	    --part-spef $(FLAT_PART_SPEF) --sdc constraints/xcor_MODE.sdc --work $(CHECK_DIR)/flat_timing/signoff

# A trial on the latest layouts with estimated wires. The top is timed
# without wires until it has a layout.
CHECK_TRIAL_PART = $(CHECK_DIR)/trial/corr_part/$(CHECK_PART_STAGE)
CHECK_TRIAL_TOP  = $(if $(CHECK_TOP_STAGE),$(CHECK_DIR)/trial/xcor/$(CHECK_TOP_STAGE))
CHECK_FLAT_TRIAL = $(CHECK_FLAT) --top-netlist $(if $(CHECK_TRIAL_TOP),$(CHECK_TRIAL_TOP).v,$(BUILD)/xcor/synth.v) \
                   --top-spef $(if $(CHECK_TRIAL_TOP),$(CHECK_TRIAL_TOP).spef,none) \
                   --part-netlist $(CHECK_TRIAL_PART).v --part-spef $(CHECK_TRIAL_PART).spef

check-flat-timing-trial: $(CHECK_TRIAL_PART).spef $(if $(CHECK_TRIAL_TOP),$(CHECK_TRIAL_TOP).spef,$(BUILD)/xcor/synth.v)
	$(CHECK_FLAT_TRIAL) --sdc constraints/xcor_MODE.sdc --work $(CHECK_DIR)/flat_timing/trial

# TOPMETAL2 SPACING
CHECK_PART_LAYOUT ?= $(or $(call latest_layout,corr_part),$(BUILD)/corr_part/final.gds)
CHECK_TOP_LAYOUT  ?= $(or $(call latest_layout,xcor),$(BUILD)/xcor/final.gds)

CHECK_TM2 = $(CHECK_PYTHON) -B scripts/check_tm2_spacing.py $(CHECK_LEFS)

check-tm2-spacing:
	@status=0; \
	$(CHECK_TM2) corr_part=$(CHECK_PART_LAYOUT) || status=1; \
	$(CHECK_TM2) xcor=$(CHECK_TOP_LAYOUT) || status=1; \
	exit $$status

# HAND-OFF VIEWS
# The top's views against the routed layout they were written from, and the
# hand-off constraints against sign-off's own on the hand-off netlist and
# wires. The Liberty views and constraints are timed in sta, one thread a
# session and THREADS sessions at once, the layout in the router alone.
CHECK_VIEWS_STA = sta -no_init -no_splash -threads 1 -exit {script}
CHECK_VIEWS     = python3 -B scripts/check_views.py --def $(BUILD)/xcor/final.def --db $(BUILD)/xcor/final.odb \
                  --part-views $(XCOR_PART_VIEWS) --sdc $(XCOR_VIEWS_SDC) --shift-sdc $(XCOR_SHIFT_VIEWS_SDC) \
                  --signoff-func-sdc constraints/xcor_func.sdc --signoff-shift-sdc constraints/xcor_shift.sdc \
                  --tool "$(CHECK_PNR)" --sta "$(CHECK_VIEWS_STA)" --jobs $(THREADS)

.PHONY: check-views check-views-selftest

check-views: $(XCOR_VIEWS)
	$(CHECK_VIEWS) --views $(XCOR_VIEW_DIR) --work $(CHECK_DIR)/views

# SELFTESTS
# Each bad input must make its check miss on the named line, and a missing
# or unusable input must make it fail with "cannot run".

# $(1) case, $(2) pattern of the line that must miss, $(3) command
define check_expect_miss
	@mkdir -p $(dir $(CHECK_SELFTEST)/$(1))
	@if $(3) > $(CHECK_SELFTEST)/$(1).log 2>&1; then tail -n 20 $(CHECK_SELFTEST)/$(1).log; echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -E -q '$(2)' $(CHECK_SELFTEST)/$(1).log || { tail -n 20 $(CHECK_SELFTEST)/$(1).log; echo "$(1): no miss on $(2)"; exit 1; }
	@echo "$(1):"; grep -E '$(2)' $(CHECK_SELFTEST)/$(1).log
endef

# $(1) case, $(2) command
define check_expect_cannot
	$(call check_expect_miss,$(1),^cannot run: ,$(2))
endef

check-scan-shift-selftest: $(CHECK_PART_NETLIST)
	@rm -rf $(CHECK_SELFTEST)/scan && mkdir -p $(CHECK_SELFTEST)/scan
	sed -f tests/cases/scan_link_tied.sed $(CHECK_PART_NETLIST) > $(CHECK_SELFTEST)/scan/link_tied.v
	$(call check_expect_miss,scan/link_tied,^chain .* MISS,$(CHECK_SCAN_PART) --netlist $(CHECK_SELFTEST)/scan/link_tied.v \
	    --work $(CHECK_SELFTEST)/scan/link_tied)
	sed -f tests/cases/scan_enable_tied.sed $(CHECK_PART_NETLIST) > $(CHECK_SELFTEST)/scan/enable_tied.v
	$(call check_expect_miss,scan/enable_tied,^chain .* MISS,$(CHECK_SCAN_PART) --netlist $(CHECK_SELFTEST)/scan/enable_tied.v \
	    --work $(CHECK_SELFTEST)/scan/enable_tied)
	$(call check_expect_cannot,scan/missing,$(CHECK_SCAN_PART) --netlist $(CHECK_SELFTEST)/scan/missing.v \
	    --work $(CHECK_SELFTEST)/scan/missing)
	@echo "scan shift check: every bad input failed it"

check-reset-selftest: $(BUILD)/corr_part/synth.v
	@rm -rf $(CHECK_SELFTEST)/reset && mkdir -p $(CHECK_SELFTEST)/reset
	sed -f tests/cases/reset_drain_valid.sed $(BUILD)/corr_part/synth.v > $(CHECK_SELFTEST)/reset/drain_valid.v
	$(call check_expect_miss,reset/drain_valid,^output drain_valid +MISS,$(CHECK_RESET) corr_part \
	    $(CHECK_SELFTEST)/reset/drain_valid.v --work $(CHECK_SELFTEST)/reset/drain_valid)
	$(call check_expect_cannot,reset/missing,$(CHECK_RESET) corr_part $(CHECK_SELFTEST)/reset/missing.v \
	    --work $(CHECK_SELFTEST)/reset/missing)
	@echo "reset check: every bad input failed it"

check-clock-tree-selftest:
	@rm -rf $(CHECK_SELFTEST)/clock_tree && mkdir -p $(CHECK_SELFTEST)/clock_tree
	$(call logged,CHECK_DB=$(CHECK_PART_TREE) CHECK_OUT=$(CHECK_SELFTEST)/clock_tree/slow_leaf.odb \
	    $(PNR) $(PNR_FLAGS) tests/cases/clock_tree_slow_leaf.tcl,$(CHECK_SELFTEST)/clock_tree/slow_leaf-case.log)
	$(call check_expect_miss,clock_tree/slow_leaf,^core_clk func typ +MISS,$(CHECK_TREE_PART) \
	    $(CHECK_SELFTEST)/clock_tree/slow_leaf.odb --work $(CHECK_SELFTEST)/clock_tree/slow_leaf)
	$(call check_expect_cannot,clock_tree/no_tree,$(CHECK_TREE_PART) $(BUILD)/corr_part/place.odb \
	    --work $(CHECK_SELFTEST)/clock_tree/no_tree)
	@echo "clock tree check: every bad input failed it"

check-flat-timing-selftest: $(CHECK_TRIAL_PART).spef $(if $(CHECK_TRIAL_TOP),$(CHECK_TRIAL_TOP).spef,$(BUILD)/xcor/synth.v)
	@rm -rf $(CHECK_SELFTEST)/flat_timing && mkdir -p $(CHECK_SELFTEST)/flat_timing
	$(call check_expect_miss,flat_timing/late_clock,^setup +func +typ +MISS,$(CHECK_FLAT_TRIAL) --modes func \
	    --sdc tests/cases/flat_timing_late_clock.sdc --work $(CHECK_SELFTEST)/flat_timing/late_clock)
	$(call check_expect_cannot,flat_timing/missing,$(CHECK_FLAT) --top-netlist $(CHECK_SELFTEST)/flat_timing/missing.v \
	    --part-netlist $(CHECK_TRIAL_PART).v --top-spef none --part-spef none --sdc constraints/xcor_MODE.sdc \
	    --work $(CHECK_SELFTEST)/flat_timing/missing)
	@echo "flat timing check: every bad input failed it"

check-tm2-spacing-selftest:
	@rm -rf $(CHECK_SELFTEST)/tm2 && mkdir -p $(CHECK_SELFTEST)/tm2
	$(call check_expect_miss,tm2/close_straps,^close_straps +MISS,$(CHECK_TM2) close_straps=tests/cases/tm2_close_straps.def)
	$(call check_expect_cannot,tm2/missing,$(CHECK_TM2) missing=$(CHECK_SELFTEST)/tm2/missing.gds)
	@echo "TopMetal2 spacing check: every bad input failed it"

# A case's views are links to the built ones, with one file spoilt or left out.
# The spoilt file is the view itself or another file through the sed script,
# and must differ from both.
# $(1) case, $(2) view, $(3) sed script or nothing to leave the view out, $(4) file to spoil, the view by default
define check_views_case
	@mkdir -p $(CHECK_SELFTEST)/views/$(1)
	@ln -sf $(abspath $(XCOR_VIEW_DIR))/* $(CHECK_SELFTEST)/views/$(1)/
	@rm -f $(CHECK_SELFTEST)/views/$(1)/$(2)
	$(if $(3),sed -f $(3) $(or $(4),$(XCOR_VIEW_DIR)/$(2)) > $(CHECK_SELFTEST)/views/$(1)/$(2))
	$(if $(3),@! cmp -s $(or $(4),$(XCOR_VIEW_DIR)/$(2)) $(CHECK_SELFTEST)/views/$(1)/$(2) || { echo "$(3): changed nothing"; exit 1; })
	$(if $(4),@! cmp -s $(XCOR_VIEW_DIR)/$(2) $(CHECK_SELFTEST)/views/$(1)/$(2) || { echo "$(3): gave the built $(2)"; exit 1; })
endef

# $(1) case, $(2) pattern of another line that must miss in the case's log
define check_views_also
	@grep -E -q '$(2)' $(CHECK_SELFTEST)/$(1).log || { echo "$(1): no miss on $(2)"; exit 1; }
	@grep -E '$(2)' $(CHECK_SELFTEST)/$(1).log
endef

check-views-selftest:
	@rm -rf $(CHECK_SELFTEST)/views && mkdir -p $(CHECK_SELFTEST)/views
	$(call check_views_case,setup_arc,xcor_slow.lib,tests/cases/views_setup_arc.sed)
	$(call check_expect_miss,views/setup_arc,^setup slow res_ready +MISS,$(CHECK_VIEWS) \
	    --views $(CHECK_SELFTEST)/views/setup_arc --work $(CHECK_SELFTEST)/views/setup_arc-work)
	$(call check_views_case,pin_layer,xcor.lef,tests/cases/views_pin_layer.sed)
	$(call check_expect_miss,views/pin_layer,^pins xcor.lef +MISS,$(CHECK_VIEWS) \
	    --views $(CHECK_SELFTEST)/views/pin_layer --work $(CHECK_SELFTEST)/views/pin_layer-work)
	$(call check_views_case,missing,xcor_typ.lib,)
	$(call check_expect_cannot,views/missing,$(CHECK_VIEWS) --views $(CHECK_SELFTEST)/views/missing \
	    --work $(CHECK_SELFTEST)/views/missing-work)
	$(call check_views_case,sdc_as_delivered,xcor_func.sdc,tests/cases/views_sdc_as_delivered.sed,constraints/xcor_func.sdc)
	$(call check_expect_miss,views/sdc_as_delivered,^plain xcor_func.sdc +MISS,$(CHECK_VIEWS) \
	    --views $(CHECK_SELFTEST)/views/sdc_as_delivered --work $(CHECK_SELFTEST)/views/sdc_as_delivered-work)
	$(call check_views_also,views/sdc_as_delivered,^slack_m(ax|in) xcor_func.sdc \S+ res_\S+ +MISS)
	$(call check_views_case,sdc_ideal_clock,xcor_func.sdc,tests/cases/views_sdc_ideal_clock.sed)
	$(call check_expect_miss,views/sdc_ideal_clock,^slack_m(ax|in) xcor_func.sdc \S+ (res|ring)_\S+ +MISS,$(CHECK_VIEWS) \
	    --views $(CHECK_SELFTEST)/views/sdc_ideal_clock --work $(CHECK_SELFTEST)/views/sdc_ideal_clock-work)
	$(call check_views_case,sdc_reference_lost,xcor_func.sdc,tests/cases/views_sdc_reference_lost.sed)
	$(call check_expect_miss,views/sdc_reference_lost,^slack_m(ax|in) xcor_func.sdc \S+ res_\S+ +MISS,$(CHECK_VIEWS) \
	    --views $(CHECK_SELFTEST)/views/sdc_reference_lost --work $(CHECK_SELFTEST)/views/sdc_reference_lost-work)
	$(call check_views_case,shift_functional,xcor_shift_slow.lib,tests/cases/views_shift_functional.sed,$(XCOR_VIEW_DIR)/xcor_slow.lib)
	$(call check_expect_miss,views/shift_functional,^(setup|hold|output) shift_slow scan_(in|out)\S* +MISS,$(CHECK_VIEWS) \
	    --views $(CHECK_SELFTEST)/views/shift_functional --work $(CHECK_SELFTEST)/views/shift_functional-work)
	@echo "hand-off view check: every bad input failed it"
