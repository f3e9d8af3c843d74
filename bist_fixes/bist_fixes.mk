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
