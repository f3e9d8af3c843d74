# Supply pins of the 1.50 GHz grade's abstract
# The grade's slice must keep release 1.1's supply straps and outline exactly. The reference is
# release 1.1's hand-off abstract, which make handoff-eco1 writes into the hand-off folder, and
# the candidate is the grade's, which make handoff-1500 writes.
SUPPLY_CASES := tests/cases/supply_pins
SUPPLY_REFERENCE ?= $(BUILD)/handoff/slice/qlb_slice.lef
SUPPLY_CANDIDATE ?= $(BUILD)/handoff_1500/slice/qlb_slice.lef
compare_supply = $(PYTHON) scripts/compare_supply_pins.py --reference $(1) --candidate $(2) --macro qlb_slice

.PHONY: supply-pins-cases supply-pins-1500
supply-pins-cases:
	@echo "supply pins: cases"
	@mkdir -p $(CHECKS_DIR)/cases
	@$(call expect_exit,$(call compare_supply,$(SUPPLY_CASES)/reference.lef,$(SUPPLY_CASES)/strap_moved.lef),1,supply_pins_strap_moved)
	@$(call expect_exit,$(call compare_supply,$(SUPPLY_CASES)/reference.lef,$(SUPPLY_CASES)/identical.lef),0,supply_pins_identical)
	@$(call expect_exit,$(call compare_supply,$(SUPPLY_CASES)/reference.lef,$(SUPPLY_CASES)/no_supply.lef),2,supply_pins_none)
	@echo "supply pins: cases as expected"

supply-pins-1500:
	@echo "supply pins: qlb_slice_1500 against release 1.1"
	$(call compare_supply,$(SUPPLY_REFERENCE),$(SUPPLY_CANDIDATE))
