# Tool command lines

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

# Installed tools and their versions
define tool_versions
for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) $(or $(POPPY),poppy); do \
  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
  $$tool --version 2>&1 | head -n 1; \
done
endef

# Synthesis
# $(1) level. The script takes its settings from the environment.
define synthesize
env SYNTH_TOP=$(TOP_$(1)) \
    SYNTH_OUT=$(BUILD)/$(1) \
    SYNTH_FILES=$(BUILD)/$(1)/files.f \
    SYNTH_LIBS="$(SYNTH_LIBS_$(1))" \
    SYNTH_LEFS="$(SYNTH_LEFS_$(1))" \
    SYNTH_DONT_USE="$(DONT_USE_$(1))" \
    SYNTH_SDC=$(FLOW_SDC_$(1)) \
    SYNTH_SDC_DIR=$(SIGNOFF_DIR) \
    SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
    SYNTH_PARAMETERS="$(PARAMETERS_$(1))" \
    SYNTH_LEAK_PRICE=$(LEAK_PRICE_$(1)) \
    SYNTH_THREADS=$(THREADS) \
    $(GATESYN) --run-record $(BUILD)/$(1)/synth.run.json tools/synth.tcl \
    > $(BUILD)/$(1)/synth.log 2>&1 \
  || { tail -n 30 $(BUILD)/$(1)/synth.log; exit 1; }
endef

# Synthesis summary lines
# $(1) level
define synthesis_summary
grep -E '\[(FLOW-040|PROOF-001|OUT-012)\]' $(BUILD)/$(1)/synth.log || true
endef

# Layout stage
# $(1) level, $(2) stage, $(3) more settings, $(4) log name. The hook names the stage's
# end checks and runs flow/LEVEL/STAGE.tcl, which finds its settings in the environment.
define layout
env BUILD_DIR=$(BUILD)/$(1) \
    NETLIST=$(BUILD)/$(1)/synth.v \
    SDC=$(FLOW_SDC_$(1)) \
    PLATFORM_DIR=$(PLATFORM) \
    FLOW_STAGE=$(2) \
    FLOW_STAGE_SCRIPT=flow/$(or $(FLOW_$(1)),$(1))/$(2).tcl \
    $(3) \
    $(LAYPNR) -threads $(THREADS) -no_splash -exit \
      --run-record $(BUILD)/$(1)/$(4).run.json tools/hooks/stage.tcl \
    > $(BUILD)/$(1)/$(4).log 2>&1 \
  || { tail -n 30 $(BUILD)/$(1)/$(4).log; exit 1; }
endef

# Equivalence reference
# $(1) level, $(2) output file. Scan outputs are taken off, since the RTL ties them low.
define reference
$(GATESYN) ref --top $(TOP_$(1)) \
  $(foreach lib,$(SYNTH_LIBS_$(1)),--lib $(lib)) \
  $(foreach box,$(BLACKBOXES_$(1)),--blackbox $(box)) \
  $(foreach parameter,$(PARAMETERS_$(1)),-G $(parameter)) \
  --remove-port scan_out --ignore-assertions \
  --findings $(2).found -o $(2) -f $(BUILD)/$(1)/files.f \
  > $(2).log 2>&1 \
  || { tail -n 30 $(2).log; exit 1; }
endef

# Equivalence job
# $(1) level, $(2) job folder (a real path, not through a link). Inputs lie in its folder in/.
define equivalence_job
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(TOP_$(1))'"; \
  echo "verilog_design2_top: '$(TOP_$(1))'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIVALENCE_LIBS_$(1)),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(CLOCKS_$(1)),'$(clock)'))]"; \
  $(if $(word 2,$(CLOCKS_$(1))),echo "control_rule: off";) \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(EQUIVALENCE_WALL_S)"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; \
} > $(2)/job.yaml
endef

# Equivalence check
# $(1) job folder. Only exit 0 passes: 1 is a difference and 2 no answer.
define equivalence
cd $(1) && { $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; } ; \
  tail -n 5 $(1)/run.log; \
  if [ $$status -ne 0 ]; then echo "equivalence: FAIL, exit $$status in $(1)"; exit 1; fi
endef

comma := ,
empty :=
space := $(empty) $(empty)

# Simulation of a bench
# $(1) file list, $(2) top, $(3) seed; the plusargs of the run follow the call.
POPPY ?= poppy
define simulate
$(POPPY) sim -f $(1) --top $(2) --seed $(3) --threads $(or $(THREADS),4) --build-threads $(or $(THREADS),4)
endef

# Timing script in the router's timer
# $(1) script, $(2) settings. The caller sends the output where it wants it.
timing_run = env $(2) $(LAYPNR) -threads $(THREADS) -no_splash -exit $(1)

# Timing script in a session of its own
# $(1) script, $(2) settings, $(3) log
define timing_script
env $(2) $(LAYPNR) -threads $(THREADS) -no_splash -exit $(1) > $(3) 2>&1; \
  status=$$?; grep -E '^flat' $(3); exit $$status
endef
