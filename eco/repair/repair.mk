# Release 1.6.1: repairs of the top level's data-buffer drain and control
# bridge on release 1.6 (specification, "Top-level repairs (release
# 1.6.1)"). The slice is release 1.6's, byte for byte. The top's RTL changes,
# so the top is laid out again with the grade's flow and release 1.4's spare
# stage, on the release 1.6 slice's views.
REPAIR = $(BUILD)/repair
REPAIR_SRC = $(REPAIR)/src
REPAIR_PATCHES = $(POWER_PATCHES) $(wildcard eco/repair/rtl.patch) $(wildcard eco/repair/tb.patch)

# release 1.2's sources with the patches of releases 1.5, 1.6 and 1.6.1
$(REPAIR_SRC)/done: $(AGEING_SRC)/done $(call hashes,$(REPAIR_PATCHES) eco/window/window.mk)
	$(call window_sources,$(REPAIR_SRC),$(REPAIR_PATCHES))

# the bench patch alone on release 1.6's RTL, where the new runs must fail
REPAIR_OLD_SRC = $(REPAIR)/old
$(REPAIR_OLD_SRC)/done: $(AGEING_SRC)/done $(call hashes,$(POWER_PATCHES) $(wildcard eco/repair/tb.patch) eco/window/window.mk)
	$(call window_sources,$(REPAIR_OLD_SRC),$(POWER_PATCHES) $(wildcard eco/repair/tb.patch))

repair_rtl = $(foreach file,$(1),$(REPAIR_SRC)/rtl/$(lastword $(subst /rtl/, ,/$(file))))
REPAIR_SLICE_RTL = $(call repair_rtl,$(SLICE_RTL))
REPAIR_DIR_RTL = $(call repair_rtl,$(DIR_RTL))
$(sort $(REPAIR_SLICE_RTL) $(REPAIR_DIR_RTL)): $(REPAIR_SRC)/done ;

include eco/repair/bench.mk

.PHONY: repair-sources repair-bench
repair-sources: $(REPAIR_SRC)/done $(REPAIR_OLD_SRC)/done

# every run of the bench on the repaired RTL
repair-bench: $(REPAIR_SRC)/done
	$(MAKE) --no-print-directory bench BENCH_JSON=$(REPAIR_SRC)/design.json BENCH_DIR=$(REPAIR)/bench

# The top's new layout: the grade's flow, its budget ECO and release 1.4's
# spare stage, run as for release 1.4's top in a build folder of its own,
# on the repaired RTL and on the release 1.6 slice's views, netlist,
# extraction and GDS, which stand in for the slice that the grade's make
# would otherwise build there.
REPAIR_TOP = $(GRADE)/top_r161
REPAIR_SLICE = $(GRADE)/ulysses_slice_r16

# The drain's six beat registers and their select take about 500 um2 more
# than release 1.6's three, which would put the top region near 59%, so each
# channel gives seven steps of the slices' 0.432 um grid to the top region:
# channels of 6.804 um and a top region 12.096 um wider, on the same outline
# (specification, "Top-level repairs (release 1.6.1)"). With six steps the
# routed region stood at 54.06% after recovery by flavour.
REPAIR_CHANNEL_CUT = 7
REPAIR_CHANNEL_FILE = $(GRADE)/repair.channel
REPAIR_MAKE = FLOW_CHANNEL_CUT=$(REPAIR_CHANNEL_CUT) $(MAKE) --no-print-directory FLOW_CHANNEL_SETTING=$(REPAIR_CHANNEL_FILE) BUILD=$(REPAIR_TOP) FLOW_GRADE=grade_1100 \
	FLOW_VTS='$(GRADE_VTS)' SLICE_SDC=$(GRADE_SLICE_SDC) DIR_SDC=$(GRADE_DIR_SDC) \
	SLICE_RTL='$(REPAIR_SLICE_RTL)' DIR_RTL='$(REPAIR_DIR_RTL)' \
	FLAT_SDC_func=$(GRADE_DIR_SDC) FLAT_SLICE_SDC_func=$(GRADE_SLICE_SDC) \
	SLICE_ROUTED=9_eco DIR_ROUTED=9_eco FLAT_INPUTS=budget_eco CHECK_IR_LIMITS='slice 1.0 top 2.0' \
	SLICE_VIEWS=$(REPAIR_SLICE)/views SLICE_GDS=$(REPAIR_SLICE)/final/final.gds \
	FLAT_SLICE_NETLIST_final=$(REPAIR_SLICE)/views/ulysses_slice.v \
	FLAT_SLICE_SPEF_final=$(REPAIR_SLICE)/views/ulysses_slice.spef

