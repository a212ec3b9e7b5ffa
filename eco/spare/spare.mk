# Release 1.4: spare cells in both levels of the 1.1 GHz grade (specification,
# "Spare cells"). A stage of its own on each level's routed database of
# release 1.3 places the spare groups, then the final stage and the hand-off
# views are made as for the grade. The rules are the grade make's, so every
# path below lies in the grade's build folder.
ifeq ($(FLOW_GRADE),grade_1100)
SPARE_SLICE = $(BUILD)/ulysses_slice_r14
SPARE_DIR = $(BUILD)/ulysses_dir_r14
SPARE_THREADS = 4

# At most two spares on a clock leaf, whose flops keep these margins (ps)
SPARE_LEAF_SINKS = 2
SPARE_LEAF_SETUP = 10
SPARE_LEAF_HOLD = 6
# Area won back by flavour only down to this utilization (percent), on
# cells whose paths keep these margins (ps) and output slew
SPARE_UTILIZATION = 54.0
SPARE_RECOVERY_SETUP = 10
SPARE_RECOVERY_HOLD = 10
SPARE_RECOVERY_SLEW = 180
# A spare gate beside its group and the wire to a unit's farthest register
# cost about this much at SS (specification, "Spare cells"); registers with
# less setup slack are listed.
SPARE_FIX_SLACK = 80

SPARE_STAGES = $(addprefix $(SPARE_SLICE)/,1_spare.odb final/final.odb) $(addprefix $(SPARE_DIR)/,1_spare.odb final/final.odb)
$(SPARE_STAGES): private THREADS := $(SPARE_THREADS)
$(SPARE_STAGES): private export SPARE_LEAF_SINKS := $(SPARE_LEAF_SINKS)
$(SPARE_STAGES): private export SPARE_LEAF_SETUP := $(SPARE_LEAF_SETUP)
$(SPARE_STAGES): private export SPARE_LEAF_HOLD := $(SPARE_LEAF_HOLD)
$(SPARE_STAGES): private export SPARE_UTILIZATION := $(SPARE_UTILIZATION)
$(SPARE_STAGES): private export SPARE_RECOVERY_SETUP := $(SPARE_RECOVERY_SETUP)
$(SPARE_STAGES): private export SPARE_RECOVERY_HOLD := $(SPARE_RECOVERY_HOLD)
$(SPARE_STAGES): private export SPARE_RECOVERY_SLEW := $(SPARE_RECOVERY_SLEW)
$(SPARE_STAGES): private export SPARE_FIX_SLACK := $(SPARE_FIX_SLACK)
$(SPARE_STAGES): private export FLOW_ROUTED := 1_spare

$(BUILD)/spare.targets: FORCE
	$(call setting,$@,$(SPARE_LEAF_SINKS) $(SPARE_LEAF_SETUP) $(SPARE_LEAF_HOLD) $(SPARE_UTILIZATION) \
		$(SPARE_RECOVERY_SETUP) $(SPARE_RECOVERY_HOLD) $(SPARE_RECOVERY_SLEW) $(SPARE_FIX_SLACK))

SPARE_SCRIPTS = eco/spare/spare.tcl eco/grade_1100/common.tcl

# slice
SPARE_SLICE_START = $(SLICE)/final
$(SPARE_SLICE)/1_spare.odb $(SPARE_SLICE)/final/final.odb: private export FLOW_SETTINGS := ulysses_slice
$(SPARE_SLICE)/1_spare.odb $(SPARE_SLICE)/final/final.odb: private export FLOW_FAST_LIBS := $(subst _SS_,_FF_,$(FLOW_LIBS))

$(SPARE_SLICE)/1_spare.odb: $(call hashes,$(SPARE_SLICE_START)/final.odb $(SPARE_SLICE_START)/final.spef \
		$(SPARE_SCRIPTS) eco/spare/ulysses_slice.tcl $(SLICE_TREE_SETUP)) $(BUILD)/spare.targets
	$(call layout,ulysses_slice_r14,1_spare,eco/spare/spare.tcl)

$(SPARE_SLICE)/1_spare.odb: private export SPARE_START := $(SPARE_SLICE_START)

