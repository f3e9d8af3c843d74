# Own checks in the simulator

POPPY ?= poppy
CHECKS_DIR := $(BUILD)/checks
MEMORY_MODEL := sim/fakeram_256x64.sv
RESET_X_BENCH := tests/reset_x/qlb_reset_x_tb.sv
SCAN_SHIFT_BENCH := tests/scan_shift/scan_shift_tb.sv
OWN_CASES := tests/cases/own_checks
# A grade names its clock period, which every run of its bench is given
BENCH_PERIOD ?=
BENCH_PERIOD_PLUSARG = $(if $(BENCH_PERIOD),+period_ns=$(BENCH_PERIOD))

# Four-state simulation
# $(1) file list, $(2) top, $(3) log, $(4) plusargs. Passes on exit 0 with the test's own PASS line.
define own_simulation
$(POPPY) sim -f $(1) --top $(2) -nospecify --seed 1 --threads $(THREADS) --build-threads $(THREADS) $(4) > $(3) 2>&1; \
  status=$$?; \
  grep -E '^[a-z_]+ [0-9.-]+ limit [0-9.]+ (PASS|FAIL)$$' $(3) || echo "$(2): no result line in $(3)"; \
  [ $$status -eq 0 ] && grep -qE ' PASS$$' $(3) \
  || { echo "simulation failed, exit $$status: $(3)"; exit 1; }
endef

# Simulation that must fail
# $(1) file list, $(2) top, $(3) log. Passes only on exit 1 with the test's own FAIL line.
define own_simulation_failing
$(POPPY) sim -f $(1) --top $(2) -nospecify --seed 1 --threads $(THREADS) --build-threads $(THREADS) > $(3) 2>&1; \
  status=$$?; \
  grep -E '^[a-z_]+ [0-9.-]+ limit [0-9.]+ (PASS|FAIL)$$' $(3) || echo "$(2): no result line in $(3)"; \
  [ $$status -eq 1 ] && grep -qE ' FAIL$$' $(3) \
  && echo "failed as expected: $(3)" \
  || { echo "expected a failure, exit $$status: $(3)"; exit 1; }
endef

# Cell models and netlist copies in a run folder
# $(1) run folder, $(2) netlists. Writes cells.f and netlists.f there.
define own_cell_models
mkdir -p $(1) && $(PYTHON) tests/reset_x/cell_models.py --out $(1) $(2)
endef

# Scan shift set-up and file list
# $(1) run folder, $(2) netlist, $(3) chain definition, $(4) block netlist, $(5) block chains
define own_scan_shift_setup
$(call own_cell_models,$(1),$(2) $(4)) && \
  $(PYTHON) tests/scan_shift/scan_shift.py $(2) $(3) --out $(1) $(if $(4),--block $(4) --block-chains $(5)) && \
  { echo "-f $(1)/cells.f"; echo "-f $(1)/netlists.f"; echo $(MEMORY_MODEL); echo "+incdir+$(1)"; \
    echo $(SCAN_SHIFT_BENCH); } > $(1)/files.f
endef

# Reset from unknown, RTL and synthesized slice
.PHONY: reset-x reset-x-rtl reset-x-slice
reset-x: reset-x-rtl reset-x-slice

reset-x-rtl: $(SLICE_BUILD)/files.f
	@echo "reset X: qlb_slice RTL"
	@$(call own_cell_models,$(CHECKS_DIR)/reset_x/rtl,)
	@{ echo "-f $(CHECKS_DIR)/reset_x/rtl/cells.f"; cat $<; echo $(MEMORY_MODEL); echo $(RESET_X_BENCH); } \
	  > $(CHECKS_DIR)/reset_x/rtl/files.f
	@$(call own_simulation,$(CHECKS_DIR)/reset_x/rtl/files.f,qlb_reset_x_tb,$(CHECKS_DIR)/reset_x/rtl/sim.log,$(BENCH_PERIOD_PLUSARG))

