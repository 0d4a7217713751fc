# Layout flow

PNR_LEVELS := tdec_engine tdec_top
PNR_STAGES := floorplan pdn place cts grt drt finish

# Tool command lines
# tools/tools.mk names the layout tool; without PNR_RUN from there, it is built from PNR_EXE.
# Pin the thread count: results repeat exactly only at a fixed count, and the signed-off layout
# (run L8) was built at 7.
PNR_THREADS ?= 7
ifeq ($(origin PNR_RUN),undefined)
PNR_RUN = $(PNR_EXE) -threads $(PNR_THREADS) -exit
endif
PICTURE_RUN ?= QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit
PNR_PYTHON ?= $(or $(PYTHON_EXE),python3)
PNR_ROUTE_CHECK := flow/check/route_check.tcl

# The timing ECO on the routed level writes the final set, which goes to integration, so CI builds it
PNR_CI_TARGETS = pnr-eco
PNR_SIGNOFF_TARGETS_tdec_engine = pnr-tdec_engine-eco
PNR_SIGNOFF_TARGETS_tdec_top = pnr-tdec_top-eco
FINAL_NETLIST_tdec_engine = $(BUILD)/tdec_engine/eco/tdec_engine.v
FINAL_NETLIST_tdec_top = $(BUILD)/tdec_top/eco/tdec_top.v

# Inputs of each level
PNR_NETLIST_tdec_engine ?= $(BUILD)/tdec_engine/synth/tdec_engine.v
PNR_NETLIST_tdec_top ?= $(BUILD)/tdec_top/synth/tdec_top.v
PNR_SDC_tdec_engine ?= constraints/tdec_engine_func.sdc
PNR_SDC_tdec_top ?= constraints/tdec_top_func.sdc
PNR_SHIFT_SDC_tdec_engine ?= constraints/tdec_engine_scan_shift.sdc
PNR_SHIFT_SDC_tdec_top ?= constraints/tdec_top_scan_shift.sdc

# The top reads the engine's abstract and stream, made from this stage of the engine
ENGINE_ABSTRACT_STAGE ?= eco
ENGINE_ABSTRACT := $(BUILD)/tdec_engine/abstract
ENGINE_GDS := $(BUILD)/tdec_engine/$(if $(filter eco,$(ENGINE_ABSTRACT_STAGE)),eco,final)/tdec_engine.gds

ENGINE_VIEWS := $(ENGINE_ABSTRACT)/tdec_engine.lef $(ENGINE_ABSTRACT)/tdec_engine_slow_clock.txt \
    $(foreach corner,slow fast typ,$(ENGINE_ABSTRACT)/tdec_engine_$(corner).lib)

pnr_env = LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) NETLIST=$(PNR_NETLIST_$(1)) SDC_FUNC=$(PNR_SDC_$(1)) SDC_SHIFT=$(PNR_SHIFT_SDC_$(1)) PNR_HOOKS=$(PNR_HOOKS) \
    ENGINE_ABSTRACT=$(ENGINE_ABSTRACT) ENGINE_GDS=$(ENGINE_GDS) \
    PNR_PYTHON="$(PNR_PYTHON)"