$(SPARE_SLICE)/final/final.odb: $(call hashes,$(SPARE_SLICE)/1_spare.odb flow/stages/final.tcl $(SLICE_TREE_SETUP))
	$(call layout,ulysses_slice_r14,final)
	$(call stream,$(SPARE_SLICE)/final/final.odb,$(SPARE_SLICE)/final/final.gds,$(FLOW_GDS),fakeram7_.*)

$(SPARE_SLICE)/final/final.v $(SPARE_SLICE)/final/final.spef $(SPARE_SLICE)/final/final.gds \
	$(SPARE_SLICE)/final/final.def: $(SPARE_SLICE)/final/final.odb ;

# final timing of the slice, a mode at one corner in each session
define spare_slice_corner
$(SPARE_SLICE)/final.$(1).$(2).timing.txt: $(call hashes,$(SPARE_SLICE)/final/final.odb flow/stages/report.tcl $(SLICE_TREE_SETUP)) $(3)
	$$(call layout,ulysses_slice_r14,report)
	@cp $(SPARE_SLICE)/report.log $(SPARE_SLICE)/final.$(1).$(2).log

$(SPARE_SLICE)/final.$(1).$(2).timing.txt: private export FLOW_SETTINGS := ulysses_slice
$(SPARE_SLICE)/final.$(1).$(2).timing.txt: private export FLOW_ROUTED := 1_spare
$(SPARE_SLICE)/final.$(1).$(2).timing.txt: private FLOW_LIBS := $(subst _SS_,_$(2)_,$(FLOW_LIBS))
$(SPARE_SLICE)/final.$(1).$(2).timing.txt: private export FLOW_MODE := $(1)
$(SPARE_SLICE)/final.$(1).$(2).timing.txt: private export FLOW_CORNER := $(2)
endef

$(eval $(call spare_slice_corner,func,SS,))
$(eval $(call spare_slice_corner,func,FF,$(SPARE_SLICE)/final.func.SS.timing.txt))
$(eval $(call spare_slice_corner,shift,SS,$(SPARE_SLICE)/final.func.FF.timing.txt))
$(eval $(call spare_slice_corner,shift,FF,$(SPARE_SLICE)/final.shift.SS.timing.txt))
SPARE_SLICE_REPORTS = $(foreach mode,func shift,$(foreach corner,SS FF,$(SPARE_SLICE)/final.$(mode).$(corner).timing.txt))

# Hand-off views of the slice, made under final/views as the grade's and
# copied to views/, where the release 1.4 top reads them
SPARE_SLICE_FINAL_VIEWS = $(SPARE_SLICE)/final/views

$(SPARE_SLICE_FINAL_VIEWS)/ulysses_slice.sdc: $(call hashes,$(SLICE_SDC))
	@mkdir -p $(@D)
	cp $(SLICE_SDC) $@

$(SPARE_SLICE_FINAL_VIEWS)/ulysses_slice_shift.sdc: $(call hashes,$(SLICE_SHIFT_SDC))
	@mkdir -p $(@D)
	cp $(SLICE_SHIFT_SDC) $@

$(SPARE_SLICE_FINAL_VIEWS)/timing.sdc: $(SLICE_SDC)
	@mkdir -p $(@D)
	@grep -v '^ *set_driving_cell' $< > $@
	@! grep -q set_driving_cell $@

$(SPARE_SLICE_FINAL_VIEWS)/ulysses_slice.lef: $(call hashes,$(SPARE_SLICE)/final/final.odb flow/stages/abstract.tcl)
	@mkdir -p $(@D)
	$(call layout,ulysses_slice_r14,abstract,flow/stages/abstract.tcl)

$(SPARE_SLICE_FINAL_VIEWS)/ulysses_slice.lef: private export FLOW_SETTINGS := ulysses_slice
$(SPARE_SLICE_FINAL_VIEWS)/ulysses_slice.lef: private export VIEW_OUTPUT := $(SPARE_SLICE_FINAL_VIEWS)/ulysses_slice.lef

