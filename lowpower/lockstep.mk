# Lock-step simulation of the low-power revision

# Release 1.1's RTL, with the BIST fixes and the revision's IDCODE alone, runs beside the
# revision's RTL under every run of the revision's bench. Any output that differs before an edge of clk or tck fails
# the run. The pair is written and judged by the same script as the 1.50 GHz grade's.
LOCKSTEP_LP := $(LOWPOWER)/lockstep
LOCKSTEP_LP_REFERENCE := $(LOCKSTEP_LP)/reference_src
LOCKSTEP_LP_REFERENCE_PATCHES = $(ECO1_PATCHES) lowpower/01_idcode_rtl.patch $(BIST_FIXES_PATCHES) bist_fixes/lowpower/01_idcode_rtl.patch

.PHONY: lockstep-lp lockstep-lp-case

# Reference copy, built as the revision's copy is
$(LOCKSTEP_LP_REFERENCE)/rtl/files.f: FORCE
	@mkdir -p $(LOCKSTEP_LP) && scratch=$$(mktemp -d $(LOCKSTEP_LP)/reference.new.XXXXXX) && \
	cp -r $(LOWPOWER_COPIED) $$scratch/ && \
	for patch in $(LOCKSTEP_LP_REFERENCE_PATCHES); do \
	  patch -s -p1 -d $$scratch --no-backup-if-mismatch < $$patch \
	    || { echo "lockstep: $$patch does not apply"; rm -rf $$scratch; exit 1; }; \
	done && \
	mkdir -p $(LOCKSTEP_LP_REFERENCE) && rsync -rc --delete $$scratch/ $(LOCKSTEP_LP_REFERENCE)/ && rm -rf $$scratch
	@echo "lockstep: reference with $(words $(LOCKSTEP_LP_REFERENCE_PATCHES)) patches in $(LOCKSTEP_LP_REFERENCE)"

# Pair of the two trees, and the pair with one output delayed by a cycle
$(LOCKSTEP_LP)/pair/files.f: $(LOCKSTEP_LP_REFERENCE)/rtl/files.f $(LOWPOWER)/design.json FORCE
	@$(PYTHON) scripts/lockstep.py build --reference $(LOCKSTEP_LP_REFERENCE) --design $(LOWPOWER_SOURCE) \
	  --description $(LOWPOWER)/design.json --out $(@D)

$(LOCKSTEP_LP)/case/files.f: $(LOCKSTEP_LP_REFERENCE)/rtl/files.f $(LOWPOWER)/design.json FORCE
	@$(PYTHON) scripts/lockstep.py build --reference $(LOCKSTEP_LP_REFERENCE) --design $(LOWPOWER_SOURCE) \
	  --description $(LOWPOWER)/design.json --delay $(LOCKSTEP_CASE_PORT) --out $(@D)

# Every run of the bench
lockstep-lp: $(LOCKSTEP_LP)/pair/files.f
	@set -f; failed=0; count=0; total=$$(date +%s); \
	while read -r run; do \
	  count=$$((count + 1)); \
	  $(call lockstep_run,$(LOCKSTEP_LP)/pair,$$count); \
	  $(PYTHON) scripts/lockstep.py judge $$log --run "$$run" --status $$simulation \
	    --started $$start || failed=$$((failed + 1)); \
	done < $(LOCKSTEP_LP)/pair/runs.txt; \
	echo "lockstep: $$count runs, $$failed failed, $$(($$(date +%s) - total)) s in all"; \
	[ $$count -gt 0 ] && [ $$failed -eq 0 ]

# Failure case: a register stage planted on one output must fail the pair
lockstep-lp-case: $(LOCKSTEP_LP)/case/files.f
	@set -f; run=$$(grep -m 1 -e '^$(LOCKSTEP_CASE_RUN) ' $(LOCKSTEP_LP)/case/runs.txt) \
	  || { echo "lockstep: no run $(LOCKSTEP_CASE_RUN) in $(LOCKSTEP_LP)/case/runs.txt"; exit 1; }; \
	$(call lockstep_run,$(LOCKSTEP_LP)/case,1); \
	$(PYTHON) scripts/lockstep.py judge $$log --run "$$run" --status $$simulation \
	  --started $$start --expect-mismatch $(LOCKSTEP_CASE_PORT)
