# Low-power revision: checks, sign-off and release

# Checks of the revision's database
# The own checks, flat timing, power, pictures and the hand-off read the revision's build and
# sources with release 1.0's engine.
LOWPOWER_VIEW = SLICE_BUILD=$(BUILD)/slice_lp SLICE_LEVEL=slice_lp SLICE_SOURCES=$(LOWPOWER_SOURCE) SLICE_CHAINS_STAGE=place \
  ENGINE_BUILD=$(BUILD)/engine CONSTRAINTS_SUFFIX=_lp ENGINE_CONSTRAINTS_SUFFIX= \
  CHECKS_DIR=$(BUILD)/slice_lp/checks POWER_DIR=$(BUILD)/slice_lp/power POWER_RECORD=$(BUILD)/slice_lp/signoff_record \
  HANDOFF=$(BUILD)/handoff_lp HANDOFF_WORK=$(BUILD)/handoff_lp_work PICTURES=$(BUILD)/pictures_lp \
  POWER_SIGNOFF_ROW=qlb_slice_lp

.PHONY: cells-lp check-floorplan-lp flow-slack-lp own-checks-lp flat-timing-lp power-compare-lp power-breakdown-lp handoff-lp pictures-lp supply-pins-lp
cells-lp: $(BUILD)/slice_lp/final.odb $(BUILD)/engine/final.odb
	$(PYTHON) scripts/cell_mix.py $(BUILD)/slice_lp/final.v --block $(BUILD)/engine/final.v
	$(PYTHON) scripts/check_slvt_share.py $(BUILD)/slice_lp/final.v $(BUILD)/engine/final.v --limit $(SLVT_LIMIT)

check-floorplan-lp: $(BUILD)/slice_lp/final.odb
	@echo "floorplan check: qlb_slice, low-power revision"
	$(PYTHON) $(CHECK_FLOORPLAN) --level slice --build $(BUILD)/slice_lp --def $(BUILD)/slice_lp/final.def

flow-slack-lp: $(BUILD)/slice_lp/final.odb
	@echo "flow slack: qlb_slice, low-power revision"
	$(PYTHON) scripts/check_flow_slack.py $(BUILD)/slice_lp/reports/final.summary --design qlb_slice_lp

own-checks-lp: $(BUILD)/slice_lp/final.odb check-floorplan-lp
	@$(MAKE) --no-print-directory own-checks $(LOWPOWER_VIEW)

flat-timing-lp power-compare-lp handoff-lp pictures-lp: %-lp: $(BUILD)/slice_lp/final.odb $(BUILD)/engine/final.odb
	@$(MAKE) --no-print-directory $* $(LOWPOWER_VIEW)

# Enables of the memory clock gates, timed at SS in each mode at speed
GATE_MODES := func capture mbist
.PHONY: memory-gates-lp memory-gates-lp-case
memory-gates-lp:
	@mkdir -p $(BUILD)/slice_lp/gates
	@$(foreach mode,$(GATE_MODES),echo "memory gates: qlb_slice_lp $(mode) SS" && \
	  { $(call timing_run,scripts/memory_gate_slack.tcl,CORNER=SS GATE_MODE=$(mode) BUILD_DIR=$(BUILD)/slice_lp \
	      ENGINE_BUILD=$(BUILD)/engine ENGINE_VIEWS=$(BUILD)/engine/views CONSTRAINTS_DIR=constraints/slice_lp PLATFORM_DIR=$(PLATFORM)) \
	    > $(BUILD)/slice_lp/gates/$(mode).log 2>&1; status=$$?; grep -E '^memory gates: (worst|cannot)' $(BUILD)/slice_lp/gates/$(mode).log; \
	    [ $$status -eq 0 ]; } && ) true

# Failure case: release 1.1's slice has no memory clock gate, and the script cannot run
memory-gates-lp-case:
	@mkdir -p $(CHECKS_DIR)/cases
	@$(call expect_exit,$(call timing_run,scripts/memory_gate_slack.tcl,CORNER=SS GATE_MODE=func BUILD_DIR=$(ECO1) \
	  ENGINE_BUILD=$(BUILD)/engine ENGINE_VIEWS=$(BUILD)/engine/views CONSTRAINTS_DIR=constraints/slice PLATFORM_DIR=$(PLATFORM)),2,memory_gates_ungated)