# $(call spare_slice_view,KIND,CORNER,INSERTION,PREVIOUS): a timing view or
# the insertion table at one corner, in a session of its own
define spare_slice_view
$(SPARE_SLICE_FINAL_VIEWS)/ulysses_slice_$(3)$(2).$(if $(3),txt,lib): $(call hashes,$(SPARE_SLICE)/final/final.odb flow/stages/$(1).tcl $(SLICE_SETUP)) \
		$(SPARE_SLICE_FINAL_VIEWS)/timing.sdc $(4)
	$$(call layout,ulysses_slice_r14,$(1))

$(SPARE_SLICE_FINAL_VIEWS)/ulysses_slice_$(3)$(2).$(if $(3),txt,lib): private export FLOW_SETTINGS := ulysses_slice
$(SPARE_SLICE_FINAL_VIEWS)/ulysses_slice_$(3)$(2).$(if $(3),txt,lib): private FLOW_LIBS := $(subst _SS_,_$(2)_,$(FLOW_LIBS))
$(SPARE_SLICE_FINAL_VIEWS)/ulysses_slice_$(3)$(2).$(if $(3),txt,lib): private export VIEW_CORNER := $(2)
$(SPARE_SLICE_FINAL_VIEWS)/ulysses_slice_$(3)$(2).$(if $(3),txt,lib): private export VIEW_SDC := $(SPARE_SLICE_FINAL_VIEWS)/timing.sdc
$(SPARE_SLICE_FINAL_VIEWS)/ulysses_slice_$(3)$(2).$(if $(3),txt,lib): private export VIEW_OUTPUT := $(SPARE_SLICE_FINAL_VIEWS)/ulysses_slice_$(3)$(2).$(if $(3),txt,lib)
endef

$(eval $(call spare_slice_view,liberty,SS,,))
$(eval $(call spare_slice_view,liberty,FF,,$(SPARE_SLICE_FINAL_VIEWS)/ulysses_slice_SS.lib))
$(eval $(call spare_slice_view,liberty,TT,,$(SPARE_SLICE_FINAL_VIEWS)/ulysses_slice_FF.lib))
$(eval $(call spare_slice_view,insertion,SS,clock_,$(SPARE_SLICE_FINAL_VIEWS)/ulysses_slice_TT.lib))
$(eval $(call spare_slice_view,insertion,FF,clock_,$(SPARE_SLICE_FINAL_VIEWS)/ulysses_slice_clock_SS.txt))

SPARE_SLICE_VIEWS = $(SPARE_SLICE)/views
$(addprefix $(SPARE_SLICE_VIEWS)/,$(SLICE_VIEW_FILES) $(SLICE_FINAL_FILES)): $(SPARE_SLICE_VIEWS)/final.done ;

$(SPARE_SLICE_VIEWS)/final.done: $(addprefix $(SPARE_SLICE_FINAL_VIEWS)/,$(SLICE_VIEW_FILES)) \
		$(call hashes,$(SPARE_SLICE)/final/final.v $(SPARE_SLICE)/final/final.spef $(SPARE_SLICE)/final/final.gds)
	@mkdir -p $(@D)
	cp $(addprefix $(SPARE_SLICE_FINAL_VIEWS)/,$(SLICE_VIEW_FILES)) $(@D)
	cp $(SPARE_SLICE)/final/final.v $(@D)/ulysses_slice.v
	cp $(SPARE_SLICE)/final/final.spef $(@D)/ulysses_slice.spef
	cp $(SPARE_SLICE)/final/final.gds $(@D)/ulysses_slice.gds
	@touch $@

# top: release 1.3's top after its budget ECO, with the release 1.4 slice
SPARE_DIR_START = $(ECO)/final
SPARE_SLICE_LEF = $(SPARE_SLICE_VIEWS)/ulysses_slice.lef
SPARE_SLICE_CLOCK = $(foreach corner,SS FF,$(SPARE_SLICE_VIEWS)/ulysses_slice_clock_$(corner).txt)
$(SPARE_DIR)/1_spare.odb $(SPARE_DIR)/final/final.odb: private export FLOW_SETTINGS := ulysses_dir
$(SPARE_DIR)/1_spare.odb $(SPARE_DIR)/final/final.odb: private FLOW_LEFS := $(FLOW_LEFS) $(SPARE_SLICE_LEF)
$(SPARE_DIR)/1_spare.odb $(SPARE_DIR)/final/final.odb: private FLOW_LIBS := $(FLOW_LIBS) $(SPARE_SLICE_VIEWS)/ulysses_slice_SS.lib
$(SPARE_DIR)/1_spare.odb $(SPARE_DIR)/final/final.odb: private export FLOW_FAST_LIBS := $(subst _SS_,_FF_,$(FLOW_LIBS)) \
	$(SPARE_SLICE_VIEWS)/ulysses_slice_FF.lib