# Run one stage of one level, keeping its log
define pnr_stage
@case "$(firstword $(PNR_RUN))" in ""|-*) echo "PNR_RUN or PNR_EXE must name the layout tool"; exit 1;; esac
@mkdir -p $(BUILD)/$(1)/logs
@echo "layout: $(1) $(2)"
@$(call pnr_env,$(1)) $(PNR_RUN) flow/$(2)/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 || \
    { tail -n 30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
@grep -h "^stage $(2) took" $(BUILD)/$(1)/logs/$(2).log
endef

# Scripts of a stage: the common ones and the level's own settings, never the other level's
pnr_own_tdec_engine := flow/floorplan/engine_plan.tcl
pnr_own_tdec_top := flow/floorplan/top_plan.tcl flow/cts/engine_clocks.tcl flow/grt/engine_diodes.tcl \
    flow/eco/engine_ports.tcl
pnr_other = $(filter-out $(1),$(PNR_LEVELS))
pnr_scripts = $(filter-out $(foreach other,$(call pnr_other,$(2)),flow/$(1)/$(other).tcl $(pnr_own_$(other))), \
    $(wildcard flow/common/*.tcl flow/$(1)/*.tcl flow/$(1)/*.py $(PNR_HOOKS)/*.tcl)) $(pnr_extra_$(1)_$(2))

# Each stage runs again when the content of its inputs changes, not their dates: a stamp holds the hashes
# of the stage's scripts, of the files it reads from outside the flow, and of the stamp of the stage before,
# and is rewritten only when that content changes. A fresh checkout thus keeps a build that is up to date.
# Stamps: $(1) level, $(2) stage, $(3) stamp or files before it
define pnr_stamp
$(BUILD)/$(1)/stamps/$(2).sha256: FORCE $(3)
	$$(call stamp,$(3) $(call pnr_scripts,$(2),$(1)),$(PNR_VERSION) threads $(PNR_THREADS))
endef

define pnr_level
$(call pnr_stamp,$(1),floorplan,$(PNR_NETLIST_$(1)) $(PNR_SDC_$(1)) $(2))
$(call pnr_stamp,$(1),pdn,$(BUILD)/$(1)/stamps/floorplan.sha256)
$(call pnr_stamp,$(1),place,$(BUILD)/$(1)/stamps/pdn.sha256)
$(call pnr_stamp,$(1),cts,$(BUILD)/$(1)/stamps/place.sha256)
$(call pnr_stamp,$(1),grt,$(BUILD)/$(1)/stamps/cts.sha256)
$(call pnr_stamp,$(1),drt,$(BUILD)/$(1)/stamps/grt.sha256)
$(call pnr_stamp,$(1),finish,$(BUILD)/$(1)/stamps/drt.sha256 $(3))
$(call pnr_stamp,$(1),eco,$(BUILD)/$(1)/stamps/finish.sha256 $(PNR_SHIFT_SDC_$(1)) $(3))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/stamps/floorplan.sha256
	$$(call pnr_stage,$(1),floorplan)

$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/floorplan.odb $(BUILD)/$(1)/stamps/pdn.sha256
	$$(call pnr_stage,$(1),pdn)

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/pdn.odb $(BUILD)/$(1)/stamps/place.sha256
	$$(call pnr_stage,$(1),place)

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/place.odb $(BUILD)/$(1)/stamps/cts.sha256
	$$(call pnr_stage,$(1),cts)

$(BUILD)/$(1)/grt.odb: $(BUILD)/$(1)/cts.odb $(BUILD)/$(1)/stamps/grt.sha256
	$$(call pnr_stage,$(1),grt)

$(BUILD)/$(1)/drt.odb: $(BUILD)/$(1)/grt.odb $(BUILD)/$(1)/stamps/drt.sha256
	$$(call pnr_stage,$(1),drt)

$(BUILD)/$(1)/finish.odb: $(BUILD)/$(1)/drt.odb $(BUILD)/$(1)/stamps/finish.sha256
	$$(call pnr_stage,$(1),finish)

# Timing ECO on the routed level, with its own final set in $(BUILD)/$(1)/eco/
$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/finish.odb $(BUILD)/$(1)/stamps/eco.sha256
	$$(call pnr_stage,$(1),eco)

# Hold the ECO set to routing and timing, less what the pending list names
$(BUILD)/$(1)/eco.checked: $(BUILD)/$(1)/eco.odb $(PNR_ROUTE_CHECK) signoff/pending
	@rm -f $$@
	@tclsh $(PNR_ROUTE_CHECK) $(1) $(BUILD)/$(1)/reports eco signoff/pending
	@touch $$@

pnr-$(1)-eco: $(BUILD)/$(1)/eco.checked

$(foreach stage,$(PNR_STAGES) eco,$(BUILD)/$(1)/$(stage).def): $(BUILD)/$(1)/%.def: $(BUILD)/$(1)/%.odb

$(foreach stage,$(PNR_STAGES),pnr-$(1)-$(stage)): pnr-$(1)-%: $(BUILD)/$(1)/%.odb

# Picture of a stage
$(BUILD)/$(1)/pictures/%.png: $(BUILD)/$(1)/%.def scripts/layout_picture.tcl
	@mkdir -p $$(@D)
	@echo "picture: $(1) $$*"
	@LEVEL=$(1) DEF=$$< PNG=$$@ ENGINE_ABSTRACT=$(ENGINE_ABSTRACT) $(PICTURE_RUN) scripts/layout_picture.tcl \
	    > $(BUILD)/$(1)/logs/picture_$$*.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/logs/picture_$$*.log; exit 1; }

pnr-picture-$(1): $(BUILD)/$(1)/pictures/finish.png

# Floorplan and scan check on the placed design, and on the final set
pnr-check-$(1): $(BUILD)/$(1)/place.def
	@LEVEL=$(1) DEF=$$< ENGINE_ABSTRACT=$(ENGINE_ABSTRACT) $(PNR_RUN) scripts/check_floorplan.tcl

pnr-check-$(1)-eco: $(BUILD)/$(1)/eco.checked
	@LEVEL=$(1) DEF=$(BUILD)/$(1)/eco/$(1).def ENGINE_ABSTRACT=$(ENGINE_ABSTRACT) $(PNR_RUN) scripts/check_floorplan.tcl

.PHONY: $(foreach stage,$(PNR_STAGES) eco,pnr-$(1)-$(stage)) pnr-picture-$(1) pnr-check-$(1) pnr-check-$(1)-eco
endef

$(eval $(call pnr_level,tdec_engine,,))
$(eval $(call pnr_level,tdec_top,$(ENGINE_VIEWS),$(ENGINE_GDS)))

$(BUILD)/tdec_engine/final/tdec_engine.gds: $(BUILD)/tdec_engine/finish.odb
$(BUILD)/tdec_engine/eco/tdec_engine.gds: $(BUILD)/tdec_engine/eco.odb

# Engine abstract for the top, one corner a session
$(eval $(call pnr_stamp,tdec_engine,abstract,$(BUILD)/tdec_engine/stamps/$(ENGINE_ABSTRACT_STAGE).sha256))
$(ENGINE_ABSTRACT)/tdec_engine_%.lib: $(BUILD)/tdec_engine/$(ENGINE_ABSTRACT_STAGE).odb \
    $(BUILD)/tdec_engine/stamps/abstract.sha256
	@mkdir -p $(BUILD)/tdec_engine/logs
	@echo "layout: tdec_engine abstract $*"
	@$(call pnr_env,tdec_engine) ABSTRACT_STAGE=$(ENGINE_ABSTRACT_STAGE) CORNERS=$* $(PNR_RUN) \
	    flow/abstract/abstract.tcl > $(BUILD)/tdec_engine/logs/abstract_$*.log 2>&1 || \
	    { tail -n 30 $(BUILD)/tdec_engine/logs/abstract_$*.log; exit 1; }

$(ENGINE_ABSTRACT)/tdec_engine.lef $(ENGINE_ABSTRACT)/tdec_engine_slow_clock.txt: $(ENGINE_ABSTRACT)/tdec_engine_slow.lib

# Whole levels
pnr-engine: pnr-tdec_engine-finish
pnr-top: pnr-tdec_top-finish
pnr: pnr-engine pnr-top
pnr-eco: pnr-tdec_engine-eco pnr-tdec_top-eco
pnr-placed: pnr-tdec_engine-place pnr-tdec_top-place
pnr-pictures: $(foreach level,$(PNR_LEVELS),pnr-picture-$(level))
pnr-check: $(foreach level,$(PNR_LEVELS),pnr-check-$(level) pnr-check-$(level)-eco)

# The check must fail on a known-bad floorplan, on exactly the listed items, and on bad copies of the routed
# top that are made from the build's final set when the test runs. A build without a routed top fails
# this target, since the top cases cannot run there.
PNR_BAD_CASE := tests/cases/floorplan_bad
PNR_BAD_TOP_DEF ?= $(BUILD)/tdec_top/eco/tdec_top.def
pnr-check-test:
	@mkdir -p $(BUILD)/tests
	@echo "floorplan check: known-bad engine floorplan, expecting failures"
	@if LEVEL=tdec_engine DEF=$(PNR_BAD_CASE)/tdec_engine.def $(PNR_RUN) scripts/check_floorplan.tcl \
	    > $(BUILD)/tests/floorplan_bad.log 2>&1; then \
	    echo "floorplan check passed a bad floorplan"; exit 1; fi
	@sed -n 's/^check: \(.*\): FAIL .*/\1/p' $(BUILD)/tests/floorplan_bad.log > $(BUILD)/tests/floorplan_bad.failures
	@if diff $(PNR_BAD_CASE)/expected_failures.txt $(BUILD)/tests/floorplan_bad.failures; then \
	    echo "floorplan check: 1 passed, 0 failed"; \
	else echo "floorplan check: 0 passed, 1 failed"; exit 1; fi
	@echo "floorplan check: bad copies of the routed top, expecting failures"
	@BUILD=$(BUILD) DEF=$(PNR_BAD_TOP_DEF) ENGINE_ABSTRACT=$(ENGINE_ABSTRACT) WORK=$(BUILD)/tests/floorplan_top \
	    PNR_RUN="$(PNR_RUN)" bash $(PNR_BAD_CASE)/top_cases.sh

# The route check must fail on each bad report set, and pass a listed miss
pnr-route-check-test:
	@WORK=$(BUILD)/tests/route_check tests/cases/route_check_bad/run.sh

pnr-check-test: pnr-route-check-test

.PHONY: pnr-engine pnr-top pnr pnr-eco pnr-placed pnr-pictures pnr-check pnr-check-test pnr-route-check-test