# repair-top-TARGET makes TARGET of the released flow for the new top, such
# as repair-top-top-place or repair-top-eco-final
ifneq ($(FLOW_GRADE),grade_1100)
$(REPAIR_CHANNEL_FILE): FORCE
	$(call setting,$@,$(REPAIR_CHANNEL_CUT))
endif

.PHONY: repair-top-%
repair-top-%: $(REPAIR_SRC)/done $(REPAIR_CHANNEL_FILE)
	test -f $(REPAIR_SLICE)/views/final.done || $(MAKE) --no-print-directory power-views
	$(REPAIR_MAKE) $*

# The spare stage, final stage, timing and hand-off views of the new top, in
# the grade's make, as release 1.4's spare stage did for the grade's top,
# with the release 1.6 slice in its four places
ifeq ($(FLOW_GRADE),grade_1100)
REPAIR_DIR = $(BUILD)/ulysses_dir_r161
REPAIR_DIR_START = $(BUILD)/top_r161/ulysses_dir_eco/final
REPAIR_SLICE_VIEWS = $(BUILD)/ulysses_slice_r16/views
REPAIR_SLICE_LEF = $(REPAIR_SLICE_VIEWS)/ulysses_slice.lef
REPAIR_SLICE_CLOCK = $(foreach corner,SS FF,$(REPAIR_SLICE_VIEWS)/ulysses_slice_clock_$(corner).txt)
REPAIR_THREADS = 4

# The spare stage as for release 1.4's top, with settings of the new layout.
# Beat registers fill the data buffer's area, and their leaves keep 4.8 to
# 5.6 ps of hold, so the grid group in the west half of the north rows
# finds its nearest leaf that keeps 4.5 ps only 27.6 um from the leaf's
# driver. Area is won back by flavour down to 53.85%, since rows legalized
# and nets routed again after it added 0.07 points in the first layouts,
# and the stage stops over 54%.
REPAIR_LEAF_HOLD = 4.5
REPAIR_LEAF_REACH = 30
REPAIR_UTILIZATION = 53.85
REPAIR_UTILIZATION_LIMIT = 54.0

REPAIR_STAGES = $(addprefix $(REPAIR_DIR)/,1_spare.odb final/final.odb)
REPAIR_DIR_REPORTS_LIST = $(foreach mode,func shift,$(foreach corner,SS FF,$(REPAIR_DIR)/final.$(mode).$(corner).timing.txt))
REPAIR_DIR_LIBS = $(foreach corner,SS FF TT,$(REPAIR_DIR)/views/ulysses_dir_$(corner).lib)
$(REPAIR_STAGES): private THREADS := $(REPAIR_THREADS)
$(REPAIR_STAGES): private export SPARE_LEAF_SINKS := $(SPARE_LEAF_SINKS)
$(REPAIR_STAGES): private export SPARE_LEAF_SETUP := $(SPARE_LEAF_SETUP)
$(REPAIR_STAGES): private export SPARE_LEAF_HOLD := $(REPAIR_LEAF_HOLD)
$(REPAIR_STAGES): private export SPARE_LEAF_REACH := $(REPAIR_LEAF_REACH)
$(REPAIR_STAGES): private export SPARE_UTILIZATION_LIMIT := $(REPAIR_UTILIZATION_LIMIT)
$(REPAIR_STAGES): private export SPARE_UTILIZATION := $(REPAIR_UTILIZATION)
$(REPAIR_STAGES): private export SPARE_RECOVERY_SETUP := $(SPARE_RECOVERY_SETUP)
$(REPAIR_STAGES): private export SPARE_RECOVERY_HOLD := $(SPARE_RECOVERY_HOLD)
$(REPAIR_STAGES): private export SPARE_RECOVERY_SLEW := $(SPARE_RECOVERY_SLEW)
$(REPAIR_STAGES): private export SPARE_FIX_SLACK := $(SPARE_FIX_SLACK)
$(REPAIR_STAGES): private export FLOW_ROUTED := 1_spare
$(REPAIR_STAGES) $(REPAIR_DIR_REPORTS_LIST) $(REPAIR_DIR_VIEWS)/ulysses_dir.lef $(REPAIR_DIR_LIBS): \
	private export FLOW_CHANNEL_CUT := $(REPAIR_CHANNEL_CUT)