$(SPARE_DIR)/1_spare.odb $(SPARE_DIR)/final/final.odb: private export FLOW_SLICE_CLOCK := $(SPARE_SLICE_CLOCK)

$(SPARE_DIR)/1_spare.odb: $(call hashes,$(SPARE_DIR_START)/final.odb $(SPARE_DIR_START)/final.spef \
		$(SPARE_SCRIPTS) eco/spare/ulysses_dir.tcl $(DIR_TREE_SETUP)) $(SPARE_SLICE_VIEWS)/final.done $(BUILD)/spare.targets
	$(call layout,ulysses_dir_r14,1_spare,eco/spare/spare.tcl)

$(SPARE_DIR)/1_spare.odb: private export SPARE_START := $(SPARE_DIR_START)

$(SPARE_DIR)/final/final.odb: $(call hashes,$(SPARE_DIR)/1_spare.odb flow/ulysses_dir/final.tcl $(DIR_TREE_SETUP)) \
		$(SPARE_SLICE_VIEWS)/final.done
	$(call layout,ulysses_dir_r14,final,flow/ulysses_dir/final.tcl)
	$(call stream,$(SPARE_DIR)/final/final.odb,$(SPARE_DIR)/final/final.gds,$(FLOW_GDS) $(SPARE_SLICE)/final/final.gds,fakeram7_.*)

$(SPARE_DIR)/final/final.gds: private FLOW_LEFS := $(FLOW_LEFS) $(SPARE_SLICE_LEF)

$(SPARE_DIR)/final/final.v $(SPARE_DIR)/final/final.spef $(SPARE_DIR)/final/final.gds \
	$(SPARE_DIR)/final/final.def: $(SPARE_DIR)/final/final.odb ;

# final timing of the top, a mode at one corner in each session
define spare_dir_corner
$(SPARE_DIR)/final.$(1).$(2).timing.txt: $(call hashes,$(SPARE_DIR)/final/final.odb flow/ulysses_dir/timing.tcl \
		$(DIR_TREE_SETUP) $(SPARE_SLICE_VIEWS)/ulysses_slice_$(2).lib) $(SPARE_SLICE_VIEWS)/final.done $(3)
	$$(call layout,ulysses_dir_r14,timing,flow/ulysses_dir/timing.tcl)
	@cp $(SPARE_DIR)/timing.log $(SPARE_DIR)/final.$(1).$(2).log

$(SPARE_DIR)/final.$(1).$(2).timing.txt: private THREADS := $(SPARE_THREADS)
$(SPARE_DIR)/final.$(1).$(2).timing.txt: private FLOW_LEFS := $(FLOW_LEFS) $(SPARE_SLICE_LEF)
$(SPARE_DIR)/final.$(1).$(2).timing.txt: private FLOW_LIBS := $(subst _SS_,_$(2)_,$(FLOW_LIBS)) \
	$(SPARE_SLICE_VIEWS)/ulysses_slice_$(2).lib
$(SPARE_DIR)/final.$(1).$(2).timing.txt: private export FLOW_MODE := $(1)
$(SPARE_DIR)/final.$(1).$(2).timing.txt: private export FLOW_CORNER := $(2)
endef

$(eval $(call spare_dir_corner,func,SS,))
$(eval $(call spare_dir_corner,func,FF,$(SPARE_DIR)/final.func.SS.timing.txt))
$(eval $(call spare_dir_corner,shift,SS,$(SPARE_DIR)/final.func.FF.timing.txt))
$(eval $(call spare_dir_corner,shift,FF,$(SPARE_DIR)/final.shift.SS.timing.txt))
SPARE_DIR_REPORTS = $(foreach mode,func shift,$(foreach corner,SS FF,$(SPARE_DIR)/final.$(mode).$(corner).timing.txt))

