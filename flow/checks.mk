# The project's own checks across both levels: flat timing and the targets
# that sign-off does not measure

# The bad-input targets run make again with this file named, so a second
# reading is skipped.
ifndef FLAT_CHECKS_READ
FLAT_CHECKS_READ = 1
CHECKS = $(BUILD)/checks
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f flow/checks.mk

# Inputs are the final netlists and SPEFs of both levels: by default the
# top after its budget ECO (budget_eco), or the released top as it stood before
# it (final). Before they exist, FLAT_INPUTS=placed times the placed netlists
# on wire estimates, with ideal clocks, and every report says so.
FLAT_INPUTS ?= budget_eco
FLAT_MODES = func shift
FLAT_CORNERS = SS FF
FLAT_SDC_func = constraints/ulysses_dir.sdc
FLAT_SDC_shift = constraints/ulysses_dir_shift.sdc
FLAT_SLICE_SDC_func = constraints/ulysses_slice.sdc
FLAT_SLICE_SDC_shift = constraints/ulysses_slice_shift.sdc

# The top's port budgets count from a register of the top's own tree (top),
# so that nothing inside a slice can move them. The flat ECO stage's input
# set keeps the sign-off helper's register, nearest the mean over both
# levels (all), since its hold ends were found with it and the released top
# must rebuild as it was.
FLAT_REFERENCE ?= top

FLAT_TOP_NETLIST_final ?= $(DIR)/final/final.v
FLAT_TOP_SPEF_final ?= $(DIR)/final/final.spef
FLAT_SLICE_NETLIST_final ?= $(SLICE)/views/ulysses_slice.v
FLAT_SLICE_SPEF_final ?= $(SLICE)/views/ulysses_slice.spef
FLAT_CLOCKS_final = propagated

FLAT_TOP_NETLIST_budget_eco = $(ECO)/final/final.v
FLAT_TOP_SPEF_budget_eco = $(ECO)/final/final.spef
FLAT_SLICE_NETLIST_budget_eco = $(FLAT_SLICE_NETLIST_final)
FLAT_SLICE_SPEF_budget_eco = $(FLAT_SLICE_SPEF_final)
FLAT_CLOCKS_budget_eco = propagated

# The top's flat ECO stage reads a flat run on its ECO stage's netlist and
# extraction.
FLAT_TOP_NETLIST_eco = $(DIR)/8_eco.v
FLAT_TOP_SPEF_eco = $(DIR)/8_eco.spef
FLAT_SLICE_NETLIST_eco = $(FLAT_SLICE_NETLIST_final)
FLAT_SLICE_SPEF_eco = $(FLAT_SLICE_SPEF_final)
FLAT_CLOCKS_eco = propagated
FLAT_REFERENCE_eco = all

FLAT_TOP_NETLIST_placed = $(DIR)/5_place.v
FLAT_TOP_SPEF_placed = $(CHECKS)/placed/ulysses_dir.spef
FLAT_SLICE_NETLIST_placed = $(SLICE)/5_place.v
FLAT_SLICE_SPEF_placed = $(CHECKS)/placed/ulysses_slice.spef
FLAT_CLOCKS_placed = ideal

FLAT_RESULTS = $(CHECKS)/flat/$(FLAT_INPUTS)
FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode).$(corner)))
FLAT_FIGURES = $(foreach run,$(FLAT_RUNS),$(FLAT_RESULTS)/$(run)/figures.txt)

# Placed stand-in parasitics. They are estimated afresh on every call and
# name no other level's file as a prerequisite, so these checks never start
# a layout stage of their own.
$(CHECKS)/placed/ulysses_slice.spef: scripts/placed_parasitics.tcl FORCE
	$(call timing_session,scripts/placed_parasitics.tcl,$(CHECKS)/placed/ulysses_slice.log)

$(CHECKS)/placed/ulysses_slice.spef: private export PARASITICS_DB := $(SLICE)/5_place.odb
$(CHECKS)/placed/ulysses_slice.spef: private export PARASITICS_SPEF := $(CHECKS)/placed/ulysses_slice.spef

$(CHECKS)/placed/ulysses_dir.spef: scripts/placed_parasitics.tcl FORCE
	$(call timing_session,scripts/placed_parasitics.tcl,$(CHECKS)/placed/ulysses_dir.log)