$(REPAIR_STAGES): private export FLOW_SETTINGS := ulysses_dir
$(REPAIR_STAGES): private FLOW_LEFS := $(FLOW_LEFS) $(REPAIR_SLICE_LEF)
$(REPAIR_STAGES): private FLOW_LIBS := $(FLOW_LIBS) $(REPAIR_SLICE_VIEWS)/ulysses_slice_SS.lib
$(REPAIR_STAGES): private export FLOW_FAST_LIBS := $(subst _SS_,_FF_,$(FLOW_LIBS)) \
	$(REPAIR_SLICE_VIEWS)/ulysses_slice_FF.lib
$(REPAIR_STAGES): private export FLOW_SLICE_CLOCK := $(REPAIR_SLICE_CLOCK)

$(BUILD)/repair.targets: FORCE
	$(call setting,$@,$(REPAIR_LEAF_HOLD) $(REPAIR_LEAF_REACH) $(REPAIR_UTILIZATION) $(REPAIR_UTILIZATION_LIMIT))

$(BUILD)/repair.channel: FORCE
	$(call setting,$@,$(REPAIR_CHANNEL_CUT))

$(REPAIR_DIR)/1_spare.odb: $(call hashes,$(REPAIR_DIR_START)/final.odb $(REPAIR_DIR_START)/final.spef \
		$(SPARE_SCRIPTS) eco/spare/ulysses_dir.tcl $(DIR_TREE_SETUP) $(BUILD)/repair.channel) $(REPAIR_SLICE_VIEWS)/final.done \
		$(BUILD)/spare.targets $(BUILD)/repair.targets
	$(call layout,ulysses_dir_r161,1_spare,eco/spare/spare.tcl)

$(REPAIR_DIR)/1_spare.odb: private export SPARE_START := $(REPAIR_DIR_START)
$(REPAIR_DIR)/1_spare.def $(REPAIR_DIR)/1_spare.v: $(REPAIR_DIR)/1_spare.odb ;

$(REPAIR_DIR)/final/final.odb: $(call hashes,$(REPAIR_DIR)/1_spare.odb flow/ulysses_dir/final.tcl $(DIR_TREE_SETUP)) \
		$(REPAIR_SLICE_VIEWS)/final.done
	$(call layout,ulysses_dir_r161,final,flow/ulysses_dir/final.tcl)
	$(call stream,$(REPAIR_DIR)/final/final.odb,$(REPAIR_DIR)/final/final.gds,$(FLOW_GDS) $(BUILD)/ulysses_slice_r16/final/final.gds,fakeram7_.*)

$(REPAIR_DIR)/final/final.gds: private FLOW_LEFS := $(FLOW_LEFS) $(REPAIR_SLICE_LEF)

$(REPAIR_DIR)/final/final.v $(REPAIR_DIR)/final/final.spef $(REPAIR_DIR)/final/final.gds \
	$(REPAIR_DIR)/final/final.def: $(REPAIR_DIR)/final/final.odb ;

# final timing of the top, a mode at one corner in each session
define repair_dir_corner
$(REPAIR_DIR)/final.$(1).$(2).timing.txt: $(call hashes,$(REPAIR_DIR)/final/final.odb flow/ulysses_dir/timing.tcl \
		$(DIR_TREE_SETUP) $(REPAIR_SLICE_VIEWS)/ulysses_slice_$(2).lib) $(REPAIR_SLICE_VIEWS)/final.done $(3)
	$$(call layout,ulysses_dir_r161,timing,flow/ulysses_dir/timing.tcl)
	@cp $(REPAIR_DIR)/timing.log $(REPAIR_DIR)/final.$(1).$(2).log

$(REPAIR_DIR)/final.$(1).$(2).timing.txt: private THREADS := $(REPAIR_THREADS)
$(REPAIR_DIR)/final.$(1).$(2).timing.txt: private FLOW_LEFS := $(FLOW_LEFS) $(REPAIR_SLICE_LEF)
$(REPAIR_DIR)/final.$(1).$(2).timing.txt: private FLOW_LIBS := $(subst _SS_,_$(2)_,$(FLOW_LIBS)) \
	$(REPAIR_SLICE_VIEWS)/ulysses_slice_$(2).lib