reset-x-slice: $(ENGINE_BUILD)/synth.v $(SLICE_BUILD)/synth.v
	@echo "reset X: qlb_slice netlist $(SLICE_BUILD)/synth.v"
	@$(call own_cell_models,$(CHECKS_DIR)/reset_x/netlist,$^)
	@{ echo "-f $(CHECKS_DIR)/reset_x/netlist/cells.f"; echo "-f $(CHECKS_DIR)/reset_x/netlist/netlists.f"; \
	   echo $(MEMORY_MODEL); echo $(RESET_X_BENCH); } > $(CHECKS_DIR)/reset_x/netlist/files.f
	@$(call own_simulation,$(CHECKS_DIR)/reset_x/netlist/files.f,qlb_reset_x_tb,$(CHECKS_DIR)/reset_x/netlist/sim.log,$(BENCH_PERIOD_PLUSARG))

# Scan shift through every chain of the last netlist of a level
.PHONY: scan-shift scan-shift-engine scan-shift-slice
scan-shift: $(addprefix scan-shift-,$(LEVELS))

scan-shift-engine: $(ENGINE_BUILD)/final.odb
	@echo "scan shift: qlb_engine $(ENGINE_BUILD)/final.v"
	@$(call own_scan_shift_setup,$(CHECKS_DIR)/scan_shift/engine,$(ENGINE_BUILD)/final.v,$(ENGINE_BUILD)/scan_chains.txt)
	@$(call own_simulation,$(CHECKS_DIR)/scan_shift/engine/files.f,scan_shift_tb,$(CHECKS_DIR)/scan_shift/engine/sim.log)

scan-shift-slice: $(SLICE_BUILD)/final.odb $(ENGINE_BUILD)/final.odb
	@echo "scan shift: qlb_slice $(call checked_netlist,slice) with $(ENGINE_BUILD)/final.v"
	@$(call own_scan_shift_setup,$(CHECKS_DIR)/scan_shift/slice,$(call checked_netlist,slice),$(SLICE_BUILD)/scan_chains.txt,$(ENGINE_BUILD)/final.v,$(ENGINE_BUILD)/scan_chains.txt)
	@$(call own_simulation,$(CHECKS_DIR)/scan_shift/slice/files.f,scan_shift_tb,$(CHECKS_DIR)/scan_shift/slice/sim.log)

# Simulations on the own checks' cases
# The small stitched netlist must shift cleanly, its copy with a bypassed flop must not, and
# the slice RTL must show unknown outputs when its core reset is left open.
.PHONY: own-simulation-cases
own-simulation-cases: $(BUILD)/slice/files.f
	@echo "own checks: simulation cases"
	@$(call own_scan_shift_setup,$(CHECKS_DIR)/cases/scan_small,$(OWN_CASES)/scan_small.v,$(OWN_CASES)/scan_small.txt)
	@$(call own_simulation,$(CHECKS_DIR)/cases/scan_small/files.f,scan_shift_tb,$(CHECKS_DIR)/cases/scan_small/sim.log)
	@$(call own_scan_shift_setup,$(CHECKS_DIR)/cases/scan_small_bypass,$(OWN_CASES)/scan_small_bypass.v,$(OWN_CASES)/scan_small.txt)
	@$(call own_simulation_failing,$(CHECKS_DIR)/cases/scan_small_bypass/files.f,scan_shift_tb,$(CHECKS_DIR)/cases/scan_small_bypass/sim.log)
	@$(call own_cell_models,$(CHECKS_DIR)/cases/reset_x_open,)
	@{ echo "-f $(CHECKS_DIR)/cases/reset_x_open/cells.f"; \
	   sed 's|^rtl/qlb_reset_sync.sv$$|$(OWN_CASES)/qlb_reset_sync_open.sv|' $<; \
	   echo $(MEMORY_MODEL); echo $(RESET_X_BENCH); } > $(CHECKS_DIR)/cases/reset_x_open/files.f
	@grep -q qlb_reset_sync_open $(CHECKS_DIR)/cases/reset_x_open/files.f \
	  || { echo "own checks: rtl/qlb_reset_sync.sv is not in $<"; exit 1; }
	@$(call own_simulation_failing,$(CHECKS_DIR)/cases/reset_x_open/files.f,qlb_reset_x_tb,$(CHECKS_DIR)/cases/reset_x_open/sim.log)