$(CHECKS)/placed/ulysses_dir.spef: private FLOW_LEFS := $(FLOW_LEFS) $(SLICE_LEF)
$(CHECKS)/placed/ulysses_dir.spef: private FLOW_LIBS := $(FLOW_LIBS) $(SLICE_LIB_SLOW)
$(CHECKS)/placed/ulysses_dir.spef: private export PARASITICS_DB := $(DIR)/5_place.odb
$(CHECKS)/placed/ulysses_dir.spef: private export PARASITICS_SPEF := $(CHECKS)/placed/ulysses_dir.spef

FLAT_PLACED_SPEFS = $(CHECKS)/placed/ulysses_dir.spef $(CHECKS)/placed/ulysses_slice.spef

# $(call flat_session,MODE,CORNER): one mode at one corner, with that
# corner's libraries alone. The slice is linked from its netlist, so no
# Liberty view of it is read. Final inputs are not prerequisites, so that a
# missing one is reported by the script as a failure.
define flat_session
$(FLAT_RESULTS)/$(1).$(2)/figures.txt: scripts/flat_timing.tcl $(if $(filter placed,$(FLAT_INPUTS)),$(FLAT_PLACED_SPEFS)) FORCE
	$$(call timing_session,scripts/flat_timing.tcl,$(FLAT_RESULTS)/$(1).$(2)/session.log)

$(FLAT_RESULTS)/$(1).$(2)/figures.txt: private FLOW_LIBS := $(subst _SS_,_$(2)_,$(FLOW_LIBS))
$(FLAT_RESULTS)/$(1).$(2)/figures.txt: private export FLAT_MODE := $(1)
$(FLAT_RESULTS)/$(1).$(2)/figures.txt: private export FLAT_CORNER := $(2)
$(FLAT_RESULTS)/$(1).$(2)/figures.txt: private export FLAT_SDC := $(FLAT_SDC_$(1))
$(FLAT_RESULTS)/$(1).$(2)/figures.txt: private export FLAT_SLICE_SDC := $(FLAT_SLICE_SDC_$(1))
$(FLAT_RESULTS)/$(1).$(2)/figures.txt: private export FLAT_INPUTS := $(FLAT_INPUTS)
$(FLAT_RESULTS)/$(1).$(2)/figures.txt: private export FLAT_CLOCKS := $(FLAT_CLOCKS_$(FLAT_INPUTS))
$(FLAT_RESULTS)/$(1).$(2)/figures.txt: private export FLAT_REFERENCE := $(or $(FLAT_REFERENCE_$(FLAT_INPUTS)),$(FLAT_REFERENCE))
$(FLAT_RESULTS)/$(1).$(2)/figures.txt: private export FLAT_OUTPUT := $(FLAT_RESULTS)/$(1).$(2)
$(FLAT_RESULTS)/$(1).$(2)/figures.txt: private export FLAT_TOP_NETLIST := $(FLAT_TOP_NETLIST_$(FLAT_INPUTS))
$(FLAT_RESULTS)/$(1).$(2)/figures.txt: private export FLAT_TOP_SPEF := $(FLAT_TOP_SPEF_$(FLAT_INPUTS))
$(FLAT_RESULTS)/$(1).$(2)/figures.txt: private export FLAT_SLICE_NETLIST := $(FLAT_SLICE_NETLIST_$(FLAT_INPUTS))
$(FLAT_RESULTS)/$(1).$(2)/figures.txt: private export FLAT_SLICE_SPEF := $(FLAT_SLICE_SPEF_$(FLAT_INPUTS))
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

.PHONY: flat-timing flat-figures flat-timing-bad
flat-figures: $(FLAT_FIGURES)

flat-timing: $(FLAT_FIGURES)
	@echo "flat timing on $(FLAT_INPUTS) inputs ($(FLAT_CLOCKS_$(FLAT_INPUTS)) clocks):"
	@grep -h "^verdict" $^ | cut -d' ' -f2-
	@! grep -q "^verdict FAIL" $^