$(REPAIR_DIR)/final.$(1).$(2).timing.txt: private export FLOW_MODE := $(1)
$(REPAIR_DIR)/final.$(1).$(2).timing.txt: private export FLOW_CORNER := $(2)
endef

$(eval $(call repair_dir_corner,func,SS,))
$(eval $(call repair_dir_corner,func,FF,$(REPAIR_DIR)/final.func.SS.timing.txt))
$(eval $(call repair_dir_corner,shift,SS,$(REPAIR_DIR)/final.func.FF.timing.txt))
$(eval $(call repair_dir_corner,shift,FF,$(REPAIR_DIR)/final.shift.SS.timing.txt))
REPAIR_DIR_REPORTS = $(foreach mode,func shift,$(foreach corner,SS FF,$(REPAIR_DIR)/final.$(mode).$(corner).timing.txt))

# hand-off views of the top under views/
REPAIR_DIR_VIEWS = $(REPAIR_DIR)/views
REPAIR_DIR_VIEW_FILES = $(addprefix $(REPAIR_DIR_VIEWS)/ulysses_dir,.gds .lef _SS.lib _FF.lib _TT.lib .v .spef .sdc _shift.sdc)

$(REPAIR_DIR_VIEWS)/ulysses_dir.sdc: $(call hashes,$(DIR_SDC))
	@mkdir -p $(@D)
	cp $(DIR_SDC) $@

$(REPAIR_DIR_VIEWS)/ulysses_dir_shift.sdc: $(call hashes,$(DIR_SHIFT_SDC))
	@mkdir -p $(@D)
	cp $(DIR_SHIFT_SDC) $@

$(REPAIR_DIR_VIEWS)/timing.sdc: $(DIR_SDC)
	@mkdir -p $(@D)
	@grep -v '^ *set_driving_cell' $< > $@
	@! grep -q set_driving_cell $@

$(REPAIR_DIR_VIEWS)/ulysses_dir.lef: $(call hashes,$(REPAIR_DIR)/final/final.odb flow/ulysses_dir/abstract.tcl)
	@mkdir -p $(@D)
	$(call layout,ulysses_dir_r161,abstract,flow/ulysses_dir/abstract.tcl)

$(REPAIR_DIR_VIEWS)/ulysses_dir.lef: private THREADS := $(REPAIR_THREADS)
$(REPAIR_DIR_VIEWS)/ulysses_dir.lef: private FLOW_LEFS := $(FLOW_LEFS) $(REPAIR_SLICE_LEF)
$(REPAIR_DIR_VIEWS)/ulysses_dir.lef: private export VIEW_OUTPUT := $(REPAIR_DIR_VIEWS)/ulysses_dir.lef

define repair_dir_liberty
$(REPAIR_DIR_VIEWS)/ulysses_dir_$(1).lib: $(call hashes,$(REPAIR_DIR)/final/final.odb flow/ulysses_dir/liberty.tcl \
		$(DIR_SETUP) $(REPAIR_SLICE_VIEWS)/ulysses_slice_$(1).lib) $(REPAIR_DIR_VIEWS)/timing.sdc \
		$(REPAIR_SLICE_VIEWS)/final.done $(2)
	$$(call layout,ulysses_dir_r161,liberty,flow/ulysses_dir/liberty.tcl)
	@cp $(REPAIR_DIR)/liberty.log $(REPAIR_DIR_VIEWS)/ulysses_dir_$(1).log

$(REPAIR_DIR_VIEWS)/ulysses_dir_$(1).lib: private THREADS := $(REPAIR_THREADS)
$(REPAIR_DIR_VIEWS)/ulysses_dir_$(1).lib: private FLOW_LEFS := $(FLOW_LEFS) $(REPAIR_SLICE_LEF)
$(REPAIR_DIR_VIEWS)/ulysses_dir_$(1).lib: private FLOW_LIBS := $(subst _SS_,_$(1)_,$(FLOW_LIBS)) \
	$(REPAIR_SLICE_VIEWS)/ulysses_slice_$(1).lib
$(REPAIR_DIR_VIEWS)/ulysses_dir_$(1).lib: private export VIEW_CORNER := $(1)
$(REPAIR_DIR_VIEWS)/ulysses_dir_$(1).lib: private export VIEW_SDC := $(REPAIR_DIR_VIEWS)/timing.sdc
$(REPAIR_DIR_VIEWS)/ulysses_dir_$(1).lib: private export VIEW_OUTPUT := $(REPAIR_DIR_VIEWS)/ulysses_dir_$(1).lib
endef

