# ulysses_dir layout: slice views, floorplan, power grid and placement

# slice views
SLICE_VIEWS = $(SLICE)/views
SLICE_VIEW_STAGE ?= 5_place
SLICE_VIEW_SOURCE = $(SLICE)/$(SLICE_VIEW_STAGE).odb
SLICE_LEF = $(SLICE_VIEWS)/ulysses_slice.lef
SLICE_CORNERS = SS FF TT
SLICE_LIBS = $(foreach corner,$(SLICE_CORNERS),$(SLICE_VIEWS)/ulysses_slice_$(corner).lib)
SLICE_LIB_SLOW = $(SLICE_VIEWS)/ulysses_slice_SS.lib
FLOW_SLOW_LIBS := $(FLOW_LIBS)

# The timing views come from the slice's constraints without the driving
# cell, which would otherwise be counted into every arc of the model.
$(SLICE_VIEWS)/abstract.sdc: $(SLICE_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@
	! grep -q set_driving_cell $@

$(SLICE_LEF): $(call hashes,$(SLICE_VIEW_SOURCE) flow/ulysses_dir/slice_lef.tcl)
	@mkdir -p $(@D) $(DIR)
	$(call layout,ulysses_slice,../ulysses_dir/slice_lef)

$(SLICE_LEF): private export VIEW_SOURCE := $(SLICE_VIEW_SOURCE)
$(SLICE_LEF): private export VIEW_OUTPUT := $(SLICE_LEF)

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

.PHONY: slice-abstract
slice-abstract: $(SLICE_LEF) $(SLICE_LIBS)

# ulysses_dir stages, with the slice as a hardened block
DIR_SETUP = flow/ulysses_dir/setup.tcl flow/ulysses_slice/setup.tcl $(DIR_SDC) $(FLOW_LIBRARY) $(SLICE_LEF) $(SLICE_LIB_SLOW)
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