# Three bad inputs, each of which must stop the run: a slice SPEF that
# covers one net, a top SPEF that is not there, and slice constraints that
# set no output budget.
FLAT_BAD = $(CHECKS)/flat_bad
flat-timing-bad: $(FLAT_PLACED_SPEFS)
	@rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)
	@! $(CHECKS_MAKE) $(FLAT_BAD)/partial/func.SS/figures.txt FLAT_INPUTS=placed \
		FLAT_RESULTS=$(FLAT_BAD)/partial FLAT_SLICE_SPEF_placed=tests/cases/flat_timing_partial.spef \
		> $(FLAT_BAD)/partial.log 2>&1
	@grep "^FAIL parasitics" $(FLAT_BAD)/partial.log
	@! $(CHECKS_MAKE) $(FLAT_BAD)/missing/func.SS/figures.txt FLAT_INPUTS=placed \
		FLAT_RESULTS=$(FLAT_BAD)/missing FLAT_TOP_SPEF_placed=$(FLAT_BAD)/missing/ulysses_dir.spef \
		> $(FLAT_BAD)/missing.log 2>&1
	@grep "^FAIL inputs" $(FLAT_BAD)/missing.log
	@! $(CHECKS_MAKE) $(FLAT_BAD)/budget/func.SS/figures.txt FLAT_INPUTS=placed \
		FLAT_RESULTS=$(FLAT_BAD)/budget FLAT_SLICE_SDC_func=tests/cases/flat_timing_no_budget.sdc \
		> $(FLAT_BAD)/budget.log 2>&1
	@grep "^FAIL budgets" $(FLAT_BAD)/budget.log
	@echo "flat timing failed on all three bad inputs, as it must"

# Targets that sign-off does not measure, on the same inputs as flat timing
CHECK_TOP_DEF_final ?= $(DIR)/final/final.def
CHECK_SLICE_DEF_final ?= $(SLICE)/final/final.def
CHECK_TOP_DEF_budget_eco ?= $(ECO)/final/final.def
CHECK_SLICE_DEF_budget_eco ?= $(CHECK_SLICE_DEF_final)
CHECK_TOP_DEF_placed = $(DIR)/5_place.def
CHECK_SLICE_DEF_placed = $(SLICE)/5_place.def
# the sign-off reports of the same layouts; the newest of each level counts
CHECK_SIGNOFF_REPORTS_final = $(BUILD)/signoff/ulysses_slice/report.json $(BUILD)/signoff/ulysses_dir/report.json
CHECK_SIGNOFF_REPORTS_budget_eco = $(BUILD)/signoff/ulysses_slice/report.json \
	$(BUILD)/signoff/ulysses_dir-budget_eco/report.json
