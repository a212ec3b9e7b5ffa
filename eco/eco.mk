# Budget ECO on the released top (release 1.1): every slice port meets the
# slice's port budget at every placement. Outputs meet hold at the earliest
# time the budget lets them change, and inputs arrive within it.
#
# It starts from the released top's routed database and extraction
# (top-final-5) and leaves the slice as it is. Its stages run at a fixed
# thread count, so that a rebuild repeats them exactly.
ECO = $(BUILD)/ulysses_dir_eco
ECO_START = $(DIR)/final
ECO_THREADS = 4
ECO_OUTPUT_TARGET = 5
ECO_INPUT_TARGET = 15
ECO_SETUP = eco/margins.tcl $(DIR_TREE_SETUP) $(SLICE_SDC) $(SLICE_SHIFT_SDC)
ECO_STAGES = $(addprefix $(ECO)/,1_budget.odb final/final.odb)
$(ECO_STAGES): private THREADS := $(ECO_THREADS)
$(ECO_STAGES): private FLOW_LEFS := $(FLOW_LEFS) $(SLICE_LEF)
$(ECO_STAGES): private FLOW_LIBS := $(FLOW_LIBS) $(SLICE_LIB_SLOW)
$(ECO_STAGES): private export FLOW_FAST_LIBS := $(subst _SS_,_FF_,$(FLOW_LIBS)) $(SLICE_LIB_FAST)
$(ECO_STAGES): private export FLOW_SLICE_CLOCK := $(SLICE_CLOCK)

# Every slice output whose hold margin lies under ECO_OUTPUT_TARGET ps, and
# every input whose setup margin lies under ECO_INPUT_TARGET ps, in either
# corner or mode, is mended (eco/budget.tcl). The inputs' target is larger
# by 10 ps, since the flat run read the far slice's scan inputs up to 6 ps
# later than the top's own session does.
$(ECO)/targets: FORCE
	$(call setting,$@,$(ECO_OUTPUT_TARGET) $(ECO_INPUT_TARGET))

$(ECO)/1_budget.odb: $(call hashes,$(ECO_START)/final.odb $(ECO_START)/final.spef eco/budget.tcl $(ECO_SETUP)) \
		$(ECO)/targets
	$(call layout,ulysses_dir_eco,1_budget,eco/budget.tcl)

$(ECO)/1_budget.odb: private export ECO_START := $(ECO_START)
$(ECO)/1_budget.odb: private export ECO_SLICE_SDC := $(SLICE_SDC)
$(ECO)/1_budget.odb: private export ECO_SLICE_SHIFT_SDC := $(SLICE_SHIFT_SDC)
$(ECO)/1_budget.odb: private export ECO_OUTPUT_TARGET := $(ECO_OUTPUT_TARGET)
$(ECO)/1_budget.odb: private export ECO_INPUT_TARGET := $(ECO_INPUT_TARGET)

$(ECO)/final/final.odb: $(call hashes,$(ECO)/1_budget.odb eco/final.tcl $(SLICE_GDS) $(DIR_TREE_SETUP))
	$(call layout,ulysses_dir_eco,final,eco/final.tcl)
	$(call stream,$(ECO)/final/final.odb,$(ECO)/final/final.gds,$(FLOW_GDS) $(SLICE_GDS),fakeram7_.*)

$(ECO)/final/final.v $(ECO)/final/final.spef $(ECO)/final/final.gds: $(ECO)/final/final.odb ;

# $(call eco_corner,MODE,CORNER,PREVIOUS): final timing of a mode at one
# corner, with that corner's libraries alone, by the top's timing script
define eco_corner
$(ECO)/final.$(1).$(2).timing.txt: $(call hashes,$(ECO)/final/final.odb flow/ulysses_dir/timing.tcl \
		$(DIR_TREE_SETUP) $(SLICE_VIEWS)/ulysses_slice_$(2).lib) $(3)
	$$(call layout,ulysses_dir_eco,timing,flow/ulysses_dir/timing.tcl)
	@cp $(ECO)/timing.log $(ECO)/final.$(1).$(2).log

$(ECO)/final.$(1).$(2).timing.txt: private THREADS := $(ECO_THREADS)
$(ECO)/final.$(1).$(2).timing.txt: private FLOW_LEFS := $(FLOW_LEFS) $(SLICE_LEF)
$(ECO)/final.$(1).$(2).timing.txt: private FLOW_LIBS := $(subst _SS_,_$(2)_,$(FLOW_LIBS)) \
	$(SLICE_VIEWS)/ulysses_slice_$(2).lib
$(ECO)/final.$(1).$(2).timing.txt: private export FLOW_MODE := $(1)
$(ECO)/final.$(1).$(2).timing.txt: private export FLOW_CORNER := $(2)
endef

$(eval $(call eco_corner,func,SS,))
$(eval $(call eco_corner,func,FF,$(ECO)/final.func.SS.timing.txt))
$(eval $(call eco_corner,shift,SS,$(ECO)/final.func.FF.timing.txt))
$(eval $(call eco_corner,shift,FF,$(ECO)/final.shift.SS.timing.txt))
ECO_REPORTS = $(foreach mode,func shift,$(foreach corner,SS FF,$(ECO)/final.$(mode).$(corner).timing.txt))