# Power on the workload and on the BIST run
# Each case simulates the routed netlists under the slice testbench, dumps a window of the run
# and reads that activity into a timing session of its own at the typical corner. The BIST case
# is read with the BIST mode's constraints, because the functional mode holds the wrappers'
# select at 0 by case analysis and the power tool gives every pin it holds constant no activity.
POWER_DIR := $(BUILD)/power
POWER_SLICE ?= $(SLICE_BUILD)
POWER_ENGINE ?= $(ENGINE_BUILD)
POWER_RECORD ?= $(SLICE_BUILD)/signoff_record
POWER_CYCLES ?= 2000
# Power of an active memory beyond its Liberty, as the sign-off limits give it
POWER_MEMORY_MW ?= 1.5
POWER_CASES := workload bist
POWER_MODE_workload := func
POWER_MODE_bist := mbist
# Windows of 2,000 cycles, placed from an RTL run of the bench. The workload sends about 60
# configuration descriptors and then 2,000 lookups, one every 4 cycles, so descriptor 600 is
# about 2,200 cycles into a sustained part of about 8,000. The BIST run holds both readies low
# for about 10,500 cycles and the reset sweep for only 263, so 1,000 low cycles lie inside
# March C- on all 24 memories. The simulation checks each window's traffic at its end.
POWER_WINDOW_workload := +activity_after_descriptors=600
POWER_WINDOW_bist := +activity_after_ready_low=1000
POWER_FILES := $(MEMORY_MODEL) $(addprefix $(SLICE_SOURCES)/,tb/qlb_ref_model.sv tb/qlb_tb.sv tests/power/activity_dump.sv)

# The bench's run of a case as design.json lists it
power_plusargs = $(shell $(PYTHON) -c 'import json; runs = [run for run in json.load(open("$(SLICE_SOURCES)/design.json"))["bench"]["plusargs"] if run.split()[0] == "+test=$(1)"]; print(runs[0] if len(runs) == 1 else "")')

# Power script in a session of its own
# $(1) case, $(2) mode, $(3) activity file
power_command = env CORNER=TT BUILD_DIR=$(POWER_SLICE) $(CHECK_SETTINGS) ENGINE_BUILD=$(POWER_ENGINE) POWER_MEMORY_EXTRA_MW=$(POWER_MEMORY_MW) POWER_CASE=$(1) POWER_MODE=$(2) \
  POWER_ACTIVITY=$(3) $(LAYPNR) -threads $(THREADS) -no_splash -exit scripts/power_compare.tcl

# Simulation of a power case
# $(1) case. Passes on exit 0 with every window check passed and no bench error up to the
# window's end, where the run stops. Globbing is off for the memory name in the plusargs.
define power_simulation
set -f; plusargs="$(call power_plusargs,$(1))"; \
  [ -n "$$plusargs" ] || { echo "power: no single +test=$(1) run in design.json"; exit 1; }; \
  start=$$(date +%s); \
  $(POPPY) sim -f $(POWER_DIR)/sim/files.f --top qlb_tb --top activity_dump -nospecify --seed 1 \
    --threads $(THREADS) --build-threads $(THREADS) $$plusargs $(BENCH_PERIOD_PLUSARG) $(POWER_WINDOW_$(1)) +activity_case=$(1) \
    +activity_cycles=$(POWER_CYCLES) +activity_finish +activity_file=$(POWER_DIR)/$(1).vcd \
    > $(POWER_DIR)/$(1)_simulation.log 2>&1; \
  status=$$?; \
  echo "simulation_s $$(($$(date +%s) - start))" > $(POWER_DIR)/$(1)_times.txt; \
  grep -E '^activity: window|^activity_window_' $(POWER_DIR)/$(1)_simulation.log; \
  [ $$status -eq 0 ] && grep -qE '^activity_window_.* PASS$$' $(POWER_DIR)/$(1)_simulation.log \
    && ! grep -qE '^activity_window_.* FAIL$$|^ERROR|BENCH FAIL' $(POWER_DIR)/$(1)_simulation.log \
  || { echo "power: $(1) simulation failed, exit $$status: $(POWER_DIR)/$(1)_simulation.log"; exit 1; }
endef

# Power of a case from its activity
# $(1) case
define power_case
start=$$(date +%s); \
  $(call power_command,$(1),$(POWER_MODE_$(1)),$(POWER_DIR)/$(1).vcd) > $(POWER_DIR)/$(1)_power.log 2>&1; \
  status=$$?; \
  echo "power_s $$(($$(date +%s) - start))" >> $(POWER_DIR)/$(1)_times.txt; \
  grep -E '^power' $(POWER_DIR)/$(1)_power.log; \
  [ $$status -eq 0 ] || { echo "power: $(1) power failed, exit $$status: $(POWER_DIR)/$(1)_power.log"; exit 1; }
