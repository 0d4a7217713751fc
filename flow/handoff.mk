# Hand-off views

# The views are built from the final sets that a build already holds, as
# `make pictures` draws it. No rule here names a layout stage as a prerequisite, so that building the
# views never lays a level out again.
HANDOFF_SET_tdec_engine = $(FINAL_SET)
HANDOFF_SET_tdec_top = $(FINAL_SET)
HANDOFF_SETS = ENGINE_SET=$(HANDOFF_SET_tdec_engine) TOP_SET=$(HANDOFF_SET_tdec_top)
HANDOFF_ENGINE_ABSTRACT = $(ENGINE_ABSTRACT)
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_RECORDS = $(HANDOFF_LOGS)/records.tsv
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func scan_shift

# Sessions here only read and time finished databases, so their thread count changes no result.
HANDOFF_THREADS ?= 4
handoff: PNR_THREADS = $(HANDOFF_THREADS)

handoff_engine = $(BUILD)/tdec_engine
handoff_top = $(BUILD)/tdec_top
HANDOFF_INPUTS = $(handoff_engine)/$(HANDOFF_SET_tdec_engine).odb $(handoff_top)/$(HANDOFF_SET_tdec_top).odb \
    $(foreach level,tdec_engine tdec_top,$(foreach suffix,.gds .v _power.v .spef _slow.spef _fast.spef, \
        $(BUILD)/$(level)/$(HANDOFF_SET_$(level))/$(level)$(suffix))) \
    $(HANDOFF_ENGINE_ABSTRACT)/tdec_engine.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ENGINE_ABSTRACT)/tdec_engine_$(corner).lib)

HANDOFF_BUDGET_SOURCES = constraints/tdec_top_func.sdc constraints/tdec_top_scan_shift.sdc signoff/tdec_engine.limits.toml \
    signoff/tdec_engine.toml
handoff_budgets_env = BUILD=$(BUILD) $(HANDOFF_SETS) CORNER=$(1) MODE=$(2) REPORT_DIR=$(HANDOFF_LOGS) HANDOFF_DIR=$(HANDOFF_DIR)

handoff_flat_inputs = $(foreach level,tdec_top tdec_engine,$(BUILD)/$(level)/$(HANDOFF_SET_$(level))/$(level).v $(BUILD)/$(level)/$(HANDOFF_SET_$(level))/$(level)_$(1).spef)

handoff_env = LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) BUILD=$(BUILD) HANDOFF_DIR=$(HANDOFF_DIR) SET=$(HANDOFF_SET_$(1)) \
    ENGINE_ABSTRACT=$(HANDOFF_ENGINE_ABSTRACT) SDC_FUNC=$(PNR_SDC_$(1)) PNR_HOOKS=$(PNR_HOOKS)

# Run one step into its log and record the views it made
# $(1) views, $(2) log name, $(3) source, $(4) command
define handoff_step
@echo "handoff: $(strip $(2))"
@$(4) > $(HANDOFF_LOGS)/$(strip $(2)).log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/$(strip $(2)).log; echo "handoff: FAIL $(strip $(2))"; exit 1; }
@$(foreach view,$(1),printf '%s\t%s\t%s\t%s\n' '$(view)' '$(strip $(2))' '$(strip $(3))' '$(strip $(4))' >> $(HANDOFF_RECORDS);)
endef

# Copy one view from the build
# $(1) source, $(2) view
handoff_copy = $(call handoff_step,$(2),copy_$(subst .,_,$(2)),$(1),cp $(1) $(HANDOFF_DIR)/$(2))$(newline)

.PHONY: handoff