# hand-off views of the ECO'd top under views/, made as the released top's
ECO_VIEWS = $(ECO)/views
ECO_VIEW_FILES = $(addprefix $(ECO_VIEWS)/ulysses_dir,.gds .lef _SS.lib _FF.lib _TT.lib .v .spef .sdc _shift.sdc)

$(ECO_VIEWS)/ulysses_dir.sdc: $(call hashes,$(DIR_SDC))
	@mkdir -p $(@D)
	cp $(DIR_SDC) $@

$(ECO_VIEWS)/ulysses_dir_shift.sdc: $(call hashes,$(DIR_SHIFT_SDC))
	@mkdir -p $(@D)
	cp $(DIR_SHIFT_SDC) $@

$(ECO_VIEWS)/timing.sdc: $(DIR_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@
	! grep -q set_driving_cell $@

$(ECO_VIEWS)/ulysses_dir.lef: $(call hashes,$(ECO)/final/final.odb flow/ulysses_dir/abstract.tcl)
	@mkdir -p $(@D)
	$(call layout,ulysses_dir_eco,abstract,flow/ulysses_dir/abstract.tcl)

$(ECO_VIEWS)/ulysses_dir.lef: private THREADS := $(ECO_THREADS)
$(ECO_VIEWS)/ulysses_dir.lef: private FLOW_LEFS := $(FLOW_LEFS) $(SLICE_LEF)
$(ECO_VIEWS)/ulysses_dir.lef: private export VIEW_OUTPUT := $(ECO_VIEWS)/ulysses_dir.lef

# $(call eco_liberty,CORNER,PREVIOUS): one corner's timing view in a session
# of its own
define eco_liberty
$(ECO_VIEWS)/ulysses_dir_$(1).lib: $(call hashes,$(ECO)/final/final.odb flow/ulysses_dir/liberty.tcl \
		$(DIR_SETUP) $(SLICE_VIEWS)/ulysses_slice_$(1).lib) $(ECO_VIEWS)/timing.sdc $(2)
	$$(call layout,ulysses_dir_eco,liberty,flow/ulysses_dir/liberty.tcl)
	@cp $(ECO)/liberty.log $(ECO_VIEWS)/ulysses_dir_$(1).log

$(ECO_VIEWS)/ulysses_dir_$(1).lib: private THREADS := $(ECO_THREADS)
$(ECO_VIEWS)/ulysses_dir_$(1).lib: private FLOW_LEFS := $(FLOW_LEFS) $(SLICE_LEF)
$(ECO_VIEWS)/ulysses_dir_$(1).lib: private FLOW_LIBS := $(subst _SS_,_$(1)_,$(FLOW_LIBS)) \
	$(SLICE_VIEWS)/ulysses_slice_$(1).lib
$(ECO_VIEWS)/ulysses_dir_$(1).lib: private export VIEW_CORNER := $(1)
$(ECO_VIEWS)/ulysses_dir_$(1).lib: private export VIEW_SDC := $(ECO_VIEWS)/timing.sdc
$(ECO_VIEWS)/ulysses_dir_$(1).lib: private export VIEW_OUTPUT := $(ECO_VIEWS)/ulysses_dir_$(1).lib
endef

$(eval $(call eco_liberty,SS,))
$(eval $(call eco_liberty,FF,$(ECO_VIEWS)/ulysses_dir_SS.lib))
$(eval $(call eco_liberty,TT,$(ECO_VIEWS)/ulysses_dir_FF.lib))

$(ECO_VIEWS)/ulysses_dir.v: $(call hashes,$(ECO)/final/final.v)
	@mkdir -p $(@D)
	cp $(ECO)/final/final.v $@

$(ECO_VIEWS)/ulysses_dir.spef: $(call hashes,$(ECO)/final/final.spef)
	@mkdir -p $(@D)
	cp $(ECO)/final/final.spef $@

$(ECO_VIEWS)/ulysses_dir.gds: $(call hashes,$(ECO)/final/final.gds)
	@mkdir -p $(@D)
	cp $(ECO)/final/final.gds $@

# The picture of the ECO's cells: the east end of the top region and the
# first two channels, copied to doc/images
$(ECO)/final/final.def: $(ECO)/final/final.odb ;

$(ECO)/budget_eco.png: $(call hashes,$(ECO)/final/final.def $(SLICE_LEF) scripts/picture_budget_eco.tcl)
	@rm -f $@
	$(call picture,$(ECO)/final/final.def,$@,scripts/picture_budget_eco.tcl)

$(ECO)/budget_eco.png: private FLOW_LEFS := $(FLOW_LEFS) $(SLICE_LEF)

.PHONY: eco-budget eco-final eco-reports eco-views eco-picture
eco-budget: $(ECO)/1_budget.odb
eco-final: $(ECO)/final/final.odb
eco-reports: $(ECO_REPORTS)
eco-views: $(ECO_VIEW_FILES)
eco-picture: $(ECO)/budget_eco.png
	cp $< doc/images/ulysses_dir_budget_eco.png
