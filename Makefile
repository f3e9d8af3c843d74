# Fjordic-QLB build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:
.DEFAULT_GOAL := help

BUILD := build
THREADS ?= 4
# Cores for the sign-off runs, apart from the layout's threads: a layout repeats exactly only
# at a fixed thread count, and sign-off's figures do not depend on its cores.
SIGNOFF_JOBS ?= $(THREADS)
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_DIR ?= /opt/signoff
PLATFORM ?= /opt/orfs/flow/platforms/asap7

include tools/tools.mk

# Levels
LEVELS := engine slice
TOP_engine := qlb_engine
TOP_slice := qlb_slice
CLOCKS_engine := clk
CLOCKS_slice := clk tck
FILE_LIST ?= rtl/files.f
FLOW_SDC_engine := constraints/engine/flow.sdc
FLOW_SDC_slice := constraints/slice/flow.sdc
BLACKBOXES_engine :=
BLACKBOXES_slice := qlb_engine
SCAN_BLOCK_slice := qlb_engine
PARAMETERS_engine :=
PARAMETERS_slice ?=

# Kit libraries at SS
LIB_DIR := $(PLATFORM)/lib/NLDM
LEF_DIR := $(PLATFORM)/lef
seq_lib = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
logic_libs = $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz
SRAM_LIB := $(LIB_DIR)/fakeram_256x64.lib
SRAM_LEF := $(LEF_DIR)/fakeram_256x64.lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef

# Synthesis settings
# Flops and the clock gate come from the first library, LVT. The engine may spend SLVT in its
# logic, and the top may fall back to RVT where it has time. The engine reads RVT only for the
# ports' driving cell. The engine's view, once it exists, goes ahead of the SRAM.
ENGINE_VIEW_LIB ?=
SYNTH_LIBS_engine := $(call seq_lib,LVT) $(call logic_libs,LVT) $(call logic_libs,SLVT) $(call logic_libs,RVT)
SYNTH_LIBS_slice := $(call seq_lib,LVT) $(call logic_libs,LVT) $(call logic_libs,RVT) $(ENGINE_VIEW_LIB) $(SRAM_LIB)
SYNTH_LEFS_engine := $(TECH_LEF) $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
SYNTH_LEFS_slice := $(TECH_LEF) $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(SRAM_LEF)
EQUIVALENCE_LIBS_engine := $(foreach vt,LVT RVT SLVT,$(call seq_lib,$(vt)) $(call logic_libs,$(vt)))
EQUIVALENCE_LIBS_slice := $(EQUIVALENCE_LIBS_engine) $(SRAM_LIB)
LEAK_PRICE_engine ?= 0.04
LEAK_PRICE_slice ?= 0.04
DONT_USE := DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* ICG* DLL* DHL* *x1p*_ASAP7* *xp*_ASAP7*
DONT_USE_engine := $(DONT_USE) *_ASAP7_75t_R
DONT_USE_slice := $(DONT_USE)
SLVT_LIMIT := 25

# Layout stages
# Each stage script reads the database of the stage before it from the level's build folder.
STAGES_engine ?= floorplan place cts route eco finish
STAGES_slice ?= floorplan place cts route eco finish
OUTPUT_floorplan := floorplan.odb
OUTPUT_place := placed.odb
OUTPUT_cts := cts.odb
OUTPUT_route := routed.odb
OUTPUT_eco := eco.odb
OUTPUT_finish := final.odb
NETLIST_place := placed.v
NETLIST_finish := final.v
VIEW_CORNERS := SS TT FF
EQUIVALENCE_WALL_S ?= 1800

previous = $(lastword synth $(call before_list,$(2),$(STAGES_$(1))))
before_list = $(if $(filter $(1),$(firstword $(2))),,$(firstword $(2)) $(call before_list,$(1),$(wordlist 2,99,$(2))))
stage_input = $(if $(filter synth,$(call previous,$(1),$(2))),$(BUILD)/$(1)/synth.v,$(BUILD)/$(1)/$(OUTPUT_$(call previous,$(1),$(2))))
last_netlist = $(BUILD)/$(1)/$(or $(lastword $(foreach stage,$(STAGES_$(1)),$(NETLIST_$(stage)))),synth.v)
last_output = $(if $(STAGES_$(1)),$(BUILD)/$(1)/$(OUTPUT_$(lastword $(STAGES_$(1)))),$(BUILD)/$(1)/synth.v)
# The ECO stage reads the route stage's parasitics beside its database.
ALSO_READ_eco := routed.spef

# The slice build that the own checks, flat timing, power and the hand-off read
# By default it is the release 1.0 build. The ECO's targets point these at the ECO's build,
# its layout stages and its patched sources.
SLICE_BUILD ?= $(BUILD)/slice
SLICE_LEVEL ?= slice
SLICE_SOURCES ?= .
SLICE_CHAINS_STAGE ?= place
# The grade's constraints lie in folders named with this suffix.
CONSTRAINTS_SUFFIX ?=
# Each level's constraints folder; a revision of the slice alone keeps the engine's
CONSTRAINTS_SUFFIX_slice = $(CONSTRAINTS_SUFFIX)
ENGINE_CONSTRAINTS_SUFFIX ?= $(CONSTRAINTS_SUFFIX)
CONSTRAINTS_SUFFIX_engine = $(ENGINE_CONSTRAINTS_SUFFIX)
# Settings of the timing scripts that read a slice build
CHECK_SETTINGS = ENGINE_BUILD=$(ENGINE_BUILD) ENGINE_VIEWS=$(ENGINE_BUILD)/views CONSTRAINTS_DIR=constraints/slice$(CONSTRAINTS_SUFFIX)
ENGINE_BUILD ?= $(BUILD)/engine
level_build = $(if $(filter slice,$(1)),$(SLICE_BUILD),$(if $(filter engine,$(1)),$(ENGINE_BUILD),$(BUILD)/$(1)))
level_output = $(call level_build,$(1))/final.odb
checked_netlist = $(call level_build,$(1))/final.v

