# BIST fixes of the slices in production

# The fixes of the TAP and the BIST controller apply to the 1.50 GHz grade and to the low-power
# revision, after their own patches. Each slice then takes its own IDCODE from bist_fixes/GRADE/.
BIST_FIXES_PATCHES = $(sort $(wildcard bist_fixes/0*.patch))

# Layouts of both fixed slices
# Release 1.0 and 1.1 are rebuilt against their release runs' checksums, since the revision's
# frozen check and supply-pin comparison read release 1.1's layout. The revision takes release
# 1.0's engine, and the 1.50 GHz grade builds its own levels beside it.
.PHONY: release-1.4-layouts release-1.4-layouts-lp release-1.4-layouts-1500
release-1.4-layouts-lp:
	$(MAKE) synth layout eco1 release-1.1-layout
	$(MAKE) layout-lp equivalence-lp cells-lp

release-1.4-layouts-1500:
	$(MAKE) grade-sources layout-1500 equivalence-1500 cells-1500

release-1.4-layouts:
	@echo "release 1.4 layouts: start at $$(date -u +%T), commit $$(git rev-parse HEAD)"
	@$(call side_by_side,release-1.4-layouts-lp,release-1.4-layouts-1500)
	@echo "release 1.4 layouts: end at $$(date -u +%T)"

# Sign-off of both fixed slices
# Every whole run is a run of the release bars, with nothing open. The engines are unchanged, and
# their runs give the reports that the slices' levels checks and power read.
.PHONY: release-1.4-signoff
release-1.4-signoff:
	@echo "release 1.4 sign-off: start at $$(date -u +%T), commit $$(git rev-parse HEAD)"
	$(MAKE) signoff-qlb_engine SIGNOFF_BARS=--release
	$(MAKE) signoff-lp SIGNOFF_BARS=--release
	@echo "release 1.4 sign-off: grade from $$(date -u +%T)"
	$(MAKE) signoff-1500 SIGNOFF_BARS=--release
	@echo "release 1.4 sign-off: end at $$(date -u +%T)"

# Release 1.4 layouts against their checksums
# The checksums come from the release 1.4 build with sha256sum; a rebuild at four threads must
# repeat them. The grade's engine is release 1.2's, unchanged.
.PHONY: release-1.4-layout-lp release-1.4-layout-1500
release-1.4-layout-lp: $(call last_output,slice_lp)
	@sha256sum -c --quiet bist_fixes/lowpower/release_1_4.sha256 && echo "release 1.4: the revision's layout has the release build's checksums"

release-1.4-layout-1500: $(call last_output,engine_1500) $(call last_output,slice_1500)
	@sha256sum -c --quiet bist_fixes/grade1500/release_1_4.sha256 && echo "release 1.4: the grade's layouts have the release build's checksums"

# BIST status bench
# One run for each fault, from the runs in tests/bist_status/runs.txt, on each fixed slice's
# sources at its own period. The same runs stand in each fixed configuration's bench.
BIST_STATUS_RUNNER := tests/bist_status/run_bist_status.sh
BIST_STATUS := $(BUILD)/bist_status

.PHONY: bist-status-lp bist-status-1500 bist-status-before
bist-status-lp: lowpower-sources
	@echo "BIST status bench: low-power revision"
	bash $(BIST_STATUS_RUNNER) $(LOWPOWER_SOURCE) $(BIST_STATUS)/lp 0.7407

bist-status-1500: grade-sources
	@echo "BIST status bench: 1.50 GHz grade"
	bash $(BIST_STATUS_RUNNER) $(GRADE_SOURCE) $(BIST_STATUS)/grade1500 0.6666

# Each run against sources without its fix
# The released sources, the revision's without any fix, fail every run. With one fix left out,
# only that fault's run fails.
BIST_FIX_TESTS := 01:status_after_reset 02:run_bit_after_tms_reset 03:status_after_request 04:status_after_sweep
bist_fix_sources = mkdir -p $(BIST_STATUS)/sources && rm -rf $(BIST_STATUS)/sources/$(1) && mkdir $(BIST_STATUS)/sources/$(1) && \
  cp -r $(LOWPOWER_COPIED) $(BIST_STATUS)/sources/$(1)/ && \
  for patch in $(2); do \
    patch -s -p1 -d $(BIST_STATUS)/sources/$(1) --no-backup-if-mismatch < $$patch \
      || { echo "BIST status bench: $$patch does not apply"; exit 1; }; \
  done

bist-status-before:
	@echo "BIST status bench: the released revision's sources, every run must fail"
	@$(call bist_fix_sources,released,$(ECO1_PATCHES) $(sort $(wildcard lowpower/*.patch)))
	bash $(BIST_STATUS_RUNNER) $(BIST_STATUS)/sources/released $(BIST_STATUS)/released 0.7407 \
	  $(foreach pair,$(BIST_FIX_TESTS),$(word 2,$(subst :, ,$(pair))))
	@$(foreach pair,$(BIST_FIX_TESTS),\
	  echo "BIST status bench: fix $(word 1,$(subst :, ,$(pair))) left out, only $(word 2,$(subst :, ,$(pair))) must fail" && \
	  $(call bist_fix_sources,without_$(word 1,$(subst :, ,$(pair))),$(ECO1_PATCHES) $(sort $(wildcard lowpower/*.patch)) \
	    $(filter-out bist_fixes/$(word 1,$(subst :, ,$(pair)))_%,$(BIST_FIXES_PATCHES)) $(sort $(wildcard bist_fixes/lowpower/*.patch))) && \
	  bash $(BIST_STATUS_RUNNER) $(BIST_STATUS)/sources/without_$(word 1,$(subst :, ,$(pair))) \
	    $(BIST_STATUS)/without_$(word 1,$(subst :, ,$(pair))) 0.7407 $(word 2,$(subst :, ,$(pair))) && ) true
	@echo "BIST status bench: every run fails without its fix"