CHECK_SIGNOFF_REPORTS_placed = $(BUILD)/signoff/*/report.json
CHECK_SIGNOFF_REPORTS ?= $(CHECK_SIGNOFF_REPORTS_$(FLAT_INPUTS))
# each level's share of the IR drop, when it is not 1.5% each
CHECK_IR_LIMITS ?=

.PHONY: check-targets check-targets-bad
check-targets: private export CHECK_INPUTS := $(FLAT_INPUTS)
check-targets: private export CHECK_TOP_DEF := $(CHECK_TOP_DEF_$(FLAT_INPUTS))
check-targets: private export CHECK_SLICE_DEF := $(CHECK_SLICE_DEF_$(FLAT_INPUTS))
check-targets: private export CHECK_SLICE_LEF := $(SLICE_LEF)
check-targets: private export CHECK_SIGNOFF_REPORTS := $(CHECK_SIGNOFF_REPORTS)
check-targets: private export CHECK_FLAT := $(FLAT_RESULTS)
check-targets: private export CHECK_IR_LIMITS := $(CHECK_IR_LIMITS)
check-targets: $(FLAT_FIGURES)
	@$(call targets_check,)

# The bad case spoils both placed layouts (a wide channel, a crowded slice,
# SLVT cells) and reads sign-off reports and a flat run written to fail.
TARGETS_BAD = $(CHECKS)/targets_bad
check-targets-bad: private export CHECK_INPUTS := placed, spoiled by tests/cases/targets_bad.tcl
check-targets-bad: private export CHECK_TOP_DEF := $(CHECK_TOP_DEF_placed)
check-targets-bad: private export CHECK_SLICE_DEF := $(CHECK_SLICE_DEF_placed)
check-targets-bad: private export CHECK_SLICE_LEF := $(SLICE_LEF)
check-targets-bad: private export CHECK_SIGNOFF_REPORTS := tests/cases/targets_bad_signoff/*.json
check-targets-bad: private export CHECK_FLAT := tests/cases/targets_bad_flat
check-targets-bad:
	@mkdir -p $(TARGETS_BAD)
	@! $(call targets_check,tests/cases/targets_bad.tcl) > $(TARGETS_BAD)/check.log 2>&1
	@grep "^FAIL" $(TARGETS_BAD)/check.log
	@for item in utilization_slice utilization_top channels slvt_slice slvt_overall ir_slice ir_sum \
		clock_skew_SS clock_insertion_FF budget_func_SS budget_func_FF budget_shift_SS budget_shift_FF; do \
		grep -q "^FAIL $$item:" $(TARGETS_BAD)/check.log || { echo "the check missed the bad $$item"; exit 1; }; \
	done
	@echo "the target check failed on every spoiled item, as it must"

# Routed layers and repeater sites of the long buses, from the top's DEF
BUS_LAYERS = $(CHECKS)/bus/$(FLAT_INPUTS)/layers.txt
$(BUS_LAYERS): scripts/bus_layers.tcl FORCE
	$(call timing_session,scripts/bus_layers.tcl,$(dir $(BUS_LAYERS))layers.log)

$(BUS_LAYERS): private FLOW_LEFS := $(FLOW_LEFS) $(SLICE_LEF)
$(BUS_LAYERS): private export LAYERS_DEF := $(CHECK_TOP_DEF_$(FLAT_INPUTS))
$(BUS_LAYERS): private export LAYERS_OUTPUT := $(BUS_LAYERS)

# The layer figures must stop on a DEF without the four slices.
BUS_BAD = $(CHECKS)/bus_bad
.PHONY: bus-layers-bad
bus-layers-bad:
	@rm -rf $(BUS_BAD) && mkdir -p $(BUS_BAD)
	@! $(CHECKS_MAKE) $(BUS_BAD)/layers.txt BUS_LAYERS=$(BUS_BAD)/layers.txt \
		CHECK_TOP_DEF_$(FLAT_INPUTS)=$(CHECK_SLICE_DEF_$(FLAT_INPUTS)) > $(BUS_BAD)/run.log 2>&1
	@grep "^FAIL inputs" $(BUS_BAD)/run.log
	@echo "the layer figures failed on a DEF without the slices, as they must"

# The bus plan's tables, from the flat run and the layers of the same inputs
.PHONY: bus-plan bus-layers
bus-layers: $(BUS_LAYERS)

bus-plan: $(FLAT_FIGURES) $(BUS_LAYERS)
	python3 scripts/bus_plan_tables.py $(FLAT_RESULTS) $(BUS_LAYERS) doc/bus_plan.rst

# Output hold budget probe of the routed slice at each corner (bus plan, "The
# slice port budgets"): which outputs a minimum output delay of
# PROBE_MIN_OUTPUT ps would fail. It measures and decides nothing.
PROBE_MIN_OUTPUT ?= -50
PROBE_RESULTS = $(CHECKS)/output_hold_probe
PROBE_FIGURES = $(foreach corner,SS FF,$(PROBE_RESULTS)/$(corner).txt)
define probe_session
$(PROBE_RESULTS)/$(1).txt: scripts/output_hold_probe.tcl FORCE
	$$(call timing_session,scripts/output_hold_probe.tcl,$(PROBE_RESULTS)/$(1).log)
	@grep "^probe" $(PROBE_RESULTS)/$(1).log

$(PROBE_RESULTS)/$(1).txt: private FLOW_LIBS := $(subst _SS_,_$(1)_,$(FLOW_LIBS))
$(PROBE_RESULTS)/$(1).txt: private export PROBE_CORNER := $(1)
$(PROBE_RESULTS)/$(1).txt: private export PROBE_MIN_OUTPUT := $(PROBE_MIN_OUTPUT)
$(PROBE_RESULTS)/$(1).txt: private export PROBE_DB := $(SLICE)/final/final.odb
$(PROBE_RESULTS)/$(1).txt: private export PROBE_SPEF := $(SLICE)/final/final.spef
$(PROBE_RESULTS)/$(1).txt: private export PROBE_SDC := constraints/ulysses_slice.sdc
$(PROBE_RESULTS)/$(1).txt: private export PROBE_OUTPUT := $(PROBE_RESULTS)/$(1).txt
endef
$(eval $(call probe_session,SS))
$(eval $(call probe_session,FF))

.PHONY: output-hold-probe
output-hold-probe: $(PROBE_FIGURES)
endif