# Sources of a layout stage
# The stamp follows the stage script, the hooks and the flow constraints into every script
# that they source, with the paths that a setting chooses taken from the stage's environment.
layout_sources = $(addprefix --sources ,flow/$(or $(FLOW_$(1)),$(1))/$(2).tcl $(sort $(wildcard tools/hooks/*.tcl)) $(FLOW_SDC_$(1))) \
                 $(wildcard constraints/$(1)/*.sdc) $(NEEDS_$(2)_$(1))

# Environment of a layout stage, as the layout macro sets it
# $(1) level, $(2) stage, $(3) more settings
stage_environment = BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth.v SDC=$(FLOW_SDC_$(1)) PLATFORM_DIR=$(PLATFORM) \
  FLOW_STAGE=$(2) FLOW_STAGE_SCRIPT=flow/$(or $(FLOW_$(1)),$(1))/$(2).tcl $(3)

# Engine files that a slice's stages read
# $(1) engine level, $(2) stage. Every stage reads the engine's views and netlist (whose cells
# the grade's SLVT report counts), placement its chains and the finish its layout, which goes
# into the slice's GDS.
engine_needs = $(BUILD)/$(1)/views.stamp $(BUILD)/$(1)/final.v $(if $(filter place,$(2)),$(BUILD)/$(1)/scan_chains.txt) \
  $(if $(filter finish,$(2)),$(BUILD)/$(1)/final.gds)
$(foreach stage,$(STAGES_slice),$(eval NEEDS_$(stage)_slice := $(call engine_needs,engine,$(stage))))

# Stamp of a layout step
# $(1) stamp, $(2) environment of the step, $(3) command text, $(4) inputs. Each stamp is listed
# with its arguments, so that the stamp cases can run it on a copy of the tree.
define stamp_rule
LAYOUT_STAMPS += $(1)
STAMP_ENVIRONMENT_$(1) := $(2)
STAMP_ARGUMENTS_$(1) := --command '$(strip $(3) $(2))' $(4)
$(1): FORCE
	@env $$(STAMP_ENVIRONMENT_$(1)) $(PYTHON) scripts/stamp.py $$@ $$(STAMP_ARGUMENTS_$(1))
endef

# Settings of a level's stages
# The slice takes the engine's views and layout from the same build folder.
STAGE_SETTINGS_slice = ENGINE_VIEWS=$(BUILD)/engine/views ENGINE_GDS=$(BUILD)/engine/final.gds

.PHONY: help FORCE
FORCE:

help:
	@echo "Targets: tools model bench synth-engine synth-slice stamp-cases"
	@echo "         floorplan-LEVEL place-LEVEL cts-LEVEL route-LEVEL eco-LEVEL finish-LEVEL abstract-engine"
	@echo "         layout early check-floorplan equivalence cells own-checks flat-timing ci signoff release handoff handoff-pins handoff-cases pictures"
	@echo "         mutant-proofs mutant-proofs-open"
	@echo "         signoff-CONFIGURATION [ONLY=CHECKS] prerequisites-CONFIGURATION prerequisites prerequisites-case"

# Tool versions
.PHONY: tools
tools:
	@$(tool_versions)

# Model check
.PHONY: model
model:
	bash model/run_models.sh

# Testbench on RTL
.PHONY: bench bench-engine bench-slice
bench: bench-engine bench-slice

# Mutants join a level's checks once its bench passes.
BENCH_CHECKS_engine := lock,design,bench,coverage,mutants
BENCH_CHECKS_slice := lock,design,bench,coverage,mutants

$(addprefix bench-,$(LEVELS)): bench-%:
	@echo "bench: $(TOP_$*)"
	$(SIGNOFF) run -j $(THREADS) signoff/$(TOP_$*).toml --only $(BENCH_CHECKS_$*) --out $(BUILD)/$*/bench

# Synthesis
.PHONY: synth synth-engine synth-slice
synth: synth-engine synth-slice

$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/synth.v
	@$(PYTHON) scripts/cell_mix.py $<

$(BUILD)/%/files.f: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/rtl_closure.py $(FILE_LIST) $(TOP_$*) -o $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(BUILD)/%/synth.stamp: $(BUILD)/%/files.f FORCE
	@$(PYTHON) scripts/stamp.py $@ --list $< --command '$(call synthesize,$*)' \
	  tools/synth.tcl $(FLOW_SDC_$*) $(wildcard constraints/$*/*.sdc) $(SIGNOFF_DIR)/sdc.tcl $(ENGINE_VIEW_LIB)

$(BUILD)/slice/synth.stamp: $(ENGINE_VIEW_LIB)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	@echo "synthesis: $(TOP_$*)"
	@rm -rf $(@D)/stages
	@$(call synthesize,$*)
	@$(call synthesis_summary,$*)

# Layout
define layout_stage
$(BUILD)/$(1)/$(2).stamp: $(call stage_input,$(1),$(2)) $(addprefix $(BUILD)/$(1)/,$(ALSO_READ_$(2))) $(NEEDS_$(2)_$(1))
$(call stamp_rule,$(BUILD)/$(1)/$(2).stamp,$(call stage_environment,$(1),$(2),$(STAGE_SETTINGS_$(1))),threads $(THREADS),\
  $(call stage_input,$(1),$(2)) $(addprefix $(BUILD)/$(1)/,$(ALSO_READ_$(2))) $(call layout_sources,$(1),$(2)))

$(BUILD)/$(1)/$(OUTPUT_$(2)): $(BUILD)/$(1)/$(2).stamp
	@echo "layout: $(TOP_$(1)) $(2)"
	@$$(call layout,$(1),$(2),$(STAGE_SETTINGS_$(1)),$(2))

.PHONY: $(2)-$(1)
$(2)-$(1): $(BUILD)/$(1)/$(OUTPUT_$(2))
endef

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES_$(level)),$(eval $(call layout_stage,$(level),$(stage)))))
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/routed.spef: $(BUILD)/$(level)/routed.odb ;))

$(BUILD)/engine/scan_chains.txt: $(BUILD)/engine/placed.odb ;
$(BUILD)/engine/final.gds $(BUILD)/engine/final.spef $(BUILD)/engine/final.v: $(BUILD)/engine/final.odb ;
$(BUILD)/engine/views/%: $(BUILD)/engine/views.stamp ;

# Views of the hardened engine
# One session a corner, since a view written with several corners loaded takes the slow
# corner's clock-to-output.
.PHONY: abstract-engine
abstract-engine: $(BUILD)/engine/views.stamp

# The stamp takes the parasitics beside the database, which the views read too.
define views_stamp
$(BUILD)/$(1)/abstract.stamp: $(call last_output,$(1)) $(BUILD)/$(1)/final.spef
$(call stamp_rule,$(BUILD)/$(1)/abstract.stamp,$(call stage_environment,$(1),abstract,$(STAGE_SETTINGS_$(1)) ABSTRACT_SOURCE=$(call last_output,$(1))),\
  corners $(VIEW_CORNERS),$(call last_output,$(1)) $(BUILD)/$(1)/final.spef $(call layout_sources,$(1),abstract))
endef

$(eval $(call views_stamp,engine))

$(BUILD)/engine/views.stamp: $(BUILD)/engine/abstract.stamp
	@$(foreach corner,$(VIEW_CORNERS),echo "layout: qlb_engine views $(corner)" && \
	  $(call layout,engine,abstract,CORNER=$(corner) ABSTRACT_SOURCE=$(call last_output,engine),abstract_$(corner)) && ) true
	@$(PYTHON) scripts/stamp.py $@ $(BUILD)/engine/views && touch $@

# Early sign-off on the placed design
EARLY_engine ?= $(BUILD)/engine/placed.def
EARLY_slice ?= $(BUILD)/slice/placed.def

.PHONY: early early-engine early-slice
early: early-engine early-slice

$(addprefix early-,$(LEVELS)): early-%: $(BUILD)/%/placed.odb
	@echo "early sign-off: $(TOP_$*)"
	$(SIGNOFF) run -j $(THREADS) signoff/$(TOP_$*).toml --early $(EARLY_$*) --out $(BUILD)/$*/early

# Floorplan and scan targets
CHECK_FLOORPLAN ?= scripts/check_floorplan.py

.PHONY: check-floorplan check-floorplan-engine check-floorplan-slice
check-floorplan: check-floorplan-engine check-floorplan-slice

$(addprefix check-floorplan-,$(LEVELS)): check-floorplan-%: $(BUILD)/%/placed.odb
	@echo "floorplan check: $(TOP_$*)"
	$(PYTHON) $(CHECK_FLOORPLAN) --level $* --build $(BUILD)/$*

# Equivalence of the last netlist with the RTL
# The checker refuses paths through links, so the job runs in the real build folder.
.PHONY: equivalence equivalence-engine equivalence-slice
equivalence: equivalence-engine equivalence-slice

define equivalence_rules
$(BUILD)/$(1)/equivalence.stamp: $(BUILD)/$(1)/files.f $(call last_output,$(1)) FORCE
	@$(PYTHON) scripts/stamp.py $$@ --list $(BUILD)/$(1)/files.f \
	  --command 'equivalence $(CLOCKS_$(1)) $(EQUIVALENCE_WALL_S)' $(call last_netlist,$(1))

$(BUILD)/$(1)/equivalence/pass: $(BUILD)/$(1)/equivalence.stamp
	@echo "equivalence: $(TOP_$(1)) against $(call last_netlist,$(1))"
	@rm -rf $(BUILD)/$(1)/equivalence
	@mkdir -p $(BUILD)/$(1)/equivalence/in
	@$$(call reference,$(1),$(BUILD)/$(1)/equivalence/in/ref.v)
	@$(PYTHON) scripts/remove_ports.py $(call last_netlist,$(1)) $(BUILD)/$(1)/equivalence/in/net.v --top $(TOP_$(1)) --port scan_out $(if $(SCAN_BLOCK_$(1)),--block $(SCAN_BLOCK_$(1)))
	@cp -rL $(BUILD)/$(1)/stages $(BUILD)/$(1)/equivalence/in/stages
	@$$(call equivalence_job,$(1),$(BUILD)/$(1)/equivalence)
	@$$(call equivalence,$$(realpath $(BUILD))/$(1)/equivalence)
	@touch $$@

equivalence-$(1): $(BUILD)/$(1)/equivalence/pass
endef

$(foreach level,$(LEVELS),$(eval $(call equivalence_rules,$(level))))

# Cell counts and SLVT share of the whole slice
.PHONY: cells
cells: $(call last_output,slice) $(call last_output,engine)
	$(PYTHON) scripts/cell_mix.py $(call last_netlist,slice) --block $(call last_netlist,engine)
	$(PYTHON) scripts/check_slvt_share.py $(call last_netlist,slice) $(call last_netlist,engine) --limit $(SLVT_LIMIT)

# Flow slack at the last stage
# A negative figure passes only while signoff/pending lists it.
.PHONY: flow-slack flow-slack-engine flow-slack-slice
flow-slack: flow-slack-engine flow-slack-slice

$(addprefix flow-slack-,$(LEVELS)): flow-slack-%: $(call last_output,engine) $(call last_output,slice)
	@echo "flow slack: $(TOP_$*)"
	$(PYTHON) scripts/check_flow_slack.py $(BUILD)/$*/reports/$(if $(filter finish,$(lastword $(STAGES_$*))),final,$(lastword $(STAGES_$*))).summary --design $(TOP_$*)

# Own checks of the targets that sign-off does not measure
include tools/own_checks.mk

HOLD_LIMIT := 7
SCAN_BALANCE := 2
SCAN_CHAINS_engine := 4
SCAN_CHAINS_slice := 24
SCAN_OPTIONS_engine :=
SCAN_OPTIONS_slice = --exclude u_reset_sync --block-chains $(ENGINE_BUILD)/scan_chains.txt
HOLD_OPTIONS_engine :=
HOLD_OPTIONS_slice = --block $(ENGINE_BUILD)/final.v
# Before clock tree synthesis of a level, hold-buffers fails by design. Set
# HOLD_UNREPAIRED=--allow-unrepaired to print its figure without failing.
HOLD_UNREPAIRED ?=

.PHONY: own-checks slvt-share hold-buffers scan-chains own-checks-cases
own-checks: slvt-share hold-buffers scan-chains reset-x scan-shift select-paths
hold-buffers: $(addprefix hold-buffers-,$(LEVELS))
scan-chains: $(addprefix scan-chains-,$(LEVELS))

slvt-share: $(call level_output,slice) $(call level_output,engine)
	@echo "SLVT share: qlb_slice with its engines"
	$(PYTHON) scripts/check_slvt_share.py $(call checked_netlist,slice) $(ENGINE_BUILD)/final.v --limit $(SLVT_LIMIT)

define own_check_rules
.PHONY: hold-buffers-$(1) scan-chains-$(1)
hold-buffers-$(1): $(sort $(call level_output,$(1)) $(if $(filter slice,$(1)),$(call level_output,engine)))
	@echo "hold buffers: $(TOP_$(1))"
	$(PYTHON) scripts/check_hold_buffers.py $(call checked_netlist,$(1)) $(HOLD_OPTIONS_$(1)) --limit $(HOLD_LIMIT) $(HOLD_UNREPAIRED)

scan-chains-$(1): $(sort $(call level_output,$(1)) $(if $(filter slice,$(1)),$(call level_output,engine)))
	@echo "scan chains: $(TOP_$(1))"
	$(PYTHON) scripts/check_scan_chains.py $(call checked_netlist,$(1)) $(call level_build,$(1))/scan_chains.txt \
	  --chains-expected $(SCAN_CHAINS_$(1)) --max-spread $(SCAN_BALANCE) $(SCAN_OPTIONS_$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call own_check_rules,$(level))))

# Failure cases of the own checks
# Each case must end with the exit named: 1 for a missed limit, 2 for a check that cannot run.
expect_exit = $(1) > $(CHECKS_DIR)/cases/$(3).log 2>&1; status=$$?; tail -n 1 $(CHECKS_DIR)/cases/$(3).log; \
  if [ $$status -ne $(2) ]; then echo "$(3): exit $$status, $(2) expected"; exit 1; fi

own-checks-cases: own-simulation-cases
	@echo "own checks: script cases"
	@mkdir -p $(CHECKS_DIR)/cases
	@$(call expect_exit,$(PYTHON) scripts/check_slvt_share.py $(OWN_CASES)/slvt_top.v $(OWN_CASES)/slvt_engine.v --limit $(SLVT_LIMIT),1,slvt_heavy)
	@$(call expect_exit,$(PYTHON) scripts/check_hold_buffers.py $(OWN_CASES)/hold_heavy.v --limit $(HOLD_LIMIT),1,hold_heavy)
	@$(call expect_exit,$(PYTHON) scripts/check_hold_buffers.py $(OWN_CASES)/scan_small.v --limit $(HOLD_LIMIT),1,hold_unrepaired)
	@$(call expect_exit,$(PYTHON) scripts/check_scan_chains.py $(OWN_CASES)/scan_small.v $(OWN_CASES)/scan_small.txt --chains-expected 2,0,scan_small)
	@$(call expect_exit,$(PYTHON) scripts/check_scan_chains.py $(OWN_CASES)/scan_small.v $(OWN_CASES)/scan_small_unbalanced.txt --chains-expected 2,1,scan_unbalanced)
	@$(call expect_exit,$(PYTHON) scripts/check_scan_chains.py $(OWN_CASES)/scan_small.v $(OWN_CASES)/scan_small_no_lockup.txt --chains-expected 2,1,scan_no_lockup)
	@$(call expect_exit,$(PYTHON) scripts/check_scan_chains.py $(OWN_CASES)/scan_small.v $(OWN_CASES)/scan_small_no_parity.txt --chains-expected 2,2,scan_no_parity)
	@$(call expect_exit,$(PYTHON) scripts/check_flow_slack.py tests/cases/flow_slack/negative_setup.summary --design qlb_engine --pending /dev/null,1,flow_slack_negative)
	@$(call expect_exit,$(PYTHON) scripts/check_flow_slack.py tests/cases/flow_slack/garbled.summary --design qlb_engine --pending /dev/null,2,flow_slack_garbled)
	@$(call expect_exit,$(call timing_run,scripts/select_paths.tcl,CORNER=SS SELECT_MODE=func BUILD_DIR=$(BUILD)/slice PLATFORM_DIR=$(PLATFORM)),1,select_paths_case_analysis)
	@$(call expect_exit,$(PYTHON) scripts/drc_windows.py $(OWN_CASES) --def $(BUILD)/slice/final.def -o $(CHECKS_DIR)/cases/drc_windows.txt,2,drc_windows_no_layouts)
	@$(call expect_exit,$(call eco_patch_case,changed),0,eco_patch_changed)
	@$(call expect_exit,$(call eco_patch_case,new_port),1,eco_patch_new_port)
	@$(call expect_exit,$(call eco_patch_case,missing),2,eco_patch_missing_register)

# ECO patch of a small netlist: a changed cone and a new register patch cleanly, a cone that
# needs a port that the layout lacks fails the patched netlist's check, and a released register
# missing from the new netlist stops the script.
ECO_CASES := tests/cases/eco_patch
ECO_CASE_LIBS := $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $(call seq_lib,LVT)
eco_patch_case = $(PYTHON) scripts/eco_patch.py --old $(ECO_CASES)/released.v --new $(ECO_CASES)/$(1).v \
  $(foreach lib,$(ECO_CASE_LIBS),--liberty $(lib)) --tcl $(CHECKS_DIR)/cases/eco_$(1).tcl --report $(CHECKS_DIR)/cases/eco_$(1).json

# Proofs that surviving mutants change no output
# Each proof pairs the original unit with the mutated copy and must pass; its twin with a real
# fault added must fail. A proof that stops closing moves to MUTANT_PROOFS_OPEN, which runs on
# its own target outside CI and stays a listed miss (doc/verification.rst, "Surviving mutants").
MUTANT_PROOFS := m27_tap_bypass m29_decision_count m90_sram_read_q m99_sram_rdata m101_sram_rdata m102_intake_key_load m4_engine_clock_gate m29_engine_key_mux
MUTANT_PROOFS_OPEN :=

.PHONY: mutant-proofs mutant-proofs-open
mutant-proofs:
	@failed=""; for proof in $(MUTANT_PROOFS); do \
	  bash tests/mutants/run_proof.sh $$proof $(BUILD)/mutant_proofs || failed="$$failed $$proof"; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant proofs: failed:$$failed"; exit 1; fi; \
	echo "mutant proofs: $(words $(MUTANT_PROOFS)) of $(words $(MUTANT_PROOFS)) as expected"

mutant-proofs-open:
	@failed=""; for proof in $(MUTANT_PROOFS_OPEN); do \
	  bash tests/mutants/run_proof.sh $$proof $(BUILD)/mutant_proofs || failed="$$failed $$proof"; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant proofs: failed:$$failed"; exit 1; fi

# Flat timing of the slice with its engines
# Setup at SS and hold at FF, each corner in a session of its own, against each level's own figure.
FLAT_CORNERS := SS FF

.PHONY: flat-timing
flat-timing: $(call level_output,slice) $(call level_output,engine)
	@mkdir -p $(SLICE_BUILD)/flat
	@$(foreach corner,$(FLAT_CORNERS),echo "flat timing: qlb_slice $(corner)" && \
	  ( $(call timing_script,scripts/flat_timing.tcl,CORNER=$(corner) BUILD_DIR=$(SLICE_BUILD) $(CHECK_SETTINGS) PLATFORM_DIR=$(PLATFORM),$(SLICE_BUILD)/flat/$(corner).log) ) && ) true

# BIST select paths
# Each wrapper's select register changes at every BIST start and end. Its own paths to the
# macro pins are timed in the TAP mode, through which a run starts and ends, at SS and FF.
SELECT_CORNERS := SS FF

.PHONY: select-paths
select-paths: $(SLICE_BUILD)/final.odb
	@mkdir -p $(SLICE_BUILD)/select
	@$(foreach corner,$(SELECT_CORNERS),echo "select paths: qlb_slice tap $(corner)" && \
	  { $(call timing_run,scripts/select_paths.tcl,CORNER=$(corner) BUILD_DIR=$(SLICE_BUILD) $(CHECK_SETTINGS) PLATFORM_DIR=$(PLATFORM)) \
	    > $(SLICE_BUILD)/select/$(corner).log 2>&1; status=$$?; grep -E '^select paths: (worst|tap)' $(SLICE_BUILD)/select/$(corner).log; \
	    [ $$status -eq 0 ]; } && ) true

# DRC windows drawn by sign-off runs of the slice
# The report counts the windows but does not name them; the script places each window layout
# that a run leaves behind. DRC_RUNS lists the runs' output folders.
DRC_RUNS ?= $(BUILD)/slice/signoff_record

.PHONY: drc-windows
drc-windows: $(call last_output,slice)
	@$(PYTHON) scripts/drc_windows.py $(DRC_RUNS) --def $(BUILD)/slice/final.def -o $(BUILD)/slice/drc_windows.txt

# Layout pictures
.PHONY: pictures
PICTURES ?= $(BUILD)/pictures
pictures: $(call level_output,engine) $(SLICE_BUILD)/final.odb
	@mkdir -p $(PICTURES)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ENGINE_BUILD)/final.def PICTURE_PNG=$(PICTURES)/qlb_engine.png \
	  openroad -no_splash -exit scripts/layout_picture.tcl > $(PICTURES)/qlb_engine.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SLICE_BUILD)/final.def PICTURE_PNG=$(PICTURES)/qlb_slice.png \
	  PICTURE_LEFS=$(ENGINE_BUILD)/views/qlb_engine.lef \
	  openroad -no_splash -exit scripts/layout_picture.tcl > $(PICTURES)/qlb_slice.log 2>&1