$(eval $(call repair_dir_liberty,SS,))
$(eval $(call repair_dir_liberty,FF,$(REPAIR_DIR_VIEWS)/ulysses_dir_SS.lib))
$(eval $(call repair_dir_liberty,TT,$(REPAIR_DIR_VIEWS)/ulysses_dir_FF.lib))

$(REPAIR_DIR_VIEWS)/ulysses_dir.v: $(call hashes,$(REPAIR_DIR)/final/final.v)
	@mkdir -p $(@D)
	cp $(REPAIR_DIR)/final/final.v $@

$(REPAIR_DIR_VIEWS)/ulysses_dir.spef: $(call hashes,$(REPAIR_DIR)/final/final.spef)
	@mkdir -p $(@D)
	cp $(REPAIR_DIR)/final/final.spef $@

$(REPAIR_DIR_VIEWS)/ulysses_dir.gds: $(call hashes,$(REPAIR_DIR)/final/final.gds)
	@mkdir -p $(@D)
	cp $(REPAIR_DIR)/final/final.gds $@

.PHONY: r161-top-spare r161-top-final r161-top-reports r161-top-views
r161-top-spare: $(REPAIR_DIR)/1_spare.odb
r161-top-final: $(REPAIR_DIR)/final/final.odb
r161-top-reports: $(REPAIR_DIR_REPORTS)
r161-top-views: $(REPAIR_DIR_VIEW_FILES)
endif

# repair-rTARGET makes rTARGET of the grade for release 1.6.1, such as
# repair-r161-top-final, once the new top's budget ECO is done
.PHONY: repair-r161-%
repair-r161-%: $(REPAIR_SRC)/done
	$(MAKE) --no-print-directory repair-top-eco-final
	$(GRADE_MAKE) WINDOW=$(WINDOW) POWER=$(POWER) r161-$*

# The new top's placed netlist, scan chains stitched, against the repaired
# RTL, with the slice as a black box, as in the top's synthesis
REPAIR_PLACED = $(REPAIR_TOP)/ulysses_dir/5_place.v
REPAIR_EQUIVALENCE = $(REPAIR)/equivalence
.PHONY: repair-top-equivalence
repair-top-equivalence: $(REPAIR_SRC)/done
	$(MAKE) --no-print-directory repair-top-top-place
	$(call equivalence,ulysses_dir,$(REPAIR_DIR_RTL),$(REPAIR_PLACED),$(REPAIR_TOP)/ulysses_dir/stages,$(REPAIR_EQUIVALENCE),,clk cfg_clk,ulysses_slice,rst_n cfg_rst_n)

repair-top-equivalence: private THREADS := 8

# The project's own checks on release 1.6.1: flat timing and the targets on
# both levels' final layouts, with the release 1.6 slice's views. They read
# the top's settings, so the channel cut goes with them.
FLAT_TOP_NETLIST_repair = $(BUILD)/ulysses_dir_r161/final/final.v
FLAT_TOP_SPEF_repair = $(BUILD)/ulysses_dir_r161/final/final.spef
FLAT_SLICE_NETLIST_repair = $(BUILD)/ulysses_slice_r16/views/ulysses_slice.v
FLAT_SLICE_SPEF_repair = $(BUILD)/ulysses_slice_r16/views/ulysses_slice.spef
FLAT_CLOCKS_repair = propagated
CHECK_TOP_DEF_repair = $(BUILD)/ulysses_dir_r161/final/final.def
CHECK_SLICE_DEF_repair = $(BUILD)/ulysses_slice_r16/final/final.def
CHECK_SIGNOFF_REPORTS_repair = $(BUILD)/signoff/ulysses_slice_r161/report.json $(BUILD)/signoff/ulysses_dir_r161/report.json

# The bus plan's section of release 1.6.1, from the same flat run and the
# routed layers of the new top
.PHONY: repair-bus-plan
repair-bus-plan: $(AGEING_SRC)/done $(REPAIR_SRC)/done
	FLOW_CHANNEL_CUT=$(REPAIR_CHANNEL_CUT) $(GRADE_MAKE) WINDOW=$(WINDOW) POWER=$(POWER) flat-figures bus-layers \
		FLAT_INPUTS=repair SLICE_VIEWS=$(REPAIR_SLICE)/views
	python3 scripts/bus_plan_tables.py $(GRADE)/checks/flat/repair $(GRADE)/checks/bus/repair/layers.txt \
		doc/bus_plan.rst r161 repair-bus-plan

