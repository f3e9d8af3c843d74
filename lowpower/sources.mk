# Low-power revision: sources, synthesis and layout

# The revision is built from release 1.1's sources (the change 1 patches of eco/), its own
# patches in lowpower/ and the BIST fixes of bist_fixes/ with the revision's IDCODE, applied in
# that order to a copy in the build folder. Its slice takes
# release 1.0's engine and the release flow's stage scripts, with the revision's constraints
# and the settings of flow/revision_lp.tcl.
LOWPOWER := $(BUILD)/lowpower
LOWPOWER_SOURCE := $(LOWPOWER)/src
LOWPOWER_COPIED := rtl sim tb tests model designs design.json
LOWPOWER_PATCHES = $(ECO1_PATCHES) $(sort $(wildcard lowpower/*.patch)) $(BIST_FIXES_PATCHES) $(sort $(wildcard bist_fixes/lowpower/*.patch))

.PHONY: lowpower-sources
lowpower-sources: $(LOWPOWER)/design.json

# Rebuild the copy in a scratch folder, and carry over only files whose content changed
$(LOWPOWER)/design.json: FORCE
	@mkdir -p $(LOWPOWER) && scratch=$$(mktemp -d $(LOWPOWER)/src.new.XXXXXX) && \
	cp -r $(LOWPOWER_COPIED) $$scratch/ && \
	for patch in $(LOWPOWER_PATCHES); do \
	  patch -s -p1 -d $$scratch --no-backup-if-mismatch < $$patch \
	    || { echo "lowpower: $$patch does not apply"; rm -rf $$scratch; exit 1; }; \
	done && \
	mkdir -p $(LOWPOWER_SOURCE) && rsync -rc --delete $$scratch/ $(LOWPOWER_SOURCE)/ && rm -rf $$scratch
	@echo "lowpower: $(words $(LOWPOWER_PATCHES)) patches applied in $(LOWPOWER_SOURCE)"
	@$(PYTHON) scripts/eco_design.py $(LOWPOWER_SOURCE)/design.json --root $(LOWPOWER_SOURCE) -o $@

# Slice level of the revision
LOWPOWER_LEVELS := slice_lp
TOP_slice_lp := qlb_slice
FLOW_slice_lp := slice
CLOCKS_slice_lp := $(CLOCKS_slice)
FLOW_SDC_slice_lp := constraints/slice_lp/flow.sdc
BLACKBOXES_slice_lp := $(BLACKBOXES_slice)
SCAN_BLOCK_slice_lp := $(SCAN_BLOCK_slice)
PARAMETERS_slice_lp = $(PARAMETERS_slice)
SYNTH_LIBS_slice_lp = $(SYNTH_LIBS_slice)
SYNTH_LEFS_slice_lp = $(SYNTH_LEFS_slice)
EQUIVALENCE_LIBS_slice_lp = $(EQUIVALENCE_LIBS_slice)
LEAK_PRICE_slice_lp ?= $(LEAK_PRICE_slice)
DONT_USE_slice_lp = $(DONT_USE_slice)
STAGES_slice_lp ?= floorplan place cts route eco finish
GRADE_SETTINGS_slice_lp := --sources flow/revision_lp.tcl
STAGE_SETTINGS_slice_lp = FLOW_REVISION=lp ENGINE_VIEWS=$(BUILD)/engine/views ENGINE_GDS=$(BUILD)/engine/final.gds

$(BUILD)/slice_lp/files.f: $(LOWPOWER)/design.json
	@mkdir -p $(@D)
	@$(PYTHON) scripts/rtl_closure.py $(LOWPOWER_SOURCE)/rtl/files.f $(TOP_slice_lp) -o $@.relative.$$$$ && \
	sed 's|^\([^#/]\)|$(LOWPOWER_SOURCE)/\1|' $@.relative.$$$$ > $@.new.$$$$ && rm $@.relative.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

.PHONY: synth-lp
synth-lp: $(BUILD)/slice_lp/synth.v
	@$(PYTHON) scripts/cell_mix.py $<

$(foreach stage,$(STAGES_slice_lp),$(eval NEEDS_$(stage)_slice_lp := $(call engine_needs,engine,$(stage))))
$(foreach stage,$(STAGES_slice_lp),$(eval $(call layout_stage,slice_lp,$(stage))))
$(BUILD)/slice_lp/routed.spef: $(BUILD)/slice_lp/routed.odb ;
$(BUILD)/slice_lp/scan_chains.txt: $(BUILD)/slice_lp/placed.odb ;
$(BUILD)/slice_lp/final.def $(BUILD)/slice_lp/final.gds $(BUILD)/slice_lp/final.spef $(BUILD)/slice_lp/final.v: $(BUILD)/slice_lp/final.odb ;

.PHONY: layout-lp
layout-lp: $(call last_output,engine) $(BUILD)/engine/views.stamp $(call last_output,slice_lp)

$(eval $(call equivalence_rules,slice_lp))
.PHONY: equivalence-lp
equivalence-lp: equivalence-slice_lp

# Bench of the revision, on its patched sources
.PHONY: bench-lp
bench-lp: lowpower-sources
	@echo "bench: qlb_slice, low-power revision"
	$(SIGNOFF) run -j $(THREADS) signoff/qlb_slice_lp.toml --only $(BENCH_CHECKS_slice) --out $(BUILD)/slice_lp/bench