# hand-off views of the top under views/
SPARE_DIR_VIEWS = $(SPARE_DIR)/views
SPARE_DIR_VIEW_FILES = $(addprefix $(SPARE_DIR_VIEWS)/ulysses_dir,.gds .lef _SS.lib _FF.lib _TT.lib .v .spef .sdc _shift.sdc)

$(SPARE_DIR_VIEWS)/ulysses_dir.sdc: $(call hashes,$(DIR_SDC))
	@mkdir -p $(@D)
	cp $(DIR_SDC) $@

$(SPARE_DIR_VIEWS)/ulysses_dir_shift.sdc: $(call hashes,$(DIR_SHIFT_SDC))
	@mkdir -p $(@D)
	cp $(DIR_SHIFT_SDC) $@

$(SPARE_DIR_VIEWS)/timing.sdc: $(DIR_SDC)
	@mkdir -p $(@D)
	@grep -v '^ *set_driving_cell' $< > $@
	@! grep -q set_driving_cell $@

$(SPARE_DIR_VIEWS)/ulysses_dir.lef: $(call hashes,$(SPARE_DIR)/final/final.odb flow/ulysses_dir/abstract.tcl)
	@mkdir -p $(@D)
	$(call layout,ulysses_dir_r14,abstract,flow/ulysses_dir/abstract.tcl)

$(SPARE_DIR_VIEWS)/ulysses_dir.lef: private THREADS := $(SPARE_THREADS)
$(SPARE_DIR_VIEWS)/ulysses_dir.lef: private FLOW_LEFS := $(FLOW_LEFS) $(SPARE_SLICE_LEF)
$(SPARE_DIR_VIEWS)/ulysses_dir.lef: private export VIEW_OUTPUT := $(SPARE_DIR_VIEWS)/ulysses_dir.lef

define spare_dir_liberty
$(SPARE_DIR_VIEWS)/ulysses_dir_$(1).lib: $(call hashes,$(SPARE_DIR)/final/final.odb flow/ulysses_dir/liberty.tcl \
		$(DIR_SETUP) $(SPARE_SLICE_VIEWS)/ulysses_slice_$(1).lib) $(SPARE_DIR_VIEWS)/timing.sdc $(SPARE_SLICE_VIEWS)/final.done $(2)
	$$(call layout,ulysses_dir_r14,liberty,flow/ulysses_dir/liberty.tcl)
	@cp $(SPARE_DIR)/liberty.log $(SPARE_DIR_VIEWS)/ulysses_dir_$(1).log

$(SPARE_DIR_VIEWS)/ulysses_dir_$(1).lib: private THREADS := $(SPARE_THREADS)
$(SPARE_DIR_VIEWS)/ulysses_dir_$(1).lib: private FLOW_LEFS := $(FLOW_LEFS) $(SPARE_SLICE_LEF)
$(SPARE_DIR_VIEWS)/ulysses_dir_$(1).lib: private FLOW_LIBS := $(subst _SS_,_$(1)_,$(FLOW_LIBS)) \
	$(SPARE_SLICE_VIEWS)/ulysses_slice_$(1).lib
$(SPARE_DIR_VIEWS)/ulysses_dir_$(1).lib: private export VIEW_CORNER := $(1)
$(SPARE_DIR_VIEWS)/ulysses_dir_$(1).lib: private export VIEW_SDC := $(SPARE_DIR_VIEWS)/timing.sdc
$(SPARE_DIR_VIEWS)/ulysses_dir_$(1).lib: private export VIEW_OUTPUT := $(SPARE_DIR_VIEWS)/ulysses_dir_$(1).lib
endef

$(eval $(call spare_dir_liberty,SS,))
$(eval $(call spare_dir_liberty,FF,$(SPARE_DIR_VIEWS)/ulysses_dir_SS.lib))
$(eval $(call spare_dir_liberty,TT,$(SPARE_DIR_VIEWS)/ulysses_dir_FF.lib))

$(SPARE_DIR_VIEWS)/ulysses_dir.v: $(call hashes,$(SPARE_DIR)/final/final.v)
	@mkdir -p $(@D)
	cp $(SPARE_DIR)/final/final.v $@

