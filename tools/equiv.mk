# EQUIVALENCE
# eqcheck proves a level's placed netlist equal to its RTL, register by
# register, with the synthesis stages as hints. It refuses a path through a
# symbolic link and inputs in its working folder, so it runs in the real
# folder with the inputs in in/ below it. Only exit 0 is a proof: 2 can
# hide a real fault behind a budget.
EQUIV        = eqcheck
EQUIV_REF    = gatesyn ref
EQUIV_WALL   = 1800
EQUIV_CELLS  = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQUIV_FILES  = python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])'

# $(1) level, $(2) netlist, $(3) design JSON, $(4) SRAM types, $(5) clocks,
# $(6) scan outputs, $(7) inputs held in both designs (NAME=VALUE)
define equivalence
$(1)_EQUIV_DIR  = $(BUILD)/ci/equiv/$(1)
$(1)_EQUIV_LIBS = $(EQUIV_CELLS) $$(foreach sram,$(4),$$(call SRAM_LIB,$$(sram)))
$(1)_EQUIV_RTL  = $$(shell $(EQUIV_FILES) $(3))

$$($(1)_EQUIV_DIR)/in/ref.v: $$($(1)_EQUIV_RTL) $(3) tools/equiv.mk
	@mkdir -p $$(@D)
	$$(call logged,$(EQUIV_REF) --top $(1) $$(addprefix --lib ,$$($(1)_EQUIV_LIBS)) $$(addprefix --remove-port ,$(6)) \
	    --findings $$@.findings --threads $(THREADS) -o $$@ $$($(1)_EQUIV_RTL),$$($(1)_EQUIV_DIR)/ref.log)
	@grep -Ev '^(wire|memory|module|file|box) ' $$@.findings || true

$$($(1)_EQUIV_DIR)/in/net.v: $(2) tools/equiv_remove_ports.py
	@mkdir -p $$(@D)
	python3 tools/equiv_remove_ports.py --top $(1) $$(addprefix --port ,$(6)) $(2) $$@

$$($(1)_EQUIV_DIR)/in/stages.copied: $(BUILD)/$(1)/synth.v
	@mkdir -p $$(@D)
	rm -rf $$(@D)/stages && cp -r $(BUILD)/$(1)/synth/stages $$(@D)/stages && touch $$@

# The scan chains run from flops on one gated clock into flops on another,
# readers that the RTL lacks, so the guard against pulses is dropped where
# there are chains. With scan enable held low these paths are dead, and the
# clock gates are the kit's latch-based cells.
# $$(1) working folder, $$(2) netlist below it
$(1)_equiv_job = python3 tools/equiv_job.py --top $(1) --reference in/ref.v --netlist $$(2) \
    $$(addprefix --lib ,$$($(1)_EQUIV_LIBS)) $$(addprefix --clock ,$(5)) $$(addprefix --constant ,$(7)) \
    $(if $(6),--control-rule off) --hints in/stages --budget $(EQUIV_WALL) --threads $(THREADS) > $$(1)/job.yaml

$(1)-equiv: $$($(1)_EQUIV_DIR)/in/ref.v $$($(1)_EQUIV_DIR)/in/net.v $$($(1)_EQUIV_DIR)/in/stages.copied tools/equiv_job.py
	@$$(call $(1)_equiv_job,$$($(1)_EQUIV_DIR),in/net.v)
	@echo "$(EQUIV) $$($(1)_EQUIV_DIR)"
	@cd $$$$(realpath $$($(1)_EQUIV_DIR)) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$$$?; \
	    tail -n 5 run.log; \
	    if [ $$$$status -ne 0 ]; then echo "$(1): no proof of equivalence (exit $$$$status), see $$($(1)_EQUIV_DIR)"; exit 1; fi

# A copy of the netlist with one gate changed must be proved different
# (exit 1), not merely left unproved.
$(1)-equiv-selftest: $$($(1)_EQUIV_DIR)/in/ref.v $$($(1)_EQUIV_DIR)/in/net.v $$($(1)_EQUIV_DIR)/in/stages.copied tools/equiv_job.py
	@rm -rf $$($(1)_EQUIV_DIR)-selftest && mkdir -p $$($(1)_EQUIV_DIR)-selftest/in
	@cp -r $$($(1)_EQUIV_DIR)/in/ref.v $$($(1)_EQUIV_DIR)/in/ref.v.boxes $$($(1)_EQUIV_DIR)/in/stages $$($(1)_EQUIV_DIR)-selftest/in/
	sed -f tests/cases/equiv_swapped_gate.sed $$($(1)_EQUIV_DIR)/in/net.v > $$($(1)_EQUIV_DIR)-selftest/in/swapped.v
	@! cmp -s $$($(1)_EQUIV_DIR)/in/net.v $$($(1)_EQUIV_DIR)-selftest/in/swapped.v || { echo "the case changed nothing"; exit 1; }
	@$$(call $(1)_equiv_job,$$($(1)_EQUIV_DIR)-selftest,in/swapped.v)
	@cd $$$$(realpath $$($(1)_EQUIV_DIR)-selftest) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$$$?; \
	    tail -n 5 run.log; \
	    if [ $$$$status -ne 1 ]; then echo "$(1): the swapped gate was not found (exit $$$$status)"; exit 1; fi; \
	    echo "$(1): the swapped gate was found"

.PHONY: $(1)-equiv $(1)-equiv-selftest
endef

$(BUILD)/corr_part/place.v: $(BUILD)/corr_part/place.odb
	@test -f $@ || { echo "the place stage wrote no $@"; exit 1; }

$(eval $(call equivalence,corr_part,$(BUILD)/corr_part/place.v,designs/corr_part.json,1P_256x64_c2_bm_bist,core_clk,scan_out,scan_en=0))

equiv: corr_part-equiv
equiv-selftest: corr_part-equiv-selftest

.PHONY: equiv equiv-selftest