# Power by kind and unit, on the activity of the revision's power comparison
power-breakdown-lp:
	@$(MAKE) --no-print-directory power-breakdown $(LOWPOWER_VIEW)

# Release 1.1's power, compared and broken down in a folder of its own
# Release 1.1 is signed off by its own release run, not in this build, so the comparison with a
# sign-off record's power is left out, and the summary says so.
.PHONY: power-before-lp
power-before-lp: $(ECO1)/final.odb
	@$(MAKE) --no-print-directory power-compare $(ECO1_VIEW) POWER_DIR=$(POWER_BREAKDOWN_ECO1_DIR) POWER_RECORD=none
	@$(MAKE) --no-print-directory power-breakdown-eco1

# Supply pins against release 1.1's hand-off abstract
# Release 1.1's abstract is written from its rebuilt layout when no hand-off of it is at hand.
supply-pins-lp: $(ECO1)/final.odb
	@echo "supply pins: qlb_slice_lp against release 1.1"
	@[ -s $(SUPPLY_REFERENCE) ] || $(MAKE) --no-print-directory handoff-views $(ECO1_VIEW) HANDOFF_RECORD=none
	$(call compare_supply,$(SUPPLY_REFERENCE),$(BUILD)/handoff_lp/slice/qlb_slice.lef)

# Sign-off of the revision
# Both configurations read the one layout, release 1.1's layout for the frozen check, and the
# engine's sign-off report for the levels check and the power.
SIGNOFF_CONFIGURATIONS += qlb_slice_lp qlb_slice_lp_bist
SIGNOFF_RECORDED += qlb_slice_lp qlb_slice_lp_bist
SIGNOFF_NEEDS_qlb_slice_lp = $(LOWPOWER)/design.json $(call last_output,slice_lp) $(BUILD)/engine/views.stamp $(ECO1)/final.odb
SIGNOFF_NEEDS_qlb_slice_lp_bist = $(SIGNOFF_NEEDS_qlb_slice_lp)
SIGNOFF_LEVELS_qlb_slice_lp = qlb_engine
SIGNOFF_LEVELS_qlb_slice_lp_bist = qlb_engine
SIGNOFF_OUT_qlb_slice_lp = $(BUILD)/slice_lp/signoff_record
SIGNOFF_OUT_qlb_slice_lp_bist = $(BUILD)/slice_lp/signoff_bist_record

.PHONY: signoff-lp signoff-lp-checks release-lp
# The BIST configuration's run and the own checks read the workload run's record and nothing
# that the other writes, so they run side by side, each with a log of its own. Only one sign-off
# run goes at a time.
LOWPOWER_LOGS = $(BUILD)/slice_lp/logs
signoff-lp:
	$(MAKE) equivalence-lp cells-lp
	$(MAKE) signoff-qlb_slice_lp
	$(if $(ONLY),$(MAKE) signoff-qlb_slice_lp_bist,$(call side_by_side,signoff-qlb_slice_lp_bist,signoff-lp-checks))

signoff-lp-checks:
	$(MAKE) own-checks-lp flow-slack-lp flat-timing-lp memory-gates-lp
	$(MAKE) power-compare-lp
	$(MAKE) power-breakdown-lp power-before-lp
	$(MAKE) handoff-lp
	$(MAKE) supply-pins-lp

