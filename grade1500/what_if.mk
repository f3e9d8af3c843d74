# What-if timing of release 1.1 at the grade's period
# The ECO's slice with its six engines is timed flat under the grade's mode files, one mode and
# one corner a session, and the released engine alone under its own. Nothing is rebuilt, so the
# target checks its inputs itself and writes only under WHAT_IF_DIR.
WHAT_IF_DIR ?= $(GRADE)/what_if
WHAT_IF_SLICE ?= $(ECO1)
WHAT_IF_ENGINE ?= $(BUILD)/engine
WHAT_IF_MODES := func shift capture mbist tap
WHAT_IF_CORNERS := SS FF
WHAT_IF_MACRO_LEF := $(LEF_DIR)/fakeram_256x64.lef
WHAT_IF_INPUTS = $(foreach folder,$(WHAT_IF_SLICE) $(WHAT_IF_ENGINE),$(addprefix $(folder)/,final.v final.spef final.def)) \
  $(WHAT_IF_MACRO_LEF)
WHAT_IF_LISTS = $(foreach corner,$(WHAT_IF_CORNERS),$(foreach mode,$(WHAT_IF_MODES),$(WHAT_IF_DIR)/slice_$(mode)_$(corner).tsv) \
  $(WHAT_IF_DIR)/engine_func_$(corner).tsv)
WHAT_IF_CASES := tests/cases/path_classes
WHAT_IF_FOLDER_slice = $(WHAT_IF_SLICE)
WHAT_IF_FOLDER_engine = $(WHAT_IF_ENGINE)

# $(1) level, $(2) mode, $(3) corner, $(4) output name, $(5) more settings
what_if_settings = WHAT_IF_LEVEL=$(1) WHAT_IF_MODE=$(2) CORNER=$(3) BUILD_DIR=$(WHAT_IF_FOLDER_$(1)) \
  ENGINE_BUILD=$(WHAT_IF_ENGINE) PLATFORM_DIR=$(PLATFORM) WHAT_IF_SDC_DIR=constraints/$(1)_1500 \
  WHAT_IF_OUT=$(WHAT_IF_DIR)/$(4).tsv $(5)
what_if_step = echo "what-if: $(4)" && \
  { $(call timing_run,scripts/what_if_timing.tcl,$(call what_if_settings,$(1),$(2),$(3),$(4),$(5))) \
      > $(WHAT_IF_DIR)/$(4).log 2>&1; \
    status=$$?; grep -E '^what-if: (qlb_[a-z]+ [a-z]+ [A-Z]+ |exception|wrote|cannot)' $(WHAT_IF_DIR)/$(4).log; [ $$status -eq 0 ]; } &&

path_classes = $(PYTHON) scripts/path_classes.py $(1) --def $(WHAT_IF_SLICE)/final.def \
  --engine-def $(WHAT_IF_ENGINE)/final.def --macro-lef $(WHAT_IF_MACRO_LEF)

.PHONY: what-if-1500 what-if-1500-cases
what-if-1500:
	@for file in $(WHAT_IF_INPUTS); do \
	  [ -s $$file ] || { echo "what-if: cannot run: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(WHAT_IF_DIR)
	@$(foreach corner,$(WHAT_IF_CORNERS),$(foreach mode,$(WHAT_IF_MODES), \
	  $(call what_if_step,slice,$(mode),$(corner),slice_$(mode)_$(corner))) \
	  $(call what_if_step,engine,func,$(corner),engine_func_$(corner))) true
	@$(call what_if_step,slice,func,SS,boundary_func_SS,WHAT_IF_BOUNDARY=1) true
	@$(call path_classes,$(WHAT_IF_LISTS)) --out $(WHAT_IF_DIR)/classes.tsv | tee $(WHAT_IF_DIR)/classes.txt

# A garbled list, a list cut short and a missing list must each stop the classes with exit 2.
# The cases' logs go beside the run's, so that these targets write only under WHAT_IF_DIR.
what-if-1500-cases grade-constraints-cases: CHECKS_DIR = $(WHAT_IF_DIR)

what-if-1500-cases:
	@mkdir -p $(CHECKS_DIR)/cases
	@$(call expect_exit,$(call path_classes,$(WHAT_IF_CASES)/garbled.tsv),2,path_classes_garbled)
	@$(call expect_exit,$(call path_classes,$(WHAT_IF_CASES)/cut_short.tsv),2,path_classes_cut_short)
	@$(call expect_exit,$(call path_classes,$(WHAT_IF_CASES)/missing.tsv),2,path_classes_missing)

# Grade constraints against the release's
# Each grade file must match its release twin but for the period and the figures derived from it.
# The crossings' comment describes the TAP with the BIST fixes, so that file's twin is the
# low-power revision's, which carries the same fixes at the release period.
GRADE_CONSTRAINT_CASES := tests/cases/grade_constraints
GRADE_CONSTRAINT_WORK = $(WHAT_IF_DIR)/constraint_cases
GRADE_CONSTRAINT_TWINS := --twin constraints/slice_1500/crossings.sdc=constraints/slice_lp/crossings.sdc
check_grade_constraints = $(PYTHON) scripts/check_grade_constraints.py --release-period 740.7 --grade-period 666.6 $(1)

.PHONY: grade-constraints grade-constraints-cases
grade-constraints:
	@$(call check_grade_constraints,$(GRADE_CONSTRAINT_TWINS) constraints/engine constraints/engine_1500 constraints/slice constraints/slice_1500)

# A grade copy with a changed port budget, one with a file of its own, a missing folder, the
# fixed crossings against the release's file, and a twin that does not exist.
grade-constraints-cases:
	@mkdir -p $(CHECKS_DIR)/cases
	@rm -rf $(GRADE_CONSTRAINT_WORK) && mkdir -p $(GRADE_CONSTRAINT_WORK)
	@cp -r constraints/engine_1500 $(GRADE_CONSTRAINT_WORK)/port_budget
	@patch -s -p1 -d $(GRADE_CONSTRAINT_WORK)/port_budget < $(GRADE_CONSTRAINT_CASES)/port_budget.patch
	@cp -r constraints/slice_1500 $(GRADE_CONSTRAINT_WORK)/extra_file
	@cp $(GRADE_CONSTRAINT_CASES)/extra.sdc $(GRADE_CONSTRAINT_WORK)/extra_file/
	@$(call expect_exit,$(call check_grade_constraints,constraints/engine $(GRADE_CONSTRAINT_WORK)/port_budget),1,grade_constraints_port_budget)
	@$(call expect_exit,$(call check_grade_constraints,constraints/slice $(GRADE_CONSTRAINT_WORK)/extra_file),1,grade_constraints_extra_file)
	@$(call expect_exit,$(call check_grade_constraints,constraints/engine $(GRADE_CONSTRAINT_WORK)/absent),2,grade_constraints_absent)
	@$(call expect_exit,$(call check_grade_constraints,constraints/slice constraints/slice_1500),1,grade_constraints_no_twin)
	@$(call expect_exit,$(call check_grade_constraints,--twin constraints/slice_1500/crossings.sdc=$(GRADE_CONSTRAINT_WORK)/absent.sdc \
	  constraints/slice constraints/slice_1500),2,grade_constraints_absent_twin)
