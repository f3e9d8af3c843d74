# Trace of the ECO's dec_ready path and hold padding
# Each database is timed in sessions of its own: setup at SS in the functional mode, and the
# hold ends at FF in the functional and shift modes. The comparison adds the parasitics, routes
# and Liberty views of both. Name the folders when BUILD is not the one that holds them.
TRACE_BEFORE ?= $(BUILD)/slice
TRACE_AFTER ?= $(ECO1)
TRACE_ENGINE_VIEWS ?= $(BUILD)/engine/views
TRACE_DIR ?= $(ECO1)/trace
TRACE_PORTS ?= desc_data[400] desc_data[349]
TRACE_ENDS ?= g_sram[2].u_wrap.u_ram/wd_in[17] g_sram[21].u_wrap.u_ram/wd_in[4]
TRACE_RUNS := func:SS func:FF shift:FF
TRACE_FOLDER_before = $(TRACE_BEFORE)
TRACE_FOLDER_after = $(TRACE_AFTER)
TRACE_INPUTS = $(foreach folder,$(TRACE_BEFORE) $(TRACE_AFTER),$(addprefix $(folder)/,final.v final.spef final.def)) \
  $(foreach corner,SS FF,$(TRACE_ENGINE_VIEWS)/qlb_engine_$(corner).lib)

# $(1) side, $(2) mode, $(3) corner
trace_settings = BUILD_DIR=$(TRACE_FOLDER_$(1)) ENGINE_VIEWS=$(TRACE_ENGINE_VIEWS) PLATFORM_DIR=$(PLATFORM) \
  TRACE_MODE=$(2) CORNER=$(3) TRACE_OUT=$(TRACE_DIR)/$(1) TRACE_PORTS='$(TRACE_PORTS)' TRACE_ENDS='$(TRACE_ENDS)'
trace_log = $(TRACE_DIR)/$(1)/$(2)_$(3).log
trace_step = echo "eco trace: $(1), $(2) $(3)" && \
  { $(call timing_run,scripts/path_compare.tcl,$(call trace_settings,$(1),$(2),$(3))) > $(call trace_log,$(1),$(2),$(3)) 2>&1; \
    status=$$?; grep -h '^trace' $(call trace_log,$(1),$(2),$(3)); [ $$status -eq 0 ]; } &&
trace_words = $(subst :, ,$(1))

.PHONY: eco-trace
eco-trace:
	@for file in $(TRACE_INPUTS); do \
	  [ -s $$file ] || { echo "eco trace: cannot run: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(TRACE_DIR)/before $(TRACE_DIR)/after
	@$(foreach side,before after,$(foreach run,$(TRACE_RUNS), \
	  $(call trace_step,$(side),$(word 1,$(call trace_words,$(run))),$(word 2,$(call trace_words,$(run)))))) true
	@$(PYTHON) scripts/path_compare.py --before $(TRACE_DIR)/before --after $(TRACE_DIR)/after \
	  --spef $(TRACE_BEFORE)/final.spef $(TRACE_AFTER)/final.spef --def $(TRACE_BEFORE)/final.def $(TRACE_AFTER)/final.def \
	  --views $(TRACE_BEFORE)/views $(TRACE_AFTER)/views --ports $(foreach port,$(TRACE_PORTS),'$(port)') \
	  --setup func_SS --hold func_FF shift_FF -o $(TRACE_DIR)/compare.txt