# Two targets side by side, each logged in LOWPOWER_LOGS; fails if either fails, and shows the
# end of the failing log
side_by_side = mkdir -p $(LOWPOWER_LOGS) || exit 1; \
  echo "side by side: $(1) and $(2), from $$(date -u +%T)"; \
  { $(MAKE) --no-print-directory $(1) > $(LOWPOWER_LOGS)/$(1).log 2>&1; echo $$? > $(LOWPOWER_LOGS)/$(1).status; } & \
  { $(MAKE) --no-print-directory $(2) > $(LOWPOWER_LOGS)/$(2).log 2>&1; echo $$? > $(LOWPOWER_LOGS)/$(2).status; } & \
  wait; status=0; for target in $(1) $(2); do \
    echo "side by side: $$target exit $$(cat $(LOWPOWER_LOGS)/$$target.status), log $(LOWPOWER_LOGS)/$$target.log, at $$(date -u +%T)"; \
    grep -E '^(SIGNOFF|[a-z -]+: (PASS|FAIL))' $(LOWPOWER_LOGS)/$$target.log | tail -n 40; \
    [ "$$(cat $(LOWPOWER_LOGS)/$$target.status)" = 0 ] || { tail -n 40 $(LOWPOWER_LOGS)/$$target.log; status=1; }; \
  done; exit $$status

release-lp: lowpower-sources
	$(SIGNOFF) run --release -j $(SIGNOFF_JOBS) signoff/qlb_slice_lp.toml --out $(BUILD)/slice_lp/release_record
	$(SIGNOFF) run --release -j $(SIGNOFF_JOBS) signoff/qlb_slice_lp_bist.toml --out $(BUILD)/slice_lp/release_bist_record

# Continuous integration of the revision
# The bench, lock-step pair, proofs and synthesis run from the start. The layout takes release
# 1.0's engine, so it follows the release layouts of CI's layout group.
CI_LOWPOWER := bench-lp bist-status-lp bist-status-before lockstep-lp-case lockstep-lp mutant-proofs-lp power-breakdown-cases \
  liberty-compare-cases synth-lp
CI_LOWPOWER_LAYOUT := layout-lp release-1.4-layout-lp equivalence-lp

# Port timing of the revision's Liberty views against release 1.1's, corner by corner
# Release 1.1's views are those that supply-pins-lp writes beside its abstract. The comparison is
# a report for the integration notes: it fails only when it cannot read a view.
LIBERTY_CASES := tests/cases/liberty
LIBERTY_REFERENCE_DIR ?= $(dir $(SUPPLY_REFERENCE))
liberty_compare = $(PYTHON) scripts/liberty_compare.py $(1) $(2) --label $(3)
.PHONY: liberty-compare-lp liberty-compare-cases
liberty-compare-lp:
	@$(foreach corner,$(HANDOFF_CORNERS),$(call liberty_compare,$(LIBERTY_REFERENCE_DIR)qlb_slice_$(corner).lib,\
	  $(BUILD)/handoff_lp/slice/qlb_slice_$(corner).lib,$(corner)) && ) true

liberty-compare-cases:
	@echo "liberty compare: cases"
	@mkdir -p $(CHECKS_DIR)/cases
	@$(call expect_exit,$(call liberty_compare,$(LIBERTY_CASES)/reference.lib,$(LIBERTY_CASES)/reference.lib,same),0,liberty_same)
	@grep -q 'same 3 tables in both views, 0 only in the earlier, 0 only in the new, 0 moved' $(CHECKS_DIR)/cases/liberty_same.log
	@$(call expect_exit,$(call liberty_compare,$(LIBERTY_CASES)/reference.lib,$(LIBERTY_CASES)/moved.lib,moved),0,liberty_moved)
	@grep -q 'moved 3 tables in both views, 0 only in the earlier, 0 only in the new, 1 moved more than 5 ps' $(CHECKS_DIR)/cases/liberty_moved.log
	@$(call expect_exit,$(call liberty_compare,$(LIBERTY_CASES)/reference.lib,$(LIBERTY_CASES)/unclosed.lib,unclosed),2,liberty_unclosed)
	@$(call expect_exit,$(call liberty_compare,$(LIBERTY_CASES)/reference.lib,$(LIBERTY_CASES)/no_related.lib,no_related),2,liberty_no_related)
	@$(call expect_exit,$(call liberty_compare,$(LIBERTY_CASES)/reference.lib,$(LIBERTY_CASES)/missing.lib,missing),2,liberty_missing)
	@echo "liberty compare: cases as expected"