# Hand-off views for chip integration
# Every file comes from the signed-off build of both levels. The slice's Liberty views are
# written one corner a session, as for the engine, and every timing report reads one mode and
# one corner. The IR reports use the sign-off record's figures beside the project's own
# estimate. Set HANDOFF_RECORD=none to leave the record out, and the reports say so.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_CORNERS := SS TT FF
HANDOFF_TIMING_CORNERS := SS FF
HANDOFF_MODES_slice := func shift capture mbist tap
HANDOFF_MODES_engine := func shift
HANDOFF_RECORD ?= $(SLICE_BUILD)/signoff_record
HANDOFF_INPUTS = $(foreach level,$(LEVELS),$(addprefix $(call level_build,$(level))/,final.odb final.def final.v final.spef final.gds scan_chains.txt)) \
  $(ENGINE_BUILD)/views/qlb_engine.lef $(foreach corner,$(HANDOFF_CORNERS),$(ENGINE_BUILD)/views/qlb_engine_$(corner).lib) \
  $(SLICE_BUILD)/power_sources.toml

# The target packs the build as it stands and rebuilds nothing, so it checks its inputs itself.
.PHONY: handoff handoff-inputs handoff-views handoff-files handoff-timing handoff-power handoff-manifest
handoff: handoff-inputs
	@rm -rf $(HANDOFF) $(HANDOFF_WORK)
	@$(MAKE) --no-print-directory handoff-views handoff-files
	@$(MAKE) --no-print-directory handoff-timing handoff-power
	@$(MAKE) --no-print-directory handoff-manifest

handoff-inputs:
	@for file in $(HANDOFF_INPUTS); do \
	  [ -s $$file ] || { echo "handoff: cannot run: $$file is missing"; exit 1; }; \
	done
	@[ "$(HANDOFF_RECORD)" = none ] || [ -d $(HANDOFF_RECORD) ] \
	  || { echo "handoff: cannot run: no sign-off record at $(HANDOFF_RECORD); name one, or set HANDOFF_RECORD=none"; exit 1; }