REPAIR_TOP_NETLIST = $(GRADE)/ulysses_dir_r161/final/final.v
REPAIR_SLICE_NETLIST = $(REPAIR_SLICE)/views/ulysses_slice.v

.PHONY: repair-checks repair-scan-check repair-xcheck repair-floorplan-checks
repair-checks: $(AGEING_SRC)/done $(REPAIR_SRC)/done
	FLOW_CHANNEL_CUT=$(REPAIR_CHANNEL_CUT) $(GRADE_MAKE) WINDOW=$(WINDOW) POWER=$(POWER) flat-timing check-targets \
		FLAT_INPUTS=repair SLICE_VIEWS=$(REPAIR_SLICE)/views CHECK_SIGNOFF_REPORTS='$(CHECK_SIGNOFF_REPORTS_repair)'

# The slice's chains are release 1.5's. The top's own chains hold the new
# registers, and their table is the one that this release's layout gave.
repair-scan-check:
	$(call scan_check,ulysses_slice,$(CHECK_DIR)/scan_slice_r161,,$(REPAIR_SLICE_NETLIST))
	$(call scan_check,ulysses_dir,$(CHECK_DIR)/scan_top_r161,SCAN_TOP,$(REPAIR_TOP_NETLIST) $(REPAIR_SLICE_NETLIST))
	@grep -v '^#' tests/cases/scan_chains_r15_slice.txt | diff - $(CHECK_DIR)/scan_slice_r161/chains.txt \
		|| { echo "the slice's chains are not the plan's"; exit 1; }
	@grep -v '^#' tests/cases/scan_chains_r161_top.txt | diff - $(CHECK_DIR)/scan_top_r161/chains.txt \
		|| { echo "the top's chains are not the plan's"; exit 1; }
	@echo "scan chains of both levels as planned"

repair-xcheck: $(REPAIR_SRC)/done
	$(MAKE) --no-print-directory xcheck BENCH_JSON=$(REPAIR_SRC)/design.json BENCH_DIR=$(REPAIR)/bench \
		XCHECK_DIR=$(CHECK_DIR)/xcheck_r161 \
		XCHECK_ARGS='+test=xcheck +reset_cycles=$(XCHECK_RESET_CYCLES) +period_ns=$(WINDOW_PERIOD_NS)'

# the floorplan check with the spare items on the new top's spare stage
repair-floorplan-checks:
	FLOW_CHANNEL_CUT=$(REPAIR_CHANNEL_CUT) $(MAKE) --no-print-directory r14-top-spare-check \
		R14_TOP_SPARE_DEF=$(GRADE)/ulysses_dir_r161/1_spare.def R14_SLICE_LEF=$(REPAIR_SLICE)/views/ulysses_slice.lef

# The README's picture: release 1.6.1's routed strip, each slice's way SRAMs
# taken from the release 1.6 slice's own DEF
REPAIR_STRIP = $(GRADE)/ulysses_dir_r161/strip.png
$(REPAIR_STRIP): $(call hashes,$(GRADE)/ulysses_dir_r161/final/final.def $(GRADE)/ulysses_slice_r16/final/final.def \
		$(POWER_STRIP_LEF) scripts/picture_strip.tcl)
	@rm -f $@
	$(call picture,$(GRADE)/ulysses_dir_r161/final/final.def,$@,scripts/picture_strip.tcl)

$(REPAIR_STRIP): private FLOW_VTS = $(GRADE_VTS)
$(REPAIR_STRIP): private FLOW_LEFS = $(foreach vt,$(GRADE_VTS),$(FLOW_KIT)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
	$(foreach macro,$(FLOW_MACROS),$(FLOW_KIT)/lef/$(macro).lef) $(POWER_STRIP_LEF)
$(REPAIR_STRIP): private export PICTURE_SLICE_DEF := $(GRADE)/ulysses_slice_r16/final/final.def

.PHONY: repair-strip-picture
repair-strip-picture: $(REPAIR_STRIP)
	cp $< doc/images/ulysses_dir_r161_strip.png
