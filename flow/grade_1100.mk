# Speed grade 1.1 GHz (release 1.3): release 1.2's RTL, new layouts of both
# levels at 909 ps (specification, "Speed grade 1.1 GHz").
#
# The grade is the released flow run again in a build folder of its own,
# with the grade's constraints and settings: make is called once more with
# BUILD set to that folder, FLOW_GRADE naming the settings under
# flow/grade_1100/, and the grade's cell flavours. Every stage script,
# stage rule and check is the released one.
GRADE = $(BUILD)/grade_1100
GRADE_VTS ?= RVT LVT SLVT
GRADE_SLICE_SDC = constraints/ulysses_slice_1100.sdc
GRADE_DIR_SDC = constraints/ulysses_dir_1100.sdc

# The RTL is release 1.2's: the released sources with the ageing patch, as
# make writes them under $(AGEING_SRC).
GRADE_SLICE_RTL = $(AGEING_SLICE_RTL)
GRADE_DIR_RTL = $(patsubst %,$(AGEING_SRC)/%,$(DIR_RTL))

GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE) FLOW_GRADE=grade_1100 \
	FLOW_VTS='$(GRADE_VTS)' SLICE_SDC=$(GRADE_SLICE_SDC) DIR_SDC=$(GRADE_DIR_SDC) \
	SLICE_RTL='$(GRADE_SLICE_RTL)' DIR_RTL='$(GRADE_DIR_RTL)' \
	FLAT_SDC_func=$(GRADE_DIR_SDC) FLAT_SLICE_SDC_func=$(GRADE_SLICE_SDC) \
	SLICE_ROUTED=9_eco DIR_ROUTED=9_eco \
	FLAT_INPUTS=budget_eco CHECK_IR_LIMITS='slice 1.0 top 2.0' \
	CHECK_SIGNOFF_REPORTS='$(BUILD)/signoff/ulysses_slice_1100/report.json $(BUILD)/signoff/ulysses_dir_1100/report.json'

# Stages of the grade alone, in the make that builds it. Synthesis maps to
# RVT and LVT, and the flow's repairs keep to them too (settings); SLVT
# comes in at the ECO stages.
ifeq ($(FLOW_GRADE),grade_1100)
$(SLICE)/synth.v $(DIR)/synth.v: private FLOW_LIBS := $(foreach lib,$(FLOW_LIBS),$(if $(findstring _SLVT_,$(lib)),,$(lib)))

# The last violations are mended on the routed databases: the slice's area
# in place after its route, and the top's setup misses by SLVT after its
# flat stage. The final stages then take these.
$(SLICE)/9_eco.odb: $(call hashes,$(SLICE)/8_route.odb eco/grade_1100/slice.tcl eco/grade_1100/common.tcl \
		$(SLICE_TREE_SETUP))
	$(call layout,ulysses_slice,9_eco,eco/grade_1100/slice.tcl)

$(SLICE)/9_eco.odb: private export FLOW_FAST_LIBS := $(subst _SS_,_FF_,$(FLOW_LIBS))

$(DIR)/9_eco.odb: $(call hashes,$(DIR)/8_flat.odb eco/grade_1100/top.tcl eco/grade_1100/common.tcl \
		eco/margins.tcl $(SLICE_SDC) $(DIR_TREE_SETUP))
	$(call layout,ulysses_dir,9_eco,eco/grade_1100/top.tcl)

$(DIR)/9_eco.odb: private FLOW_LEFS := $(FLOW_LEFS) $(SLICE_LEF)
$(DIR)/9_eco.odb: private FLOW_LIBS := $(FLOW_LIBS) $(SLICE_LIB_SLOW)
$(DIR)/9_eco.odb: private export FLOW_FAST_LIBS := $(subst _SS_,_FF_,$(FLOW_LIBS)) $(SLICE_LIB_FAST)
$(DIR)/9_eco.odb: private export FLOW_SLICE_CLOCK := $(SLICE_CLOCK)
$(DIR)/9_eco.odb: private export ECO_SLICE_SDC := $(SLICE_SDC)
endif

# grade-TARGET makes TARGET of the released flow for the grade, such as
# grade-slice-place or grade-top-final.
.PHONY: grade-%
grade-%: $(AGEING_SRC)/done
	$(GRADE_MAKE) $*

# The grade's design descriptions: release 1.2's, with clk at 909 ps, so
# that every bench run takes the grade's period.
GRADE_SRC = $(GRADE)/src
GRADE_PERIOD_NS = 0.909
GRADE_JSONS = $(GRADE_SRC)/design.json $(GRADE_SRC)/designs/ulysses_slice.json

$(GRADE_JSONS): $(GRADE_SRC)/%: $(AGEING_SRC)/done $(call hashes,flow/grade_1100.mk)
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; source, target, period = sys.argv[1:]; d = json.load(open(source)); clocks = [c for c in d["clocks"] if c["port"] == "clk"]; assert len(clocks) == 1, "no single clk in " + source; clocks[0].update(period_ns=float(period), target_ns=float(period)); d["flow"]["sdc"] = [sdc.replace(".sdc", "_1100.sdc") for sdc in d["flow"]["sdc"]]; json.dump(d, open(target, "w"), indent=2)' \
		$(AGEING_SRC)/$* $@ $(GRADE_PERIOD_NS)

.PHONY: grade-sources
grade-sources: $(GRADE_JSONS)

# The project's own checks on the grade: flat timing and the targets that
# sign-off does not measure, on the grade's final layouts, then the scan
# shift through every chain of both levels' netlists at 100 MHz and the
# four-state run at the grade's period
GRADE_TOP_NETLIST = $(GRADE)/ulysses_dir_eco/final/final.v
GRADE_SLICE_NETLIST = $(GRADE)/ulysses_slice/views/ulysses_slice.v

.PHONY: grade-checks grade-scan-check grade-xcheck
grade-checks: $(AGEING_SRC)/done
	$(GRADE_MAKE) flat-timing check-targets

grade-scan-check:
	$(call scan_check,ulysses_slice,$(CHECK_DIR)/scan_slice_1100,,$(GRADE_SLICE_NETLIST))
	$(call scan_check,ulysses_dir,$(CHECK_DIR)/scan_top_1100,SCAN_TOP,$(GRADE_TOP_NETLIST) $(GRADE_SLICE_NETLIST))

grade-xcheck: $(GRADE_JSONS)
	$(MAKE) --no-print-directory xcheck BENCH_JSON=$(GRADE_SRC)/design.json BENCH_DIR=$(GRADE)/bench \
		XCHECK_DIR=$(CHECK_DIR)/xcheck_1100 \
		XCHECK_ARGS='+test=xcheck +reset_cycles=$(XCHECK_RESET_CYCLES) +period_ns=$(GRADE_PERIOD_NS)'

# The bus plan's section of the grade, from its flat run and routed layers
.PHONY: grade-bus-plan
grade-bus-plan: $(AGEING_SRC)/done
	$(GRADE_MAKE) flat-figures bus-layers
	python3 scripts/bus_plan_tables.py $(GRADE)/checks/flat/budget_eco $(GRADE)/checks/bus/budget_eco/layers.txt \
		doc/bus_plan.rst grade_1100

# The grade's strip, drawn as the released one is
.PHONY: grade-strip-picture
grade-strip-picture: $(AGEING_SRC)/done
	$(GRADE_MAKE) $(GRADE)/ulysses_dir_eco/strip.png
	cp $(GRADE)/ulysses_dir_eco/strip.png doc/images/ulysses_dir_1100_strip.png