endef

.PHONY: power-compare
power-compare: $(POWER_SLICE)/final.v $(POWER_SLICE)/final.spef $(POWER_ENGINE)/final.v $(POWER_ENGINE)/final.spef
	@echo "power: qlb_slice $(POWER_SLICE)/final.v with $(POWER_ENGINE)/final.v"
	@rm -f $(POWER_DIR)/summary.txt
	@$(call own_cell_models,$(POWER_DIR)/sim,$(POWER_ENGINE)/final.v $(POWER_SLICE)/final.v) > $(POWER_DIR)/cell_models.log \
	  || { cat $(POWER_DIR)/cell_models.log; exit 1; }
	@{ echo "-f $(POWER_DIR)/sim/cells.f"; echo "-f $(POWER_DIR)/sim/netlists.f"; \
	   for file in $(POWER_FILES); do echo $$file; done; } > $(POWER_DIR)/sim/files.f
	@$(foreach case,$(POWER_CASES),echo "power: $(case) simulation" && ( $(call power_simulation,$(case)) ) && \
	  echo "power: $(case) power" && ( $(call power_case,$(case)) ) && ) true
	@$(PYTHON) tests/power/power_summary.py \
	  $(foreach case,$(POWER_CASES),--case $(case) $(POWER_DIR)/$(case)_simulation.log $(POWER_DIR)/$(case)_power.log $(POWER_DIR)/$(case)_times.txt) \
	  --record $(POWER_RECORD) --memory-extra-mw $(POWER_MEMORY_MW) $(if $(BENCH_PERIOD),--period-ns $(BENCH_PERIOD)) \
	  -o $(POWER_DIR)/summary.txt

# Failure cases of the power measurement
# The workload's window checked as a BIST window must fail in the RTL. An activity file that is
# missing, one dumped under another bench's scope and one with the RTL's names must stop the
# power script with no figure, and the summary must refuse a log without one.
.PHONY: own-power-cases
own-checks-cases: own-power-cases
own-power-cases: $(BUILD)/slice/files.f $(POWER_SLICE)/final.v $(POWER_SLICE)/final.spef $(POWER_ENGINE)/final.v $(POWER_ENGINE)/final.spef
	@echo "own checks: power cases"
	@$(call own_cell_models,$(CHECKS_DIR)/cases/power_window,) > /dev/null
	@{ echo "-f $(CHECKS_DIR)/cases/power_window/cells.f"; cat $<; \
	   for file in $(POWER_FILES); do echo $$file; done; } > $(CHECKS_DIR)/cases/power_window/files.f
	@$(call expect_exit,$(POPPY) sim -f $(CHECKS_DIR)/cases/power_window/files.f --top qlb_tb --top activity_dump --seed 1 \
	  --threads $(THREADS) --build-threads $(THREADS) +test=workload $(POWER_WINDOW_workload) +activity_case=bist +activity_finish,1,power_window_wrong_case)
	@grep -E '^activity_window_.* FAIL$$' $(CHECKS_DIR)/cases/power_window_wrong_case.log
	@$(call expect_exit,$(call power_command,workload,func,$(OWN_CASES)/power_missing.vcd),2,power_missing)
	@$(call expect_exit,$(call power_command,workload,func,$(OWN_CASES)/power_wrong_scope.vcd),2,power_wrong_scope)
	@$(call expect_exit,$(call power_command,workload,func,$(OWN_CASES)/power_rtl_names.vcd),2,power_rtl_names)
	@! grep -q '^power_case' $(CHECKS_DIR)/cases/power_wrong_scope.log $(CHECKS_DIR)/cases/power_rtl_names.log \
	  || { echo "own checks: a power case printed a figure"; exit 1; }
	@$(call expect_exit,$(PYTHON) tests/power/power_summary.py \
	  $(foreach case,$(POWER_CASES),--case $(case) $(CHECKS_DIR)/cases/power_window_wrong_case.log $(CHECKS_DIR)/cases/power_rtl_names.log /dev/null) \
	  --record $(POWER_RECORD) -o $(CHECKS_DIR)/cases/power_summary.txt,2,power_summary_no_figure)