$(SPARE_DIR_VIEWS)/ulysses_dir.spef: $(call hashes,$(SPARE_DIR)/final/final.spef)
	@mkdir -p $(@D)
	cp $(SPARE_DIR)/final/final.spef $@

$(SPARE_DIR_VIEWS)/ulysses_dir.gds: $(call hashes,$(SPARE_DIR)/final/final.gds)
	@mkdir -p $(@D)
	cp $(SPARE_DIR)/final/final.gds $@

.PHONY: r14-slice-spare r14-slice-final r14-slice-reports r14-slice-views
.PHONY: r14-top-spare r14-top-final r14-top-reports r14-top-views
r14-slice-spare: $(SPARE_SLICE)/1_spare.odb
r14-slice-final: $(SPARE_SLICE)/final/final.odb
r14-slice-reports: $(SPARE_SLICE_REPORTS)
r14-slice-views: $(SPARE_SLICE_VIEWS)/final.done
r14-top-spare: $(SPARE_DIR)/1_spare.odb
r14-top-final: $(SPARE_DIR)/final/final.odb
r14-top-reports: $(SPARE_DIR_REPORTS)
r14-top-views: $(SPARE_DIR_VIEW_FILES)
endif

# The project's own checks on release 1.4: flat timing and the targets on
# both levels' final layouts, with the release 1.4 slice's views
FLAT_TOP_NETLIST_spare = $(BUILD)/ulysses_dir_r14/final/final.v
FLAT_TOP_SPEF_spare = $(BUILD)/ulysses_dir_r14/final/final.spef
FLAT_SLICE_NETLIST_spare = $(BUILD)/ulysses_slice_r14/views/ulysses_slice.v
FLAT_SLICE_SPEF_spare = $(BUILD)/ulysses_slice_r14/views/ulysses_slice.spef
FLAT_CLOCKS_spare = propagated
CHECK_TOP_DEF_spare = $(BUILD)/ulysses_dir_r14/final/final.def
CHECK_SLICE_DEF_spare = $(BUILD)/ulysses_slice_r14/final/final.def
CHECK_SIGNOFF_REPORTS_spare = $(BUILD)/signoff/ulysses_slice_r14/report.json $(BUILD)/signoff/ulysses_dir_r14/report.json

# Flat timing and the targets of release 1.4 on its final layouts, the scan
# shift through every chain of both levels' netlists, and the floorplan
# check with its spare items on both levels
SPARE_VIEWS_OF_SLICE = $(GRADE)/ulysses_slice_r14/views
SPARE_TOP_NETLIST = $(GRADE)/ulysses_dir_r14/final/final.v
SPARE_SLICE_NETLIST = $(SPARE_VIEWS_OF_SLICE)/ulysses_slice.v

.PHONY: spare-checks spare-scan-check spare-floorplan-checks
spare-checks: $(AGEING_SRC)/done
	$(GRADE_MAKE) flat-timing check-targets FLAT_INPUTS=spare SLICE_VIEWS=$(SPARE_VIEWS_OF_SLICE) \
		CHECK_SIGNOFF_REPORTS='$(CHECK_SIGNOFF_REPORTS_spare)'

spare-scan-check:
	$(call scan_check,ulysses_slice,$(CHECK_DIR)/scan_slice_r14,,$(SPARE_SLICE_NETLIST))
	$(call scan_check,ulysses_dir,$(CHECK_DIR)/scan_top_r14,SCAN_TOP,$(SPARE_TOP_NETLIST) $(SPARE_SLICE_NETLIST))

spare-floorplan-checks: r14-slice-spare-check r14-top-spare-check r14-spare-check-bad

# The slice's spares, drawn on its final layout, copied to doc/images
SPARE_PICTURE = $(GRADE)/ulysses_slice_r14/spares.png
$(SPARE_PICTURE): $(call hashes,$(GRADE)/ulysses_slice_r14/final/final.def scripts/picture_spares.tcl)
	@rm -f $@
	$(call picture,$(GRADE)/ulysses_slice_r14/final/final.def,$@,scripts/picture_spares.tcl)

$(SPARE_PICTURE): private FLOW_VTS = $(GRADE_VTS)

.PHONY: spare-picture
spare-picture: $(SPARE_PICTURE)
	cp $< doc/images/ulysses_slice_spares.png
