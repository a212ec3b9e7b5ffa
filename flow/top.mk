# ulysses_dir layout: slice views, floorplan to GDS, final timing and hand-off views

# slice views
# The top is built on the slice's final hand-off views, which slice-views
# copies to views/, so a top stage first builds the slice to its views. CI
# takes the top only through placement, on abstracts of the placed slice
# (SLICE_VIEW_KIND = placed), which stand in a folder of their own. Either
# way a stage is redone when the views' content changes.
SLICE_VIEW_KIND ?= final
SLICE_CORNERS = SS FF TT
FLOW_SLOW_LIBS := $(FLOW_LIBS)

ifeq ($(SLICE_VIEW_KIND),final)
SLICE_VIEWS = $(SLICE)/views
$(addprefix $(SLICE_VIEWS)/,$(SLICE_VIEW_FILES) $(SLICE_FINAL_FILES)): $(SLICE_VIEWS)/final.done ;

else ifeq ($(SLICE_VIEW_KIND),placed)
SLICE_VIEWS = $(SLICE)/abstract
SLICE_VIEW_SOURCE = $(SLICE)/5_place.odb

# The timing views come from the slice's constraints without the driving
# cell, which would otherwise be counted into every arc of the model.
$(SLICE_VIEWS)/abstract.sdc: $(SLICE_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@
	! grep -q set_driving_cell $@

$(SLICE_VIEWS)/ulysses_slice.lef: $(call hashes,$(SLICE_VIEW_SOURCE) flow/ulysses_dir/slice_lef.tcl)
	@mkdir -p $(@D) $(DIR)
	$(call layout,ulysses_slice,../ulysses_dir/slice_lef)

$(SLICE_VIEWS)/ulysses_slice.lef: private export VIEW_SOURCE := $(SLICE_VIEW_SOURCE)
$(SLICE_VIEWS)/ulysses_slice.lef: private export VIEW_OUTPUT := $(SLICE_VIEWS)/ulysses_slice.lef

# $(call slice_timing_view,CORNER,PREVIOUS): one corner's libraries alone in
# a session. The corners run one after another, since they share a log.
define slice_timing_view
$(SLICE_VIEWS)/ulysses_slice_$(1).lib: $(call hashes,$(SLICE_VIEW_SOURCE) flow/ulysses_dir/slice_liberty.tcl) \
		$(SLICE_VIEWS)/abstract.sdc $(2)
	@mkdir -p $(DIR)
	$$(call layout,ulysses_slice,../ulysses_dir/slice_liberty)
	@cp $(DIR)/slice_liberty.log $(SLICE_VIEWS)/ulysses_slice_$(1).log

$(SLICE_VIEWS)/ulysses_slice_$(1).lib: private FLOW_LIBS := $(subst _SS_,_$(1)_,$(FLOW_SLOW_LIBS))
$(SLICE_VIEWS)/ulysses_slice_$(1).lib: private export VIEW_CORNER := $(1)
$(SLICE_VIEWS)/ulysses_slice_$(1).lib: private export VIEW_SOURCE := $(SLICE_VIEW_SOURCE)
$(SLICE_VIEWS)/ulysses_slice_$(1).lib: private export VIEW_SDC := $(SLICE_VIEWS)/abstract.sdc
$(SLICE_VIEWS)/ulysses_slice_$(1).lib: private export VIEW_OUTPUT := $(SLICE_VIEWS)/ulysses_slice_$(1).lib
endef

$(eval $(call slice_timing_view,SS,))
$(eval $(call slice_timing_view,FF,$(SLICE_VIEWS)/ulysses_slice_SS.lib))
$(eval $(call slice_timing_view,TT,$(SLICE_VIEWS)/ulysses_slice_FF.lib))

# The placed slice has no clock tree, so the top's tree has nothing to aim
# at on these views.
$(SLICE_VIEWS)/ulysses_slice_clock_%.txt:
	@echo "the top's clock tree needs the slice's final views (SLICE_VIEW_KIND = final)"; exit 1

else
$(error SLICE_VIEW_KIND is final or placed, not $(SLICE_VIEW_KIND))
endif

SLICE_LEF = $(SLICE_VIEWS)/ulysses_slice.lef
SLICE_LIBS = $(foreach corner,$(SLICE_CORNERS),$(SLICE_VIEWS)/ulysses_slice_$(corner).lib)
SLICE_LIB_SLOW = $(SLICE_VIEWS)/ulysses_slice_SS.lib
SLICE_CLOCK = $(foreach corner,SS FF,$(SLICE_VIEWS)/ulysses_slice_clock_$(corner).txt)

.PHONY: slice-abstract
slice-abstract: $(SLICE_LEF) $(SLICE_LIBS)

# ulysses_dir stages, with the slice as a hardened block. A layout that
# takes steps from the channels names the setting file that holds their
# number (FLOW_CHANNEL_SETTING), so that a new number redoes its stages.
FLOW_CHANNEL_SETTING ?=
DIR_SETUP = flow/ulysses_dir/setup.tcl flow/ulysses_slice/setup.tcl $(DIR_SDC) $(FLOW_LIBRARY) $(SLICE_LEF) $(SLICE_LIB_SLOW) \
	$(FLOW_CHANNEL_SETTING)
DIR_STAGES = $(addprefix $(DIR)/,1_init.odb 2_floorplan.odb 3_pdn.odb 4_gpl.odb 5_place.odb \
	5_place.png 5_place.report.txt)
$(DIR_STAGES): private FLOW_LEFS := $(FLOW_LEFS) $(SLICE_LEF)
$(DIR_STAGES): private FLOW_LIBS := $(FLOW_LIBS) $(SLICE_LIB_SLOW)

$(DIR)/1_init.odb: $(call hashes,$(DIR)/synth.v flow/stages/init.tcl $(DIR_SETUP))
	$(call layout,ulysses_dir,init)

# The top's floorplan, grid and placement differ from the slice's, so they
# have stage scripts of their own; synthesis hand-off and global placement
# use the shared ones.
$(DIR)/2_floorplan.odb: $(call hashes,$(DIR)/1_init.odb flow/ulysses_dir/floorplan.tcl \
		flow/pins/ulysses_dir.pins $(DIR_SETUP))
	$(call layout,ulysses_dir,../ulysses_dir/floorplan)

$(DIR)/3_pdn.odb: $(call hashes,$(DIR)/2_floorplan.odb flow/ulysses_dir/pdn.tcl $(DIR_SETUP))
	$(call layout,ulysses_dir,../ulysses_dir/pdn)

$(DIR)/4_gpl.odb: $(call hashes,$(DIR)/3_pdn.odb flow/stages/gpl.tcl $(DIR_SETUP))
	$(call layout,ulysses_dir,gpl)

$(DIR)/5_place.odb: $(call hashes,$(DIR)/4_gpl.odb flow/ulysses_dir/place.tcl $(DIR_SETUP))
	$(call layout,ulysses_dir,../ulysses_dir/place)

$(DIR)/5_place.report.txt: $(call hashes,$(DIR)/5_place.odb flow/ulysses_dir/report.tcl $(DIR_SETUP))
	$(call layout,ulysses_dir,../ulysses_dir/report)

$(DIR)/5_place.png: $(DIR)/5_place.odb
	$(call picture,$(DIR)/5_place.def,$@)

.PHONY: top-synth top-floorplan top-pdn top-gpl top-place top-report top-picture
top-synth: $(DIR)/synth.v
top-floorplan: $(DIR)/2_floorplan.odb
top-pdn: $(DIR)/3_pdn.odb
top-gpl: $(DIR)/4_gpl.odb
top-place: $(DIR)/5_place.odb
top-report: $(DIR)/5_place.report.txt
top-picture: $(DIR)/5_place.png

.PHONY: top-floorplan-check
top-floorplan-check: $(DIR)/5_place.odb
	$(call floorplan_check,ulysses_dir,$(DIR)/5_place.def)

top-floorplan-check: private FLOW_LEFS := $(FLOW_LEFS) $(SLICE_LEF)

# From the clock tree on, sessions hold the slow and the fast corner, each
# with the slice's view of that corner, and timing repair also reads the
# shift mode.
DIR_SHIFT_SDC = constraints/ulysses_dir_shift.sdc
SLICE_LIB_FAST = $(SLICE_VIEWS)/ulysses_slice_FF.lib
DIR_TREE_SETUP = $(DIR_SETUP) $(DIR_SHIFT_SDC) $(SLICE_LIB_FAST) $(SLICE_CLOCK) flow/ulysses_dir/common.tcl \
	flow/ulysses_dir/clock_aim.tcl tools/layout_hooks.tcl
DIR_TREE_STAGES = $(addprefix $(DIR)/,6_cts.odb 7_grt.odb 8_route.odb 8_eco.odb 8_flat.odb final/final.odb)
$(DIR_TREE_STAGES): private FLOW_LEFS := $(FLOW_LEFS) $(SLICE_LEF)
$(DIR_TREE_STAGES): private FLOW_LIBS := $(FLOW_LIBS) $(SLICE_LIB_SLOW)
$(DIR_TREE_STAGES): private export FLOW_FAST_LIBS := $(subst _SS_,_FF_,$(FLOW_LIBS)) $(SLICE_LIB_FAST)
$(DIR_TREE_STAGES): private export FLOW_SLICE_CLOCK := $(SLICE_CLOCK)

$(DIR)/6_cts.odb: $(call hashes,$(DIR)/5_place.odb flow/ulysses_dir/cts.tcl flow/ulysses_dir/clock.tcl \
		$(DIR_TREE_SETUP))
	$(call layout,ulysses_dir,../ulysses_dir/cts)

$(DIR)/7_grt.odb: $(call hashes,$(DIR)/6_cts.odb flow/ulysses_dir/grt.tcl flow/ulysses_dir/repeaters.tcl $(DIR_TREE_SETUP))
	$(call layout,ulysses_dir,../ulysses_dir/grt)

$(DIR)/8_route.odb: $(call hashes,$(DIR)/7_grt.odb flow/ulysses_dir/route.tcl $(DIR_TREE_SETUP))
	$(call layout,ulysses_dir,../ulysses_dir/route)

# hold and setup mended on the routed design's own extraction
$(DIR)/8_eco.odb: $(call hashes,$(DIR)/8_route.odb flow/ulysses_dir/eco.tcl $(DIR_TREE_SETUP))
	$(call layout,ulysses_dir,../ulysses_dir/eco)

# Hold ends that the flat run of both levels finds within 2 ps on the ECO
# stage's netlist and extraction get a buffer each. The flat run starts the
# port budgets from another reference than the top's own timing, and sees
# the slices' own paths and parasitics.
FLAT_ECO_FIGURES = $(foreach mode,func shift,$(foreach corner,SS FF,$(CHECKS)/flat/eco/$(mode).$(corner)/figures.txt))
$(DIR)/8_flat.odb: $(call hashes,$(DIR)/8_eco.odb flow/ulysses_dir/flat_eco.tcl scripts/flat_timing.tcl \
		$(SLICE_VIEWS)/ulysses_slice.v $(SLICE_VIEWS)/ulysses_slice.spef $(DIR_TREE_SETUP))
	$(CHECKS_MAKE) flat-figures FLAT_INPUTS=eco
	$(call layout,ulysses_dir,../ulysses_dir/flat_eco)

$(DIR)/8_flat.odb: private export FLAT_ECO_RUNS = $(FLAT_ECO_FIGURES)

# final database, DEF, netlist and SPEF, then the GDS with the slice's own
SLICE_GDS = $(SLICE)/final/final.gds
# DIR_ROUTED names an ECO stage after the flat one, where a grade has one.
DIR_ROUTED ?= 8_flat
$(DIR)/final/final.odb: private export FLOW_ROUTED := $(DIR_ROUTED)
$(DIR)/final/final.odb: $(call hashes,$(DIR)/$(DIR_ROUTED).odb flow/ulysses_dir/final.tcl $(SLICE_GDS) \
		$(DIR_TREE_SETUP))
	$(call layout,ulysses_dir,../ulysses_dir/final)
	$(call stream,$(DIR)/final/final.odb,$(DIR)/final/final.gds,$(FLOW_GDS) $(SLICE_GDS),fakeram7_.*)

# $(call dir_corner,MODE,CORNER,PREVIOUS): final timing of a mode at one
# corner, with that corner's libraries alone. Sessions share a log, so they
# run one after another.
define dir_corner
$(DIR)/final.$(1).$(2).timing.txt: $(call hashes,$(DIR)/final/final.odb flow/ulysses_dir/timing.tcl \
		$(DIR_TREE_SETUP) $(SLICE_VIEWS)/ulysses_slice_$(2).lib) $(3)
	$$(call layout,ulysses_dir,../ulysses_dir/timing)
	@cp $(DIR)/timing.log $(DIR)/final.$(1).$(2).log

$(DIR)/final.$(1).$(2).timing.txt: private FLOW_LEFS := $(FLOW_LEFS) $(SLICE_LEF)
$(DIR)/final.$(1).$(2).timing.txt: private FLOW_LIBS := $(subst _SS_,_$(2)_,$(FLOW_LIBS)) \
	$(SLICE_VIEWS)/ulysses_slice_$(2).lib
$(DIR)/final.$(1).$(2).timing.txt: private export FLOW_MODE := $(1)
$(DIR)/final.$(1).$(2).timing.txt: private export FLOW_CORNER := $(2)
endef

$(eval $(call dir_corner,func,SS,))
$(eval $(call dir_corner,func,FF,$(DIR)/final.func.SS.timing.txt))
$(eval $(call dir_corner,shift,SS,$(DIR)/final.func.FF.timing.txt))
$(eval $(call dir_corner,shift,FF,$(DIR)/final.shift.SS.timing.txt))
DIR_REPORTS = $(foreach mode,func shift,$(foreach corner,SS FF,$(DIR)/final.$(mode).$(corner).timing.txt))

# hand-off views under views/
DIR_VIEWS = $(DIR)/views
DIR_VIEW_FILES = $(addprefix $(DIR_VIEWS)/ulysses_dir,.gds .lef _SS.lib _FF.lib _TT.lib .v .spef .sdc _shift.sdc)

# constraints of both modes, as written
$(DIR_VIEWS)/ulysses_dir.sdc: $(call hashes,$(DIR_SDC))
	@mkdir -p $(@D)
	cp $(DIR_SDC) $@

$(DIR_VIEWS)/ulysses_dir_shift.sdc: $(call hashes,$(DIR_SHIFT_SDC))
	@mkdir -p $(@D)
	cp $(DIR_SHIFT_SDC) $@

# The timing views are written without the ports' driving cell, which would
# otherwise be counted into every arc.
$(DIR_VIEWS)/timing.sdc: $(DIR_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@
	! grep -q set_driving_cell $@

$(DIR_VIEWS)/ulysses_dir.lef: $(call hashes,$(DIR)/final/final.odb flow/ulysses_dir/abstract.tcl)
	@mkdir -p $(@D)
	$(call layout,ulysses_dir,../ulysses_dir/abstract)

$(DIR_VIEWS)/ulysses_dir.lef: private FLOW_LEFS := $(FLOW_LEFS) $(SLICE_LEF)
$(DIR_VIEWS)/ulysses_dir.lef: private export VIEW_OUTPUT := $(DIR_VIEWS)/ulysses_dir.lef

# $(call dir_liberty,CORNER,PREVIOUS)
define dir_liberty
$(DIR_VIEWS)/ulysses_dir_$(1).lib: $(call hashes,$(DIR)/final/final.odb flow/ulysses_dir/liberty.tcl \
		$(DIR_SETUP) $(SLICE_VIEWS)/ulysses_slice_$(1).lib) $(DIR_VIEWS)/timing.sdc $(2)
	$$(call layout,ulysses_dir,../ulysses_dir/liberty)
	@cp $(DIR)/liberty.log $(DIR_VIEWS)/ulysses_dir_$(1).log

$(DIR_VIEWS)/ulysses_dir_$(1).lib: private FLOW_LEFS := $(FLOW_LEFS) $(SLICE_LEF)
$(DIR_VIEWS)/ulysses_dir_$(1).lib: private FLOW_LIBS := $(subst _SS_,_$(1)_,$(FLOW_LIBS)) \
	$(SLICE_VIEWS)/ulysses_slice_$(1).lib
$(DIR_VIEWS)/ulysses_dir_$(1).lib: private export VIEW_CORNER := $(1)
$(DIR_VIEWS)/ulysses_dir_$(1).lib: private export VIEW_SDC := $(DIR_VIEWS)/timing.sdc
$(DIR_VIEWS)/ulysses_dir_$(1).lib: private export VIEW_OUTPUT := $(DIR_VIEWS)/ulysses_dir_$(1).lib
endef

$(eval $(call dir_liberty,SS,))
$(eval $(call dir_liberty,FF,$(DIR_VIEWS)/ulysses_dir_SS.lib))
$(eval $(call dir_liberty,TT,$(DIR_VIEWS)/ulysses_dir_FF.lib))

# netlist, parasitics and GDS as the final stage wrote them
$(DIR)/final/final.v $(DIR)/final/final.spef $(DIR)/final/final.gds: $(DIR)/final/final.odb ;

$(DIR_VIEWS)/ulysses_dir.v: $(call hashes,$(DIR)/final/final.v)
	@mkdir -p $(@D)
	cp $(DIR)/final/final.v $@

$(DIR_VIEWS)/ulysses_dir.spef: $(call hashes,$(DIR)/final/final.spef)
	@mkdir -p $(@D)
	cp $(DIR)/final/final.spef $@

$(DIR_VIEWS)/ulysses_dir.gds: $(call hashes,$(DIR)/final/final.gds)
	@mkdir -p $(@D)
	cp $(DIR)/final/final.gds $@

$(DIR)/ulysses_dir.png: $(DIR)/final/final.odb
	$(call picture,$(DIR)/final/final.def,$@)

$(DIR)/ulysses_dir.png: private FLOW_LEFS := $(FLOW_LEFS) $(SLICE_LEF)

# The documents' pictures of the routed top: the top region with its banks,
# bus station and pins, and the slices' clock trunk along the strip. Each
# target draws its picture and copies it to doc/images.
$(DIR)/final/final.def: $(DIR)/final/final.odb ;

$(DIR)/top_region.png: $(call hashes,$(DIR)/final/final.def $(SLICE_LEF) scripts/picture_top_region.tcl)
	@rm -f $@
	$(call picture,$(DIR)/final/final.def,$@,scripts/picture_top_region.tcl)

$(DIR)/clock_trunk.png: $(call hashes,$(DIR)/final/final.def $(SLICE_LEF) scripts/picture_clock_trunk.tcl)
	@rm -f $@
	$(call picture,$(DIR)/final/final.def,$@,scripts/picture_clock_trunk.tcl)

$(DIR)/top_region.png $(DIR)/clock_trunk.png: private FLOW_LEFS := $(FLOW_LEFS) $(SLICE_LEF)

.PHONY: top-region-picture clock-trunk-picture
top-region-picture: $(DIR)/top_region.png
	cp $< doc/images/ulysses_dir_top_region.png

clock-trunk-picture: $(DIR)/clock_trunk.png
	cp $< doc/images/ulysses_dir_clock_trunk.png

# The README's picture of the whole strip: the hand-off top after its budget
# ECO, with each slice's way SRAMs taken from the slice's own DEF. The ECO's
# folder is written out, since eco/eco.mk is read after this file.
STRIP_TOP_DEF = $(BUILD)/ulysses_dir_eco/final/final.def
STRIP_SLICE_DEF = $(SLICE)/final/final.def
STRIP_PNG = $(BUILD)/ulysses_dir_eco/strip.png
$(STRIP_SLICE_DEF): $(SLICE)/final/final.odb ;

$(STRIP_PNG): $(call hashes,$(STRIP_TOP_DEF) $(STRIP_SLICE_DEF) $(SLICE_LEF) scripts/picture_strip.tcl)
	@rm -f $@
	$(call picture,$(STRIP_TOP_DEF),$@,scripts/picture_strip.tcl)

$(STRIP_PNG): private FLOW_LEFS := $(FLOW_LEFS) $(SLICE_LEF)
$(STRIP_PNG): private export PICTURE_SLICE_DEF := $(STRIP_SLICE_DEF)

.PHONY: strip-picture
strip-picture: $(STRIP_PNG)
	cp $< doc/images/ulysses_dir_strip.png

.PHONY: top-cts top-grt top-route top-eco top-flat-eco top-final top-reports top-views top-final-picture
top-cts: $(DIR)/6_cts.odb
top-grt: $(DIR)/7_grt.odb
top-route: $(DIR)/8_route.odb
top-eco: $(DIR)/8_eco.odb
top-flat-eco: $(DIR)/8_flat.odb
top-final: $(DIR)/final/final.odb
top-reports: $(DIR_REPORTS)
top-views: $(DIR_VIEW_FILES)
top-final-picture: $(DIR)/ulysses_dir.png
