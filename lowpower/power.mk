# Power breakdown

# Power by unit and by kind
# Reads the routed build and the activity of a power comparison run on it, with the same
# variables: POWER_SLICE and POWER_ENGINE for the build, POWER_DIR for the comparison's
# folder and POWER_MEMORY_MW for the allowance of each memory. The comparison must have
# run first, since the breakdown reads its activity files and checks its totals against it.
# The targets name no build file as a prerequisite, so that a breakdown never starts a layout
# stage. The script stops with exit 2 where a file is missing.
POWER_BREAKDOWN_DIR ?= $(POWER_DIR)/breakdown
POWER_BREAKDOWN_TOLERANCE_MW ?= 0.01
# Sign-off's figures for the reconciliation; an empty row leaves it out
POWER_SIGNOFF_CSV ?= runs/signoff.csv
POWER_SIGNOFF_ROW ?= $(if $(filter slice,$(SLICE_LEVEL)),qlb_slice,qlb_slice_$(SLICE_LEVEL))
POWER_ENGINE_ROW ?= qlb_engine
POWER_BREAKDOWN_CASES := tests/cases/power_breakdown

# Settings of the breakdown script
# $(1) case, $(2) mode, $(3) activity file, $(4) output folder
power_breakdown_settings = CORNER=TT BUILD_DIR=$(POWER_SLICE) $(CHECK_SETTINGS) ENGINE_BUILD=$(POWER_ENGINE) \
  POWER_CASE=$(1) POWER_MODE=$(2) POWER_ACTIVITY=$(3) BREAKDOWN_OUT=$(4)

# Instance power of a case
# $(1) case
define power_breakdown_case
$(call timing_run,scripts/power_breakdown.tcl,$(call power_breakdown_settings,$(1),$(POWER_MODE_$(1)),$(POWER_DIR)/$(1).vcd,$(POWER_BREAKDOWN_DIR))) \
  > $(POWER_BREAKDOWN_DIR)/$(1).log 2>&1; \
  status=$$?; \
  grep -E '^breakdown(_case|: cannot run)' $(POWER_BREAKDOWN_DIR)/$(1).log; \
  [ $$status -eq 0 ] || { echo "power breakdown: $(1) failed, exit $$status: $(POWER_BREAKDOWN_DIR)/$(1).log"; exit $$status; }
endef

power_breakdown_table = $(PYTHON) scripts/power_breakdown.py \
  $(foreach case,$(POWER_CASES),--case $(case) $(POWER_BREAKDOWN_DIR)/$(case).log $(POWER_BREAKDOWN_DIR) \
    $(POWER_DIR)/$(case)_power.log $(POWER_DIR)/$(case)_simulation.log) \
  --netlist $(POWER_SLICE)/final.v --memory-extra-mw $(POWER_MEMORY_MW) --tolerance-mw $(POWER_BREAKDOWN_TOLERANCE_MW) \
  $(if $(POWER_SIGNOFF_ROW),--signoff-csv $(POWER_SIGNOFF_CSV) --signoff-row $(POWER_SIGNOFF_ROW) --engine-row $(POWER_ENGINE_ROW))

.PHONY: power-breakdown power-breakdown-eco1 power-breakdown-cases
power-breakdown:
	@echo "power breakdown: qlb_slice $(POWER_SLICE)/final.v, activity of $(POWER_DIR)"
	@mkdir -p $(POWER_BREAKDOWN_DIR)
	@rm -f $(POWER_BREAKDOWN_DIR)/breakdown.txt
	@$(foreach case,$(POWER_CASES),echo "power breakdown: $(case) instances" && ( $(call power_breakdown_case,$(case)) ) && ) true
	@$(power_breakdown_table) -o $(POWER_BREAKDOWN_DIR)/breakdown.txt

# Release 1.1's slice, with the comparison's runs in a folder of their own
POWER_BREAKDOWN_ECO1_DIR ?= $(BUILD)/power_breakdown/eco1
power-breakdown-eco1:
	@$(MAKE) --no-print-directory power-breakdown $(ECO1_VIEW) POWER_DIR=$(POWER_BREAKDOWN_ECO1_DIR)

# Failure cases of the breakdown
# A missing activity file stops the instance script. On a small slice the table passes, and
# fails on a comparison total 1 mW away, on a log without the comparison's line, on a garbled
# instance row and on a missing netlist.
power_breakdown_case_table = $(PYTHON) scripts/power_breakdown.py \
  --case workload $(POWER_BREAKDOWN_CASES)/workload_breakdown.txt $(POWER_BREAKDOWN_CASES) $(POWER_BREAKDOWN_CASES)/$(1) \
    $(POWER_BREAKDOWN_CASES)/workload_simulation.txt \
  --netlist $(POWER_BREAKDOWN_CASES)/$(2) --memory-extra-mw 1.5 -o $(CHECKS_DIR)/cases/power_breakdown_$(3).txt

power-breakdown-cases:
	@echo "power breakdown: failure cases"
	@mkdir -p $(CHECKS_DIR)/cases
	@$(call expect_exit,$(call timing_run,scripts/power_breakdown.tcl,$(call power_breakdown_settings,workload,func,$(POWER_BREAKDOWN_CASES)/missing.vcd,$(CHECKS_DIR)/cases/power_breakdown)),2,power_breakdown_missing_activity)
	@$(call expect_exit,$(call power_breakdown_case_table,workload_power.txt,slice.v,small),0,power_breakdown_small)
	@$(call expect_exit,$(call power_breakdown_case_table,workload_power_off.txt,slice.v,total_off),1,power_breakdown_total_off)
	@grep -E '^check: .* FAIL$$' $(CHECKS_DIR)/cases/power_breakdown_total_off.log
	@$(call expect_exit,$(call power_breakdown_case_table,workload_simulation.txt,slice.v,no_line),2,power_breakdown_no_line)
	@$(call expect_exit,$(PYTHON) scripts/power_breakdown.py --case workload $(POWER_BREAKDOWN_CASES)/workload_breakdown.txt \
	  $(POWER_BREAKDOWN_CASES)/garbled $(POWER_BREAKDOWN_CASES)/workload_power.txt $(POWER_BREAKDOWN_CASES)/workload_simulation.txt \
	  --netlist $(POWER_BREAKDOWN_CASES)/slice.v --memory-extra-mw 1.5 -o $(CHECKS_DIR)/cases/power_breakdown_garbled.txt,2,power_breakdown_garbled)
	@$(call expect_exit,$(call power_breakdown_case_table,workload_power.txt,missing.v,no_netlist),2,power_breakdown_no_netlist)