# Slice views, one corner a session
# The views stage obstructs the whole of M7, so the abstract is opened over the bands that the
# floorplan keeps for the chip's buses, once the final layout shows no M7 shape in them.
handoff-views: handoff-inputs
	@mkdir -p $(HANDOFF)/slice
	@$(foreach corner,$(HANDOFF_CORNERS),echo "handoff: qlb_slice views $(corner)" && \
	  $(call layout,$(SLICE_LEVEL),abstract,CORNER=$(corner) ABSTRACT_SOURCE=$(SLICE_BUILD)/final.odb $(or $(STAGE_SETTINGS_$(SLICE_LEVEL)),$(STAGE_SETTINGS_slice)),abstract_$(corner)) && \
	  cp $(SLICE_BUILD)/views/qlb_slice_$(corner).lib $(HANDOFF)/slice/ && ) true
	@$(PYTHON) scripts/handoff_lef.py --lef $(SLICE_BUILD)/views/qlb_slice.lef --def $(SLICE_BUILD)/final.def \
	  --tech $(TECH_LEF) -o $(HANDOFF)/slice/qlb_slice.lef

# Layouts, netlists, parasitics, constraints and test access
# The constraints source the sign-off SDC procedures by an absolute path, so a copy of them
# goes beside each level's files and the copies source it from there.
handoff-files: handoff-inputs
	@echo "handoff: layouts, netlists, parasitics and constraints"
	@mkdir -p $(HANDOFF)/slice/constraints $(HANDOFF)/engine/constraints $(HANDOFF)/scan
	@cp $(SLICE_BUILD)/final.gds $(HANDOFF)/slice/qlb_slice.gds
	@cp $(SLICE_BUILD)/final.v $(HANDOFF)/slice/qlb_slice.v
	@cp $(SLICE_BUILD)/final.spef $(HANDOFF)/slice/qlb_slice.spef
	@cp $(ENGINE_BUILD)/final.gds $(HANDOFF)/engine/qlb_engine.gds
	@cp $(ENGINE_BUILD)/final.v $(HANDOFF)/engine/qlb_engine.v
	@cp $(ENGINE_BUILD)/final.spef $(HANDOFF)/engine/qlb_engine.spef
	@cp $(ENGINE_BUILD)/views/qlb_engine.lef $(foreach corner,$(HANDOFF_CORNERS),$(ENGINE_BUILD)/views/qlb_engine_$(corner).lib) $(HANDOFF)/engine/
	@$(foreach level,$(LEVELS),cp $(SIGNOFF_DIR)/sdc.tcl $(HANDOFF)/$(level)/constraints/ && \
	  for file in constraints/$(level)$(CONSTRAINTS_SUFFIX_$(level))/*.sdc; do \
	    sed 's|^source $(SIGNOFF_DIR)/sdc.tcl$$|source [file join [file dirname [info script]] sdc.tcl]|' $$file \
	      > $(HANDOFF)/$(level)/constraints/$$(basename $$file); \
	  done && \
	  ! grep -l '$(SIGNOFF_DIR)' $(HANDOFF)/$(level)/constraints/*.sdc && ) true
	@cp $(SLICE_BUILD)/scan_chains.txt $(HANDOFF)/scan/qlb_slice_chains.txt
	@cp $(ENGINE_BUILD)/scan_chains.txt $(HANDOFF)/scan/qlb_engine_chains.txt
	@cp doc/tap.rst $(HANDOFF)/scan/tap.rst

# Timing of every mode, one mode and one corner a session
handoff-timing: handoff-inputs
	@mkdir -p $(HANDOFF)/timing $(HANDOFF_WORK)
	@rm -f $(HANDOFF)/timing/summary.txt
	@$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES_$(level)),$(foreach corner,$(HANDOFF_TIMING_CORNERS), \
	  echo "handoff: timing qlb_$(level) $(mode) $(corner)" && \
	  ( $(call timing_script,scripts/handoff_timing.tcl,HANDOFF_LEVEL=$(level) HANDOFF_MODE=$(mode) CORNER=$(corner) \
	      HANDOFF_DIR=$(HANDOFF) PLATFORM_DIR=$(PLATFORM),$(HANDOFF_WORK)/timing_$(level)_$(mode)_$(corner).log) ) && \
	  grep -h '^timing_summary' $(HANDOFF_WORK)/timing_$(level)_$(mode)_$(corner).log >> $(HANDOFF)/timing/summary.txt && ))) true
	@cat $(HANDOFF)/timing/summary.txt

# Power of the workload and the BIST run, and the drop of each rail at the workload's power
# The cases run as in the power comparison, in a folder of their own. The drop is the project's
# estimate on the final layout, from the workload's power of every instance with each memory's
# allowance added, and the sign-off record's drop is quoted beside it. OpenROAD solves it from
# the final DEF: on the same grid and load, the layout tool's own solver read 4 to 12% more
# drop than OpenROAD's, which sign-off runs (runs/handoff.rst).
HANDOFF_IR_LEFS := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SRAM_LEF) \
  $(ENGINE_BUILD)/views/qlb_engine.lef
handoff-power: POWER_DIR := $(HANDOFF_WORK)/power
handoff-power: handoff-inputs
	@mkdir -p $(HANDOFF)/power $(POWER_DIR)/sim $(HANDOFF_WORK)/ir
	@$(call own_cell_models,$(POWER_DIR)/sim,$(ENGINE_BUILD)/final.v $(SLICE_BUILD)/final.v) > $(POWER_DIR)/cell_models.log \
	  || { cat $(POWER_DIR)/cell_models.log; exit 1; }
	@{ echo "-f $(POWER_DIR)/sim/cells.f"; echo "-f $(POWER_DIR)/sim/netlists.f"; \
	   for file in $(POWER_FILES); do echo $$file; done; } > $(POWER_DIR)/sim/files.f
	@$(foreach case,$(POWER_CASES),echo "handoff: power $(case)" && ( $(call power_simulation,$(case)) ) && \
	  ( $(call power_case,$(case)) ) && ) true
	@echo "handoff: instance power of the workload"
	@( $(call timing_script,scripts/handoff_instance_power.tcl,BUILD_DIR=$(SLICE_BUILD) $(CHECK_SETTINGS) \
	    POWER_ACTIVITY=$(POWER_DIR)/workload.vcd HANDOFF_INSTANCES=$(HANDOFF_WORK)/ir/instances.tsv PLATFORM_DIR=$(PLATFORM),$(HANDOFF_WORK)/ir/instances.log) )
	@echo "handoff: drop of each rail"
	@IR_DATABASE=$(SLICE_BUILD)/final.def IR_LEFS="$(HANDOFF_IR_LEFS)" IR_POWER=$(HANDOFF_WORK)/ir/instances.tsv IR_MEMORY_MW=$(POWER_MEMORY_MW) \
	  IR_SOURCES=$(SLICE_BUILD)/power_sources.toml IR_OUT=$(HANDOFF_WORK)/ir PLATFORM_DIR=$(PLATFORM) \
	  openroad -threads $(THREADS) -no_splash -exit scripts/ir_estimate.tcl > $(HANDOFF_WORK)/ir/estimate.log 2>&1 \
	  || { cat $(HANDOFF_WORK)/ir/estimate.log; exit 1; }
	@grep '^ir_estimate' $(HANDOFF_WORK)/ir/estimate.log
	@$(PYTHON) scripts/handoff_power.py --power $(POWER_DIR) --estimate $(HANDOFF_WORK)/ir --record $(HANDOFF_RECORD) \
	  --memory-mw $(POWER_MEMORY_MW) --out $(HANDOFF)/power

# Manifest of every file, with the commit and the run that made it
handoff-manifest:
	@$(PYTHON) scripts/handoff_manifest.py $(HANDOFF) --build $(BUILD) --work $(HANDOFF_WORK) --record $(HANDOFF_RECORD) \
	  --slice $(SLICE_BUILD) --slice-chains-stage $(SLICE_CHAINS_STAGE)

# Failure cases of the hand-off scripts
# Each case must end with the exit named: 1 for a fault found, 2 for a report that cannot be made.
HANDOFF_CASES := $(HANDOFF_WORK)/cases
handoff_timing_case = $(call timing_script,scripts/handoff_timing.tcl,$(1) CORNER=SS PLATFORM_DIR=$(PLATFORM),$(HANDOFF_CASES)/$(2).log)
handoff_cannot_run = grep -h 'cannot run' $(HANDOFF_CASES)/$(1).log

.PHONY: handoff-cases
handoff-cases:
	@echo "handoff: failure cases"
	@rm -rf $(HANDOFF_CASES) && mkdir -p $(CHECKS_DIR)/cases $(HANDOFF_CASES)/unclocked/engine/constraints $(HANDOFF_CASES)/stray
	@$(call expect_exit,( $(call handoff_timing_case,HANDOFF_LEVEL=slice HANDOFF_MODE=func HANDOFF_DIR=$(HANDOFF) \
	  HANDOFF_SPEF=$(HANDOFF_CASES)/missing.spef,timing_missing_spef) ),2,handoff_timing_missing_spef)
	@$(call handoff_cannot_run,timing_missing_spef)
	@$(call expect_exit,( $(call handoff_timing_case,HANDOFF_LEVEL=slice HANDOFF_MODE=func HANDOFF_DIR=$(HANDOFF) \
	  HANDOFF_SPEF=$(HANDOFF)/engine/qlb_engine.spef,timing_wrong_spef) ),2,handoff_timing_wrong_spef)
	@$(call handoff_cannot_run,timing_wrong_spef)
	@echo "# no clock" > $(HANDOFF_CASES)/unclocked/engine/constraints/func.sdc
	@$(call expect_exit,( $(call handoff_timing_case,HANDOFF_LEVEL=engine HANDOFF_MODE=func HANDOFF_DIR=$(HANDOFF_CASES)/unclocked \
	  HANDOFF_NETLIST=$(HANDOFF)/engine/qlb_engine.v HANDOFF_SPEF=$(HANDOFF)/engine/qlb_engine.spef,timing_unclocked) ),2,handoff_timing_unclocked)
	@$(call handoff_cannot_run,timing_unclocked)
	@sed 's/( 8404 0 ) ( 16596 240840 )/( 8404 0 ) ( 33404 240840 )/' $(SLICE_BUILD)/final.def > $(HANDOFF_CASES)/wide_band.def
	@$(call expect_exit,$(PYTHON) scripts/handoff_lef.py --lef $(SLICE_BUILD)/views/qlb_slice.lef --def $(HANDOFF_CASES)/wide_band.def \
	  --tech $(TECH_LEF) -o $(HANDOFF_CASES)/wide_band.lef,1,handoff_lef_wire_in_band)
	@rm -f $(HANDOFF_CASES)/wide_band.def
	@$(call expect_exit,$(PYTHON) scripts/handoff_lef.py --lef $(HANDOFF)/slice/qlb_slice.lef --def $(SLICE_BUILD)/final.def \
	  --tech $(TECH_LEF) -o $(HANDOFF_CASES)/opened_twice.lef,2,handoff_lef_opened_twice)
	@$(call expect_exit,$(PYTHON) scripts/handoff_pin_table.py --lef $(SLICE_BUILD)/views/qlb_slice.lef \
	  --sources $(SLICE_BUILD)/power_sources.toml --run case -o $(HANDOFF_CASES)/pins.rst,2,handoff_pins_no_band)
	@$(call expect_exit,( $(call timing_script,scripts/handoff_instance_power.tcl,BUILD_DIR=$(SLICE_BUILD) $(CHECK_SETTINGS) \
	  POWER_ACTIVITY=$(HANDOFF_CASES)/missing.vcd HANDOFF_INSTANCES=$(HANDOFF_CASES)/instances.tsv PLATFORM_DIR=$(PLATFORM),$(HANDOFF_CASES)/instances_missing.log) ),2,handoff_instances_missing_activity)
	@$(call handoff_cannot_run,instances_missing)
	@$(call expect_exit,$(PYTHON) scripts/handoff_power.py --power $(HANDOFF_CASES)/stray --estimate $(HANDOFF_WORK)/ir \
	  --record none --out $(HANDOFF_CASES)/power,2,handoff_power_no_case)
	@$(call expect_exit,$(PYTHON) scripts/handoff_power.py --power $(HANDOFF_WORK)/power --estimate $(HANDOFF_WORK)/ir \
	  --record $(HANDOFF_CASES)/no_record --out $(HANDOFF_CASES)/power,2,handoff_power_no_record)
	@echo stray > $(HANDOFF_CASES)/stray/notes.txt
	@$(call expect_exit,$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_CASES)/stray --build $(BUILD) --work $(HANDOFF_WORK) \
	  --record none,2,handoff_manifest_stray)
	@echo "handoff: failure cases as expected"

# Pin, band and bump tables of the integration notes, from the hand-off abstract
# HANDOFF_PINS_RUN names the run of the layout, as runs/README.rst lists it.
HANDOFF_PINS_RUN ?=
.PHONY: handoff-pins
handoff-pins:
	$(PYTHON) scripts/handoff_pin_table.py --lef $(HANDOFF)/slice/qlb_slice.lef --sources $(SLICE_BUILD)/power_sources.toml \
	  --run "$(HANDOFF_PINS_RUN)" -o doc/integration_pins.rst

# Planted changes against the layout stamps
# A copy of the tree takes one change at a time, and each layout stamp must go stale exactly
# when its stage reads the changed file (tests/cases/stamps/planted.txt). Set STAMP_SCRIPT to
# run another stamp script on the copy.
STAMP_SCRIPT ?=

.PHONY: stamp-cases stamp-list
stamp-cases:
	@$(PYTHON) tests/cases/stamps/planted_change.py --scratch $(BUILD)/stamp_cases --cases tests/cases/stamps/planted.txt \
	  $(if $(STAMP_SCRIPT),--stamp-script $(abspath $(STAMP_SCRIPT)))

stamp-list:
	@$(foreach stamp,$(LAYOUT_STAMPS),printf '%s\t%s\t%s\n' '$(stamp)' '$(STAMP_ENVIRONMENT_$(stamp))' "$(STAMP_ARGUMENTS_$(stamp))";) true

# Whole layout of both levels
.PHONY: layout
layout: $(foreach level,$(LEVELS),$(foreach stage,$(STAGES_$(level)),$(stage)-$(level)))

# Continuous integration
# Every step runs even after one fails, so that a run reports all that fails. The stamp cases,
# benches and mutant proofs of both source trees run beside the layout, and once the ECO's
# database is written its checks run in two groups side by side. The 1.50 GHz grade is a group
# of its own beside them, with its bench and lock-step simulation first and then its layout,
# checksums and equivalence. The low-power revision's bench, lock-step pair, proofs and synthesis
# form another group, and its layout follows the release layouts. The sign-off prerequisites of every configuration, each in a copy
# with an empty build folder, run in two groups at a lower priority, since they build their
# own layouts: the grade's slice, which needs every layout, alone, and the others in turn.
# Each step keeps its own log.
CI_BENCH := stamp-cases bench mutant-proofs
CI_BENCH_ECO1 := bench-eco1 mutant-proofs-eco1
CI_LAYOUT := synth layout eco1 release-1.1-layout
CI_CHECKS := flow-slack early check-floorplan cells equivalence
CI_CHECKS_ECO1 := equivalence-eco1 own-checks own-checks-cases
CI_GRADE := grade-constraints grade-constraints-cases what-if-1500-cases supply-pins-cases lockstep-1500-case \
  bench-1500 bist-status-1500 lockstep-1500 synth-1500 layout-1500 release-1.4-layout-1500 equivalence-1500 mutant-proofs-1500
CI_PREREQUISITES_GRADE := prerequisites-qlb_slice_1500
CI_PREREQUISITES = prerequisites-qlb_engine prerequisites-qlb_engine_1500 prerequisites-case \
  $(addprefix prerequisites-,$(filter-out qlb_engine qlb_engine_1500 qlb_slice_1500,$(SIGNOFF_CONFIGURATIONS)))
CI_STEPS = $(CI_BENCH) $(CI_BENCH_ECO1) $(CI_LAYOUT) $(CI_CHECKS) $(CI_CHECKS_ECO1) $(CI_GRADE) \
  $(CI_LOWPOWER) $(CI_LOWPOWER_LAYOUT) $(CI_PREREQUISITES) $(CI_PREREQUISITES_GRADE)
CI_DIR := $(BUILD)/ci

ci_group = for step in $(1); do \
  if $(2) $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; then echo pass > $(CI_DIR)/$$step.status; \
  else echo fail > $(CI_DIR)/$$step.status; fi; \
  echo "ci: $$step $$(cat $(CI_DIR)/$$step.status) at $$(( $$(date +%s) - start )) s"; done

.PHONY: ci
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@start=$$(date +%s); \
	{ $(call ci_group,$(CI_BENCH)); } & \
	{ $(call ci_group,$(CI_BENCH_ECO1)); } & \
	{ $(call ci_group,$(CI_GRADE)); } & \
	{ $(call ci_group,$(CI_LOWPOWER)); } & \
	{ $(call ci_group,$(CI_PREREQUISITES),nice -n 10); } & \
	{ $(call ci_group,$(CI_PREREQUISITES_GRADE),nice -n 10); } & \
	{ $(call ci_group,$(CI_LAYOUT)); \
	  { $(call ci_group,$(CI_CHECKS)); } & { $(call ci_group,$(CI_CHECKS_ECO1)); } & \
	  { $(call ci_group,$(CI_LOWPOWER_LAYOUT)); } & wait; } & \
	wait
	@failed=""; passed=0; failures=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: log of $$step"; cat $(CI_DIR)/$$step.log; \
	  if [ "$$(cat $(CI_DIR)/$$step.status 2> /dev/null)" = pass ]; then passed=$$((passed + 1)); \
	  else failed="$$failed $$step"; failures=$$((failures + 1)); fi; \
	done; \
	if [ -n "$$failed" ]; then echo "ci: failed steps:$$failed"; fi; \
	echo "ci: $$passed passed, $$failures failed"; \
	[ -z "$$failed" ]

# Sign-off from a clean build
# SIGNOFF_RECORD=--record renews a recorded configuration's rows of runs/signoff.csv from this
# run, after a change that moves its figures, and with ONLY those of the checks named; without
# it the record check compares with them.
SIGNOFF_RECORD ?=
# SIGNOFF_BARS=--release makes each whole run a run of the release bars, into the same folder
SIGNOFF_BARS ?=

# Sign-off of each configuration
# SIGNOFF_NEEDS lists what a configuration's run reads and make must build first, SIGNOFF_LEVELS
# the configurations whose whole runs its levels check reads, and SIGNOFF_OUT the folder of its
# whole run. Before the run, every build file that the configuration names must be there.
# ONLY=CHECKS runs those checks alone, after the same prerequisites but without the lower
# levels' runs, into a folder named after the checks. A revision's make file adds its
# configurations to SIGNOFF_CONFIGURATIONS, with these variables for each.
SIGNOFF_CONFIGURATIONS = qlb_engine qlb_slice_eco1 qlb_engine_1500 qlb_slice_1500
SIGNOFF_RECORDED = qlb_slice_eco1 qlb_engine_1500 qlb_slice_1500
SIGNOFF_NEEDS_qlb_engine = $(call last_output,engine)
SIGNOFF_NEEDS_qlb_slice_eco1 = $(ECO1)/design.json $(ECO1)/final.odb $(BUILD)/engine/views.stamp
SIGNOFF_NEEDS_qlb_engine_1500 = $(GRADE)/qlb_engine.json $(call last_output,engine_1500)
SIGNOFF_NEEDS_qlb_slice_1500 = $(GRADE)/design.json $(call last_output,slice_1500) $(BUILD)/engine_1500/views.stamp \
  $(ECO1)/final.odb
SIGNOFF_LEVELS_qlb_slice_eco1 = qlb_engine
SIGNOFF_LEVELS_qlb_slice_1500 = qlb_engine_1500
SIGNOFF_OUT_qlb_engine = $(BUILD)/engine/signoff_record
SIGNOFF_OUT_qlb_slice_eco1 = $(ECO1)/signoff_record
SIGNOFF_OUT_qlb_engine_1500 = $(BUILD)/engine_1500/signoff_record
SIGNOFF_OUT_qlb_slice_1500 = $(BUILD)/slice_1500/signoff_record
ONLY ?=
# Prerequisites left out, for the failure case alone
SIGNOFF_DROP ?=
signoff_out = $(if $(ONLY),$(SIGNOFF_OUT_$(1):%_record=%)_$(subst $(comma),_,$(ONLY)),$(SIGNOFF_OUT_$(1)))
signoff_needs = $(filter-out $(SIGNOFF_DROP),$(SIGNOFF_NEEDS_$(1)))

signoff-qlb_%:
	@$(if $(filter qlb_$*,$(SIGNOFF_CONFIGURATIONS)),true,echo "sign-off: no configuration qlb_$* in SIGNOFF_CONFIGURATIONS"; exit 2)
	@echo "sign-off: qlb_$*$(if $(ONLY), with the checks $(ONLY))"
	@$(if $(call signoff_needs,qlb_$*),$(MAKE) --no-print-directory $(call signoff_needs,qlb_$*),true)
	@$(if $(ONLY),true,$(foreach level,$(SIGNOFF_LEVELS_qlb_$*),[ -s $(call signoff_out,$(level))/report.json ] \
	  || $(MAKE) --no-print-directory signoff-$(level) && ) true)
	@$(PYTHON) scripts/signoff_inputs.py signoff/qlb_$*.toml \
	  $(if $(ONLY),$(foreach level,$(SIGNOFF_LEVELS_qlb_$*),--later $(SIGNOFF_OUT_$(level))))
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/qlb_$*.toml \
	  $(if $(ONLY),--only $(ONLY),$(SIGNOFF_BARS)) $(if $(filter qlb_$*,$(SIGNOFF_RECORDED)),$(SIGNOFF_RECORD)) --out $(call signoff_out,qlb_$*)

# Sign-off prerequisites on a clean build folder
# Each configuration runs with a short list of checks in a copy of the tree whose build folder
# starts empty. A file that no target of its chain writes then fails here, even where another
# target leaves it in a shared build (as the grade's bench left the grade engine's description
# in CI's build before release 1.2).
PREREQUISITE_CHECKS ?= design
PREREQUISITE_DIR = $(BUILD)/prerequisites

.PHONY: prerequisites prerequisites-case
prerequisites:
	@$(foreach configuration,$(SIGNOFF_CONFIGURATIONS),$(MAKE) --no-print-directory prerequisites-$(configuration) && ) true

prerequisites-qlb_%:
	@echo "prerequisites: qlb_$* in a copy of the tree with an empty build folder"
	@rm -rf $(PREREQUISITE_DIR)/qlb_$* && mkdir -p $(PREREQUISITE_DIR)/qlb_$*/build
	@rsync -a --exclude /.git --exclude /build --exclude /$(BUILD) ./ $(PREREQUISITE_DIR)/qlb_$*/
	@$(MAKE) --no-print-directory -C $(PREREQUISITE_DIR)/qlb_$* signoff-qlb_$* ONLY=$(PREREQUISITE_CHECKS) BUILD=build

# Failure case: the grade engine's description dropped from its prerequisites
# The case reuses the copy of the grade engine's run, without the file that release 1.2 lacked,
# and must stop at the check of the build files.
PREREQUISITE_CASE := $(PREREQUISITE_DIR)/qlb_engine_1500
prerequisites-case:
	@echo "prerequisites: failure case, the grade engine's description dropped"
	@mkdir -p $(CHECKS_DIR)/cases
	@[ -d $(PREREQUISITE_CASE)/build/engine_1500 ] || $(MAKE) --no-print-directory prerequisites-qlb_engine_1500
	@rm -f $(PREREQUISITE_CASE)/build/grade1500/qlb_engine.json
	@$(call expect_exit,$(MAKE) --no-print-directory -C $(PREREQUISITE_CASE) signoff-qlb_engine_1500 \
	  ONLY=$(PREREQUISITE_CHECKS) BUILD=build SIGNOFF_DROP=build/grade1500/qlb_engine.json,2,prerequisites_dropped)
	@grep -h 'build/grade1500/qlb_engine.json is missing' $(CHECKS_DIR)/cases/prerequisites_dropped.log

# Both levels of release 1.0 are rebuilt and the slice's layout is checked against the release
# run. The ECO then runs on it, and the engine and the ECO's slice are signed off. The 1.50 GHz
# grade is then built from its sources and signed off at both levels. With ONLY=CHECKS the
# configurations run those checks alone, and the project's own checks are left out.
.PHONY: signoff
signoff:
	rm -f $(foreach level,$(LEVELS) $(GRADE_LEVELS),$(BUILD)/$(level)/*.stamp) $(ECO1)/*.stamp
	$(MAKE) synth
	$(MAKE) layout
	$(MAKE) eco1
	$(MAKE) release-1.1-layout
	$(if $(ONLY),,$(MAKE) equivalence-engine equivalence-eco1 cells-eco1)
	$(MAKE) signoff-qlb_engine
	$(MAKE) signoff-qlb_slice_eco1
	$(if $(ONLY),,$(MAKE) own-checks-eco1 flow-slack-engine flow-slack-eco1 flat-timing-eco1)
	$(if $(ONLY),,$(MAKE) power-compare-eco1)
	$(if $(ONLY),,$(MAKE) handoff-eco1)
	$(MAKE) signoff-1500

# The release bars on both levels, after make signoff on the same build: every check, and
# nothing may be open. Each level writes to a folder of its own, so the sign-off records stay.
.PHONY: release
release:
	$(SIGNOFF) run --release -j $(SIGNOFF_JOBS) signoff/qlb_engine.toml --out $(BUILD)/engine/release_record
	$(SIGNOFF) run --release -j $(SIGNOFF_JOBS) signoff/qlb_slice_eco1.toml --out $(ECO1)/release_record
	$(MAKE) release-1500

# Release 1.0 as it was signed off
.PHONY: signoff-1.0 release-1.0
signoff-1.0:
	rm -f $(foreach level,$(LEVELS),$(BUILD)/$(level)/*.stamp)
	$(MAKE) synth
	$(MAKE) layout
	$(MAKE) equivalence cells
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/qlb_engine.toml --out $(BUILD)/engine/signoff_record
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/qlb_slice.toml --out $(BUILD)/slice/signoff_record
	$(MAKE) own-checks flow-slack flat-timing
	$(MAKE) power-compare
	$(MAKE) handoff

release-1.0:
	$(SIGNOFF) run --release -j $(SIGNOFF_JOBS) signoff/qlb_engine.toml --out $(BUILD)/engine/release_record
	$(SIGNOFF) run --release -j $(SIGNOFF_JOBS) signoff/qlb_slice.toml --out $(BUILD)/slice/release_record

# Change 1 as an ECO on release 1.0
# The release's sources stay as they are. The patches in eco/ are applied, in the order of their
# names, to a copy of the sources in the build folder, and the ECO's sign-off reads that copy.
ECO1 := $(BUILD)/eco1
ECO1_SOURCE := $(ECO1)/src
ECO1_COPIED := rtl sim tb tests model design.json
ECO1_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco1-sources
eco1-sources: $(ECO1)/design.json

# Rebuild the copy in a scratch folder, and carry over only files whose content changed
$(ECO1)/design.json: FORCE
	@mkdir -p $(ECO1) && scratch=$$(mktemp -d $(ECO1)/src.new.XXXXXX) && \
	cp -r $(ECO1_COPIED) $$scratch/ && \
	for patch in $(ECO1_PATCHES); do \
	  patch -s -p1 -d $$scratch --no-backup-if-mismatch < $$patch \
	    || { echo "eco1: $$patch does not apply"; rm -rf $$scratch; exit 1; }; \
	done && \
	mkdir -p $(ECO1_SOURCE) && rsync -rc --delete $$scratch/ $(ECO1_SOURCE)/ && rm -rf $$scratch
	@echo "eco1: $(words $(ECO1_PATCHES)) patches applied in $(ECO1_SOURCE)"
	@$(PYTHON) scripts/eco_design.py $(ECO1_SOURCE)/design.json --root $(ECO1_SOURCE) -o $@

# Bench and mutant proofs on the patched copy
# The proofs run from the copy's own test folder, so they read the patched RTL.
.PHONY: bench-eco1 mutant-proofs-eco1
bench-eco1: eco1-sources
	@echo "bench: qlb_slice, change 1"
	$(SIGNOFF) run -j $(THREADS) signoff/qlb_slice_eco1.toml --only $(BENCH_CHECKS_slice) --out $(ECO1)/bench

mutant-proofs-eco1: eco1-sources
	@failed=""; for proof in $(MUTANT_PROOFS); do \
	  bash $(ECO1_SOURCE)/tests/mutants/run_proof.sh $$proof $(realpath $(BUILD))/eco1/mutant_proofs || failed="$$failed $$proof"; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant proofs, change 1: failed:$$failed"; exit 1; fi; \
	echo "mutant proofs, change 1: $(words $(MUTANT_PROOFS)) of $(words $(MUTANT_PROOFS)) as expected"

# Synthesis of the patched RTL, with the slice's settings
TOP_eco1 := $(TOP_slice)
CLOCKS_eco1 := $(CLOCKS_slice)
FLOW_SDC_eco1 := $(FLOW_SDC_slice)
BLACKBOXES_eco1 := $(BLACKBOXES_slice)
SCAN_BLOCK_eco1 := $(SCAN_BLOCK_slice)
PARAMETERS_eco1 = $(PARAMETERS_slice)
SYNTH_LIBS_eco1 = $(SYNTH_LIBS_slice)
SYNTH_LEFS_eco1 = $(SYNTH_LEFS_slice)
EQUIVALENCE_LIBS_eco1 = $(EQUIVALENCE_LIBS_slice)
LEAK_PRICE_eco1 = $(LEAK_PRICE_slice)
DONT_USE_eco1 = $(DONT_USE_slice)

$(ECO1)/files.f: $(ECO1)/design.json
	@$(PYTHON) scripts/rtl_closure.py $(ECO1_SOURCE)/rtl/files.f $(TOP_eco1) -o $@.relative.$$$$ && \
	sed 's|^\([^#/]\)|$(ECO1_SOURCE)/\1|' $@.relative.$$$$ > $@.new.$$$$ && rm $@.relative.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

.PHONY: synth-eco1
synth-eco1: $(ECO1)/synth.v

# Release 1.0 layout
# The ECO starts from the released slice database, which the frozen scripts rebuild exactly.
.PHONY: release-1.0-layout
release-1.0-layout: $(call last_output,slice) $(call last_output,engine)
	@sha256sum -c --quiet eco/release_1_0.sha256 && echo "release 1.0: both layouts have the release run's checksums"

# The ECO's patch, from the released netlist and the new one
ECO1_LIBS = $(EQUIVALENCE_LIBS_slice) $(BUILD)/engine/views/qlb_engine_SS.lib
ECO1_PATCH_OPTIONS := --hold scan_en=0 --skip '.*/scan_in\[\d+\]' --skip 'scan_out\[\d+\]'

$(ECO1)/patch.stamp: $(ECO1)/synth.v $(call last_output,slice) FORCE
	@$(PYTHON) scripts/stamp.py $@ --command '$(ECO1_PATCH_OPTIONS)' $(ECO1)/synth.v $(BUILD)/slice/final.v \
	  scripts/eco_patch.py $(BUILD)/engine/views/qlb_engine_SS.lib

$(ECO1)/patch.tcl: $(ECO1)/patch.stamp
	@echo "eco1: patch of the released netlist"
	@$(PYTHON) scripts/eco_patch.py --old $(BUILD)/slice/final.v --new $(ECO1)/synth.v \
	  $(foreach lib,$(ECO1_LIBS),--liberty $(lib)) $(ECO1_PATCH_OPTIONS) \
	  --tcl $@ --report $(ECO1)/patch.json > $(ECO1)/patch.log 2>&1 \
	  || { grep -v 'changed reg:' $(ECO1)/patch.log | tail -n 20; rm -f $@; exit 1; }
	@grep -E 'sinks,|cells added|merged' $(ECO1)/patch.log

# The ECO stage and its finish, on the released database
ECO1_SETTINGS = $(STAGE_SETTINGS_slice) ECO_START_DIR=$(BUILD)/slice ECO_PATCH=$(ECO1)/patch.tcl

NEEDS_eco_eco1 := $(call engine_needs,engine,eco)
NEEDS_finish_eco1 := $(call engine_needs,engine,finish)

$(ECO1)/eco.stamp: $(ECO1)/patch.tcl $(NEEDS_eco_eco1)
$(eval $(call stamp_rule,$(ECO1)/eco.stamp,$(call stage_environment,eco1,eco,$(ECO1_SETTINGS)),threads $(THREADS),\
  $(ECO1)/patch.tcl $(BUILD)/slice/final.odb $(BUILD)/slice/final.spef $(BUILD)/slice/scan_chains.txt \
  $(call layout_sources,eco1,eco) $(wildcard constraints/slice/*.sdc)))

$(ECO1)/eco.odb: $(ECO1)/eco.stamp
	@echo "layout: qlb_slice eco1"
	@$(call layout,eco1,eco,$(ECO1_SETTINGS),eco)
	@cat $(ECO1)/reports/eco1.modes

$(ECO1)/finish.stamp: $(ECO1)/eco.odb $(NEEDS_finish_eco1)
$(eval $(call stamp_rule,$(ECO1)/finish.stamp,$(call stage_environment,eco1,finish,$(ECO1_SETTINGS)),threads $(THREADS),\
  $(ECO1)/eco.odb $(call layout_sources,eco1,finish)))

$(ECO1)/final.odb: $(ECO1)/finish.stamp
	@echo "layout: qlb_slice eco1 finish"
	@$(call layout,eco1,finish,$(ECO1_SETTINGS),finish)
	@cp $(BUILD)/slice/power_sources.toml $(ECO1)/power_sources.toml

.PHONY: eco1
eco1: release-1.0-layout $(ECO1)/final.odb

# Release 1.1 layout
# The ECO repeats exactly, so its layout must have the release 1.1 run's checksums.
.PHONY: release-1.1-layout
release-1.1-layout: $(ECO1)/final.odb
	@sha256sum -c --quiet grade1500/release_1_1.sha256 && echo "release 1.1: the ECO's layout has the release run's checksums"

# Checks of the ECO's database
# The own checks, flat timing, power and the hand-off read the ECO's build and patched sources.
STAGES_eco1 := eco finish
ECO1_VIEW = SLICE_BUILD=$(ECO1) SLICE_LEVEL=eco1 SLICE_SOURCES=$(ECO1_SOURCE) SLICE_CHAINS_STAGE=eco \
  CHECKS_DIR=$(ECO1)/checks POWER_DIR=$(ECO1)/power

$(eval $(call equivalence_rules,eco1))

.PHONY: pictures-eco1 cells-eco1 check-floorplan-eco1 flow-slack-eco1 own-checks-eco1 flat-timing-eco1 power-compare-eco1 handoff-eco1 signoff-eco1
cells-eco1: $(ECO1)/final.odb $(call last_output,engine)
	$(PYTHON) scripts/cell_mix.py $(ECO1)/final.v --block $(call last_netlist,engine)
	$(PYTHON) scripts/check_slvt_share.py $(ECO1)/final.v $(call last_netlist,engine) --limit $(SLVT_LIMIT)

check-floorplan-eco1: $(ECO1)/final.odb
	@echo "floorplan check: qlb_slice, change 1"
	$(PYTHON) $(CHECK_FLOORPLAN) --level slice --build $(ECO1) --def $(ECO1)/final.def

flow-slack-eco1: $(ECO1)/final.odb
	@echo "flow slack: qlb_slice, change 1"
	$(PYTHON) scripts/check_flow_slack.py $(ECO1)/reports/final.summary --design qlb_slice_eco1

own-checks-eco1: $(ECO1)/final.odb check-floorplan-eco1
	@$(MAKE) --no-print-directory own-checks $(ECO1_VIEW)

flat-timing-eco1 power-compare-eco1 handoff-eco1 pictures-eco1: %-eco1: $(ECO1)/final.odb
	@$(MAKE) --no-print-directory $* $(ECO1_VIEW)

signoff-eco1:
	$(MAKE) signoff-qlb_slice_eco1

# Grade 1500
# The 1.50 GHz grade is built from release 1.1's sources, the change 1 patches of eco/, the
# grade's own patches in grade1500/ and the BIST fixes of bist_fixes/ with the grade's IDCODE,
# applied in that order to a copy in the build folder. Its levels take the release flow's stage
# scripts with the grade's constraints and settings.
GRADE := $(BUILD)/grade1500
GRADE_SOURCE := $(GRADE)/src
GRADE_COPIED := rtl sim tb tests model designs design.json
GRADE_PATCHES = $(ECO1_PATCHES) $(sort $(wildcard grade1500/*.patch)) $(BIST_FIXES_PATCHES) $(sort $(wildcard bist_fixes/grade1500/*.patch))
GRADE_LEVELS := engine_1500 slice_1500

.PHONY: grade-sources
grade-sources: $(GRADE)/design.json $(GRADE)/qlb_engine.json

$(GRADE)/design.json: FORCE
	@mkdir -p $(GRADE) && scratch=$$(mktemp -d $(GRADE)/src.new.XXXXXX) && \
	cp -r $(GRADE_COPIED) $$scratch/ && \
	for patch in $(GRADE_PATCHES); do \
	  patch -s -p1 -d $$scratch --no-backup-if-mismatch < $$patch \
	    || { echo "grade 1500: $$patch does not apply"; rm -rf $$scratch; exit 1; }; \
	done && \
	mkdir -p $(GRADE_SOURCE) && rsync -rc --delete $$scratch/ $(GRADE_SOURCE)/ && rm -rf $$scratch
	@echo "grade 1500: $(words $(GRADE_PATCHES)) patches applied in $(GRADE_SOURCE)"
	@$(PYTHON) scripts/eco_design.py $(GRADE_SOURCE)/design.json --root $(GRADE_SOURCE) -o $@

$(GRADE)/qlb_engine.json: $(GRADE)/design.json
	@$(PYTHON) scripts/eco_design.py $(GRADE_SOURCE)/designs/qlb_engine.json --root $(GRADE_SOURCE) -o $@

# Levels of the grade
TOP_engine_1500 := qlb_engine
TOP_slice_1500 := qlb_slice
FLOW_engine_1500 := engine
FLOW_slice_1500 := slice
CLOCKS_engine_1500 := $(CLOCKS_engine)
CLOCKS_slice_1500 := $(CLOCKS_slice)
FLOW_SDC_engine_1500 := constraints/engine_1500/flow.sdc
FLOW_SDC_slice_1500 := constraints/slice_1500/flow.sdc
BLACKBOXES_engine_1500 :=
BLACKBOXES_slice_1500 := $(BLACKBOXES_slice)
SCAN_BLOCK_slice_1500 := $(SCAN_BLOCK_slice)
PARAMETERS_engine_1500 :=
PARAMETERS_slice_1500 = $(PARAMETERS_slice)
SYNTH_LIBS_engine_1500 = $(SYNTH_LIBS_engine)
SYNTH_LIBS_slice_1500 = $(SYNTH_LIBS_slice)
SYNTH_LEFS_engine_1500 = $(SYNTH_LEFS_engine)
SYNTH_LEFS_slice_1500 = $(SYNTH_LEFS_slice)
EQUIVALENCE_LIBS_engine_1500 = $(EQUIVALENCE_LIBS_engine)
EQUIVALENCE_LIBS_slice_1500 = $(EQUIVALENCE_LIBS_slice)
# The engine's cones take SLVT where synthesis finds them short, which a lower leakage price allows.
LEAK_PRICE_engine_1500 ?= 0.01
LEAK_PRICE_slice_1500 ?= $(LEAK_PRICE_slice)
DONT_USE_engine_1500 = $(DONT_USE_engine)
DONT_USE_slice_1500 = $(DONT_USE_slice)
STAGES_engine_1500 ?= floorplan place cts route eco finish
STAGES_slice_1500 ?= floorplan place cts route eco finish
$(foreach stage,$(STAGES_slice_1500),$(eval NEEDS_$(stage)_slice_1500 := $(call engine_needs,engine_1500,$(stage))))
STAGE_SETTINGS_engine_1500 = FLOW_GRADE=1500
STAGE_SETTINGS_slice_1500 = FLOW_GRADE=1500 ENGINE_VIEWS=$(BUILD)/engine_1500/views ENGINE_GDS=$(BUILD)/engine_1500/final.gds

$(addprefix $(BUILD)/,$(addsuffix /files.f,$(GRADE_LEVELS))): $(BUILD)/%/files.f: $(GRADE)/design.json
	@mkdir -p $(@D)
	@$(PYTHON) scripts/rtl_closure.py $(GRADE_SOURCE)/rtl/files.f $(TOP_$*) -o $@.relative.$$$$ && \
	sed 's|^\([^#/]\)|$(GRADE_SOURCE)/\1|' $@.relative.$$$$ > $@.new.$$$$ && rm $@.relative.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

.PHONY: synth-1500 $(addprefix synth-,$(GRADE_LEVELS))
synth-1500: $(addprefix synth-,$(GRADE_LEVELS))
$(addprefix synth-,$(GRADE_LEVELS)): synth-%: $(BUILD)/%/synth.v
	@$(PYTHON) scripts/cell_mix.py $<

$(foreach level,$(GRADE_LEVELS),$(foreach stage,$(STAGES_$(level)),$(eval $(call layout_stage,$(level),$(stage)))))
$(foreach level,$(GRADE_LEVELS),$(eval $(BUILD)/$(level)/routed.spef: $(BUILD)/$(level)/routed.odb ;))

$(BUILD)/engine_1500/scan_chains.txt: $(BUILD)/engine_1500/placed.odb ;
$(BUILD)/engine_1500/final.gds $(BUILD)/engine_1500/final.spef $(BUILD)/engine_1500/final.v: $(BUILD)/engine_1500/final.odb ;
$(BUILD)/engine_1500/views/%: $(BUILD)/engine_1500/views.stamp ;

# Views of the grade's engine, one session a corner
.PHONY: abstract-engine_1500
abstract-engine_1500: $(BUILD)/engine_1500/views.stamp

$(eval $(call views_stamp,engine_1500))

$(BUILD)/engine_1500/views.stamp: $(BUILD)/engine_1500/abstract.stamp
	@$(foreach corner,$(VIEW_CORNERS),echo "layout: qlb_engine_1500 views $(corner)" && \
	  $(call layout,engine_1500,abstract,$(STAGE_SETTINGS_engine_1500) CORNER=$(corner) ABSTRACT_SOURCE=$(call last_output,engine_1500),abstract_$(corner)) && ) true
	@$(PYTHON) scripts/stamp.py $@ $(BUILD)/engine_1500/views && touch $@

.PHONY: layout-1500 layout-engine_1500 layout-slice_1500
layout-1500: layout-engine_1500 layout-slice_1500
layout-engine_1500: $(call last_output,engine_1500) $(BUILD)/engine_1500/views.stamp
layout-slice_1500: $(call last_output,slice_1500)

$(foreach level,$(GRADE_LEVELS),$(eval $(call equivalence_rules,$(level))))
.PHONY: equivalence-1500
equivalence-1500: $(addprefix equivalence-,$(GRADE_LEVELS))

# Bench of the grade, with its patched sources and the grade's clock
SIGNOFF_CONFIG_engine_1500 := signoff/qlb_engine_1500.toml
SIGNOFF_CONFIG_slice_1500 := signoff/qlb_slice_1500.toml

.PHONY: bench-1500 $(addprefix bench-,$(GRADE_LEVELS))
bench-1500: $(addprefix bench-,$(GRADE_LEVELS))
$(addprefix bench-,$(GRADE_LEVELS)): bench-%: grade-sources
	@echo "bench: $(TOP_$*), grade 1500"
	$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_CONFIG_$*) --only $(BENCH_CHECKS_slice) --out $(BUILD)/$*/bench
# Checks of the grade's databases
# The own checks, flat timing, power, pictures and the hand-off read the grade's builds, sources
# and constraints, and every run of the grade's bench takes the grade's clock.
GRADE_PERIOD_NS := 0.6666
GRADE_VIEW = SLICE_BUILD=$(BUILD)/slice_1500 SLICE_LEVEL=slice_1500 SLICE_SOURCES=$(GRADE_SOURCE) SLICE_CHAINS_STAGE=place \
  ENGINE_BUILD=$(BUILD)/engine_1500 CONSTRAINTS_SUFFIX=_1500 BENCH_PERIOD=$(GRADE_PERIOD_NS) POWER_MEMORY_MW=1.67 \
  CHECKS_DIR=$(BUILD)/slice_1500/checks POWER_DIR=$(BUILD)/slice_1500/power \
  HANDOFF=$(BUILD)/handoff_1500 HANDOFF_WORK=$(BUILD)/handoff_1500_work PICTURES=$(BUILD)/pictures_1500

.PHONY: cells-1500 check-floorplan-1500 flow-slack-1500 own-checks-1500 flat-timing-1500 power-compare-1500 handoff-1500 pictures-1500
cells-1500: $(BUILD)/slice_1500/final.odb $(BUILD)/engine_1500/final.odb
	$(PYTHON) scripts/cell_mix.py $(BUILD)/slice_1500/final.v --block $(BUILD)/engine_1500/final.v
	$(PYTHON) scripts/check_slvt_share.py $(BUILD)/slice_1500/final.v $(BUILD)/engine_1500/final.v --limit $(SLVT_LIMIT)

check-floorplan-1500: $(BUILD)/slice_1500/final.odb $(BUILD)/engine_1500/placed.odb
	@echo "floorplan check: qlb_slice, grade 1500"
	$(PYTHON) $(CHECK_FLOORPLAN) --level slice --build $(BUILD)/slice_1500 --def $(BUILD)/slice_1500/final.def \
	  --grade-settings flow/grade_1500.tcl --engine-def $(BUILD)/engine_1500/placed.def \
	  --engine-lef $(BUILD)/engine_1500/views/qlb_engine.lef

flow-slack-1500: $(BUILD)/slice_1500/final.odb $(BUILD)/engine_1500/final.odb
	@echo "flow slack: grade 1500"
	$(PYTHON) scripts/check_flow_slack.py $(BUILD)/engine_1500/reports/final.summary --design qlb_engine_1500
	$(PYTHON) scripts/check_flow_slack.py $(BUILD)/slice_1500/reports/final.summary --design qlb_slice_1500

own-checks-1500: $(BUILD)/slice_1500/final.odb check-floorplan-1500
	@$(MAKE) --no-print-directory own-checks $(GRADE_VIEW)

flat-timing-1500 power-compare-1500 handoff-1500 pictures-1500: %-1500: $(BUILD)/slice_1500/final.odb $(BUILD)/engine_1500/final.odb
	@$(MAKE) --no-print-directory $* $(GRADE_VIEW)

# Mutant proofs on the grade's source copy
# The proofs run from the copy's own test folder, so they read the grade's RTL. The decision
# queue's count mutant has a copy of its own, since the grade rewrites the lines that the
# release's mutant patch changes; the mutation is the same. So has the TAP's, for the TAP with
# the BIST fixes.
MUTANT_PROOFS_1500 := $(patsubst m27_tap_bypass,m27_tap_bypass_fixed,$(patsubst m29_decision_count,m29_decision_count_1500,$(MUTANT_PROOFS)))
.PHONY: mutant-proofs-1500
mutant-proofs-1500: grade-sources
	@failed=""; for proof in $(MUTANT_PROOFS_1500); do \
	  bash $(GRADE_SOURCE)/tests/mutants/run_proof.sh $$proof $(realpath $(BUILD))/grade1500/mutant_proofs || failed="$$failed $$proof"; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant proofs, grade 1500: failed:$$failed"; exit 1; fi; \
	echo "mutant proofs, grade 1500: $(words $(MUTANT_PROOFS_1500)) of $(words $(MUTANT_PROOFS_1500)) as expected"

# Sign-off of the grade
.PHONY: signoff-1500 release-1500
signoff-1500: grade-sources layout-1500
	$(if $(ONLY),,$(MAKE) equivalence-1500 cells-1500)
	$(MAKE) signoff-qlb_engine_1500
	$(MAKE) signoff-qlb_slice_1500
	$(if $(ONLY),,$(MAKE) own-checks-1500 flow-slack-1500 flat-timing-1500)
	$(if $(ONLY),,$(MAKE) power-compare-1500)
	$(if $(ONLY),,$(MAKE) handoff-1500)
	$(if $(ONLY),,$(MAKE) supply-pins-1500)

release-1500: grade-sources
	$(SIGNOFF) run --release -j $(SIGNOFF_JOBS) signoff/qlb_engine_1500.toml --out $(BUILD)/engine_1500/release_record
	$(SIGNOFF) run --release -j $(SIGNOFF_JOBS) signoff/qlb_slice_1500.toml --out $(BUILD)/slice_1500/release_record

include bist_fixes/bist_fixes.mk
include grade1500/eco_trace.mk
include grade1500/lockstep.mk
include grade1500/supply_pins.mk
include grade1500/what_if.mk

# Low-power revision of the 1.35 GHz slice
include lowpower/sources.mk $(filter-out lowpower/sources.mk,$(sort $(wildcard lowpower/*.mk)))