handoff:
	@missing=0; \
	for input in $(HANDOFF_INPUTS); do \
		test -s $$input || { echo "handoff: missing $$input, run the layout first (make pnr-eco)"; missing=1; }; \
	done; \
	exit $$missing
	@mkdir -p $(HANDOFF_LOGS)
	@rm -f $(HANDOFF_DIR)/*.gds $(HANDOFF_DIR)/*.lef $(HANDOFF_DIR)/*.lib $(HANDOFF_DIR)/*.v $(HANDOFF_DIR)/*.spef \
		$(HANDOFF_DIR)/*.sdc $(HANDOFF_DIR)/*.rpt $(HANDOFF_DIR)/*.txt $(HANDOFF_DIR)/manifest.tsv $(HANDOFF_LOGS)/*

# Copy each level's stream, the top's with the engines and the SRAMs merged by the ECO stage
	$(foreach level,tdec_engine tdec_top,$(call handoff_copy,$(BUILD)/$(level)/$(HANDOFF_SET_$(level))/$(level).gds,$(level).gds))

# Copy the engine's abstract and write the subsystem's
	$(call handoff_copy,$(HANDOFF_ENGINE_ABSTRACT)/tdec_engine.lef,tdec_engine.lef)
	$(call handoff_step,tdec_top.lef,lef_tdec_top,$(handoff_top)/$(HANDOFF_SET_tdec_top).odb, \
		$(call handoff_env,tdec_top) CORNERS=slow $(PNR_RUN) flow/handoff/lef.tcl)

# Copy the engine's timing views and write the subsystem's, one corner a session
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(HANDOFF_ENGINE_ABSTRACT)/tdec_engine_$(corner).lib,tdec_engine_$(corner).lib))
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_step,tdec_top_$(corner).lib,liberty_tdec_top_$(corner), \
		$(handoff_top)/$(HANDOFF_SET_tdec_top).odb, \
		$(call handoff_env,tdec_top) CORNERS=$(corner) $(PNR_RUN) flow/handoff/liberty.tcl)$(newline))

# Copy each level's netlists, and write the subsystem's with and without supplies
	$(foreach level,tdec_engine tdec_top,$(foreach suffix,.v _power.v, \
		$(call handoff_copy,$(BUILD)/$(level)/$(HANDOFF_SET_$(level))/$(level)$(suffix),$(level)$(suffix))))
	$(call handoff_step,tdec_top_flat.v,netlist_flat,$(handoff_top)/$(HANDOFF_SET_tdec_top)/tdec_top.v $(handoff_engine)/$(HANDOFF_SET_tdec_engine)/tdec_engine.v, \
		BUILD=$(BUILD) HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_SETS) SUPPLIES=no $(PNR_RUN) flow/handoff/netlist.tcl)
	$(call handoff_step,tdec_top_flat_power.v,netlist_flat_power, \
		$(handoff_top)/$(HANDOFF_SET_tdec_top)/tdec_top_power.v $(handoff_engine)/$(HANDOFF_SET_tdec_engine)/tdec_engine_power.v, \
		BUILD=$(BUILD) HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_SETS) SUPPLIES=yes $(PNR_RUN) flow/handoff/netlist.tcl)

# Copy each level's extraction
	$(foreach level,tdec_engine tdec_top,$(foreach corner,slow fast, \
		$(call handoff_copy,$(BUILD)/$(level)/$(HANDOFF_SET_$(level))/$(level)_$(corner).spef,$(level)_$(corner).spef)))

# Write the constraints of each level and mode
	$(foreach level,tdec_engine tdec_top,$(foreach mode,$(HANDOFF_MODES),$(call handoff_step,$(level)_$(mode).sdc, \
		sdc_$(level)_$(mode),constraints/$(level)_$(mode).sdc $(SDC_SHARED) $(BUILD)/$(level)/$(HANDOFF_SET_$(level)).odb, \
		$(call handoff_env,$(level)) MODE=$(mode) $(PNR_RUN) flow/handoff/sdc.tcl)$(newline)))

# Derive the engine port budgets and measure them on flat timing of both levels
# The scan ports are measured in a scan shift session, after a functional session for the other ports
# that leaves its part of the table in the logs.
	$(foreach corner,slow fast,$(call handoff_step,,budgets_func_$(corner), \
		$(call handoff_flat_inputs,$(corner)) $(HANDOFF_DIR)/tdec_engine_func.sdc $(HANDOFF_BUDGET_SOURCES), \
		$(call handoff_budgets_env,$(corner),func) $(PNR_RUN) flow/handoff/budgets.tcl)$(newline)$(call handoff_step, \
		port_budgets_$(corner).txt,budgets_$(corner), \
		$(call handoff_flat_inputs,$(corner)) $(HANDOFF_DIR)/tdec_engine_scan_shift.sdc $(HANDOFF_BUDGET_SOURCES) \
		$(HANDOFF_LOGS)/port_budgets_$(corner)_func.part, \
		$(call handoff_budgets_env,$(corner),scan_shift) $(PNR_RUN) flow/handoff/budgets.tcl)$(newline))

# Run the two-level clock report
# A report with missed shares is still the report, because its misses stand in the pending list. Any other
# failure of the session fails the target.
	@for corner in slow fast; do \
		echo "handoff: clock report at $$corner"; \
		log=$(HANDOFF_LOGS)/clock_report_$$corner.log; \
		command="CORNER=$$corner $(HANDOFF_SETS) BUILD=$(BUILD) REPORT_DIR=$(HANDOFF_LOGS) $(PNR_RUN) scripts/clock_report.tcl"; \
		eval "$$command" > $$log 2>&1 || \
			tail -n 1 $$log | grep -Eq "^clock report: FAIL $$corner, [0-9]+ of [0-9]+ rows missed$$" || \
			{ tail -n 20 $$log; echo "handoff: FAIL clock report at $$corner"; exit 1; }; \
		tail -n 1 $$log; \
		for report in clock_$$corner.rpt clock_$${corner}_sinks.rpt; do \
			mv $(HANDOFF_LOGS)/$$report $(HANDOFF_DIR)/$$report || exit 1; \
			printf '%s\t%s\t%s\t%s\n' $$report clock_report_$$corner "$(call handoff_flat_inputs,$$corner)" \
				"$$command; mv $(HANDOFF_LOGS)/$$report $(HANDOFF_DIR)" >> $(HANDOFF_RECORDS); \
		done; \
	done

# List the views
	@$(PYTHON) scripts/handoff_manifest.py --build $(BUILD) --handoff $(HANDOFF_DIR) --records $(HANDOFF_RECORDS)

define newline


endef
