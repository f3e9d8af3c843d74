# Lock-step simulation of the 1.50 GHz grade

# Release 1.1's RTL, with the BIST fixes and the grade's IDCODE alone, runs beside the grade's RTL
# under every run of the grade's bench. The pair stands in for qlb_slice, drives the bench from the grade's
# outputs and fails a run on any output that differs before an edge of clk or tck.
LOCKSTEP := $(GRADE)/lockstep
LOCKSTEP_REFERENCE := $(LOCKSTEP)/reference_src
LOCKSTEP_REFERENCE_PATCHES = $(ECO1_PATCHES) grade1500/01_idcode_rtl.patch $(BIST_FIXES_PATCHES) bist_fixes/grade1500/01_idcode_rtl.patch
LOCKSTEP_SECONDS ?= 3600
LOCKSTEP_CASE_PORT := dec_valid
LOCKSTEP_CASE_RUN := +test=workload

.PHONY: lockstep-1500 lockstep-1500-case

# Reference copy, built as the grade's copy is
$(LOCKSTEP_REFERENCE)/rtl/files.f: FORCE
	@mkdir -p $(LOCKSTEP) && scratch=$$(mktemp -d $(LOCKSTEP)/reference.new.XXXXXX) && \
	cp -r $(GRADE_COPIED) $$scratch/ && \
	for patch in $(LOCKSTEP_REFERENCE_PATCHES); do \
	  patch -s -p1 -d $$scratch --no-backup-if-mismatch < $$patch \
	    || { echo "lockstep: $$patch does not apply"; rm -rf $$scratch; exit 1; }; \
	done && \
	mkdir -p $(LOCKSTEP_REFERENCE) && rsync -rc --delete $$scratch/ $(LOCKSTEP_REFERENCE)/ && rm -rf $$scratch
	@echo "lockstep: reference with $(words $(LOCKSTEP_REFERENCE_PATCHES)) patches in $(LOCKSTEP_REFERENCE)"

# Pair of the two trees, written anew on every call since the generator is quick
$(LOCKSTEP)/pair/files.f: $(LOCKSTEP_REFERENCE)/rtl/files.f $(GRADE)/design.json FORCE
	@$(PYTHON) scripts/lockstep.py build --reference $(LOCKSTEP_REFERENCE) --design $(GRADE_SOURCE) \
	  --description $(GRADE)/design.json --out $(@D)

$(LOCKSTEP)/case/files.f: $(LOCKSTEP_REFERENCE)/rtl/files.f $(GRADE)/design.json FORCE
	@$(PYTHON) scripts/lockstep.py build --reference $(LOCKSTEP_REFERENCE) --design $(GRADE_SOURCE) \
	  --description $(GRADE)/design.json --delay $(LOCKSTEP_CASE_PORT) --out $(@D)

# One run of a pair
# $(1) pair folder, $(2) run number. Takes the plusargs from $$run and leaves the log's name in
# $$log and the simulator's exit status in $$simulation. The callers turn globbing off, because
# the SRAM fault plusargs hold brackets.
define lockstep_run
log=$(1)/run_$(2).log; start=$$(date +%s.%N); \
  timeout $(LOCKSTEP_SECONDS) $(call simulate,$(1)/files.f,qlb_tb,1) $$run < /dev/null > $$log 2>&1; \
  simulation=$$?; \
  [ $$simulation -ne 124 ] || echo "lockstep: timed out after $(LOCKSTEP_SECONDS) s" >> $$log
endef

lockstep-1500: $(LOCKSTEP)/pair/files.f
	@set -f; failed=0; count=0; total=$$(date +%s); \
	while read -r run; do \
	  count=$$((count + 1)); \
	  $(call lockstep_run,$(LOCKSTEP)/pair,$$count); \
	  $(PYTHON) scripts/lockstep.py judge $$log --run "$$run" --status $$simulation \
	    --started $$start || failed=$$((failed + 1)); \
	done < $(LOCKSTEP)/pair/runs.txt; \
	echo "lockstep: $$count runs, $$failed failed, $$(($$(date +%s) - total)) s in all"; \
	[ $$count -gt 0 ] && [ $$failed -eq 0 ]

# Failure case: a register stage planted on one output must fail the pair
lockstep-1500-case: $(LOCKSTEP)/case/files.f
	@set -f; run=$$(grep -m 1 -e '^$(LOCKSTEP_CASE_RUN) ' $(LOCKSTEP)/case/runs.txt) \
	  || { echo "lockstep: no run $(LOCKSTEP_CASE_RUN) in $(LOCKSTEP)/case/runs.txt"; exit 1; }; \
	$(call lockstep_run,$(LOCKSTEP)/case,1); \
	$(PYTHON) scripts/lockstep.py judge $$log --run "$$run" --status $$simulation \
	  --started $$start --expect-mismatch $(LOCKSTEP_CASE_PORT)
