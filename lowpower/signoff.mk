# Low-power revision: checks, sign-off and release

# Checks of the revision's database
# The own checks, flat timing, power, pictures and the hand-off read the revision's build and
# sources with release 1.0's engine.
LOWPOWER_VIEW = SLICE_BUILD=$(BUILD)/slice_lp SLICE_LEVEL=slice_lp SLICE_SOURCES=$(LOWPOWER_SOURCE) SLICE_CHAINS_STAGE=place \
  ENGINE_BUILD=$(BUILD)/engine CONSTRAINTS_SUFFIX=_lp \
  CHECKS_DIR=$(BUILD)/slice_lp/checks POWER_DIR=$(BUILD)/slice_lp/power POWER_RECORD=$(BUILD)/slice_lp/signoff_record \
  HANDOFF=$(BUILD)/handoff_lp HANDOFF_WORK=$(BUILD)/handoff_lp_work PICTURES=$(BUILD)/pictures_lp

.PHONY: cells-lp check-floorplan-lp flow-slack-lp own-checks-lp flat-timing-lp power-compare-lp handoff-lp pictures-lp supply-pins-lp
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

# Supply pins against release 1.1's hand-off abstract
# Release 1.1's abstract is written from its rebuilt layout when no hand-off of it is at hand.
supply-pins-lp: $(ECO1)/final.odb
	@echo "supply pins: qlb_slice_lp against release 1.1"
	@[ -s $(SUPPLY_REFERENCE) ] || $(MAKE) --no-print-directory handoff-views $(ECO1_VIEW) HANDOFF_RECORD=none
	$(call compare_supply,$(SUPPLY_REFERENCE),$(BUILD)/handoff_lp/slice/qlb_slice.lef)

# Sign-off of the revision
# The slice's levels check and its power read the engine's sign-off report, so the engine is
# signed off first when its record is missing.
.PHONY: signoff-lp release-lp
signoff-lp: lowpower-sources layout-lp
	$(MAKE) equivalence-lp cells-lp
	[ -s $(BUILD)/engine/signoff_record/report.json ] || \
	  $(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/qlb_engine.toml --out $(BUILD)/engine/signoff_record
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/qlb_slice_lp.toml $(SIGNOFF_RECORD) --out $(BUILD)/slice_lp/signoff_record
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/qlb_slice_lp_bist.toml $(SIGNOFF_RECORD) --out $(BUILD)/slice_lp/signoff_bist_record
	$(MAKE) own-checks-lp flow-slack-lp flat-timing-lp
	$(MAKE) power-compare-lp
	$(MAKE) handoff-lp
	$(MAKE) supply-pins-lp

release-lp: lowpower-sources
	$(SIGNOFF) run --release -j $(SIGNOFF_JOBS) signoff/qlb_slice_lp.toml --out $(BUILD)/slice_lp/release_record
	$(SIGNOFF) run --release -j $(SIGNOFF_JOBS) signoff/qlb_slice_lp_bist.toml --out $(BUILD)/slice_lp/release_bist_record
