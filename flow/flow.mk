# Layout flow: synthesis, floorplan, power grid, placement

# ASAP7, slow corner, RVT and LVT
FLOW_KIT ?= /opt/orfs/flow/platforms/asap7
FLOW_VTS = RVT LVT
FLOW_TECH_LEF = $(FLOW_KIT)/lef/asap7_tech_1x_201209.lef
FLOW_MACROS = fakeram7_256x34 fakeram7_64x256
FLOW_LEFS = $(foreach vt,$(FLOW_VTS),$(FLOW_KIT)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
	$(foreach macro,$(FLOW_MACROS),$(FLOW_KIT)/lef/$(macro).lef)
FLOW_LIBS = $(foreach vt,$(FLOW_VTS), \
	$(FLOW_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(FLOW_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(FLOW_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(FLOW_KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(FLOW_KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
	$(foreach macro,$(FLOW_MACROS),$(FLOW_KIT)/lib/NLDM/$(macro).lib)

# A stage depends on the content of its inputs: each input has a hash file
# under $(BUILD)/hash that is rewritten only when the content changes.
FLOW_HASH = $(BUILD)/hash
hashes = $(addprefix $(FLOW_HASH)/,$(addsuffix .md5,$(1)))

$(FLOW_HASH)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

# Settings that live in make variables are written to files of their own,
# rewritten only when they change, so a new value redoes what depends on it.
define setting
	@mkdir -p $(@D)
	@printf '%s\n' $(2) | cmp -s - $(1) || printf '%s\n' $(2) > $(1)
endef

$(FLOW_HASH)/kit: FORCE
	$(call setting,$@,$(FLOW_TECH_LEF) $(FLOW_LEFS) $(FLOW_LIBS))

.PHONY: FORCE
FORCE:

# A speed grade (FLOW_GRADE, a folder under flow/) reads its settings over
# each level's released ones, so they count among every stage's inputs.
FLOW_GRADE ?=
export FLOW_GRADE
FLOW_GRADE_SETTINGS = $(if $(FLOW_GRADE),$(sort $(wildcard flow/$(FLOW_GRADE)/*.tcl)))
FLOW_LIBRARY = flow/lib.tcl $(FLOW_HASH)/kit $(FLOW_GRADE_SETTINGS)

# ulysses_slice
SLICE = $(BUILD)/ulysses_slice
BUSY_DEPTH ?= 48
SLICE_RTL ?= rtl/common/ulysses_pkg.sv rtl/common/clock_gate.sv rtl/common/pass_fifo.sv rtl/common/sram_256x34.sv \
	$(sort $(wildcard rtl/slice/*.sv))
SLICE_SDC = constraints/ulysses_slice.sdc
SLICE_SETUP = flow/ulysses_slice/setup.tcl $(SLICE_SDC) $(FLOW_LIBRARY)

$(SLICE)/parameters: FORCE
	$(call setting,$@,BUSY_DEPTH=$(BUSY_DEPTH))

$(SLICE)/synth.v: $(call hashes,$(SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPT) $(SLICE)/parameters $(FLOW_HASH)/kit)
	$(call synthesize,ulysses_slice,$(SLICE),$(SLICE_RTL),$(SLICE_SDC),BUSY_DEPTH=$(BUSY_DEPTH))

$(SLICE)/1_init.odb: $(call hashes,$(SLICE)/synth.v flow/stages/init.tcl $(SLICE_SETUP))
	$(call layout,ulysses_slice,init)

$(SLICE)/2_floorplan.odb: $(call hashes,$(SLICE)/1_init.odb flow/stages/floorplan.tcl \
		flow/ulysses_slice/floorplan.tcl flow/pins/ulysses_slice.pins $(SLICE_SETUP))
	$(call layout,ulysses_slice,floorplan)

$(SLICE)/3_pdn.odb: $(call hashes,$(SLICE)/2_floorplan.odb flow/stages/pdn.tcl $(SLICE_SETUP))
	$(call layout,ulysses_slice,pdn)

$(SLICE)/4_gpl.odb: $(call hashes,$(SLICE)/3_pdn.odb flow/stages/gpl.tcl $(SLICE_SETUP))
	$(call layout,ulysses_slice,gpl)

$(SLICE)/5_place.odb: $(call hashes,$(SLICE)/4_gpl.odb flow/stages/place.tcl $(SLICE_SETUP))
	$(call layout,ulysses_slice,place)

# From the clock tree on, sessions hold the slow and the fast corner, and
# timing repair also reads the shift mode.
SLICE_SHIFT_SDC = constraints/ulysses_slice_shift.sdc
SLICE_TREE_SETUP = $(SLICE_SETUP) $(SLICE_SHIFT_SDC)
SLICE_TREE_STAGES = $(addprefix $(SLICE)/,6_cts.odb 7_grt.odb 8_route.odb final/final.odb)
$(SLICE_TREE_STAGES): private export FLOW_FAST_LIBS := $(subst _SS_,_FF_,$(FLOW_LIBS))

$(SLICE)/6_cts.odb: $(call hashes,$(SLICE)/5_place.odb flow/stages/cts.tcl flow/ulysses_slice/clock.tcl $(SLICE_TREE_SETUP))
	$(call layout,ulysses_slice,cts)

$(SLICE)/7_grt.odb: $(call hashes,$(SLICE)/6_cts.odb flow/stages/grt.tcl $(SLICE_TREE_SETUP))
	$(call layout,ulysses_slice,grt)

$(SLICE)/8_route.odb: $(call hashes,$(SLICE)/7_grt.odb flow/stages/route.tcl $(SLICE_TREE_SETUP))
	$(call layout,ulysses_slice,route)

# Final database, DEF, netlist and SPEF, then the GDS. The kit has no layout
# of the SRAMs, so their cells stay empty there.
FLOW_GDS = $(foreach vt,$(FLOW_VTS),$(FLOW_KIT)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)
# SLICE_ROUTED names an ECO stage after the route, where a grade has one.
SLICE_ROUTED ?= 8_route
$(SLICE)/final/final.odb: private export FLOW_ROUTED := $(SLICE_ROUTED)
$(SLICE)/final/final.odb: $(call hashes,$(SLICE)/$(SLICE_ROUTED).odb flow/stages/final.tcl $(SLICE_TREE_SETUP))
	$(call layout,ulysses_slice,final)
	$(call stream,$(SLICE)/final/final.odb,$(SLICE)/final/final.gds,$(FLOW_GDS),fakeram7_.*)

# $(call slice_corner,MODE,CORNER,PREVIOUS): final timing of a mode at one
# corner, with that corner's libraries alone. Sessions share a log, so they
# run one after another.
define slice_corner
$(SLICE)/final.$(1).$(2).timing.txt: $(call hashes,$(SLICE)/final/final.odb flow/stages/report.tcl $(SLICE_TREE_SETUP)) $(3)
	$$(call layout,ulysses_slice,report)
	@cp $(SLICE)/report.log $(SLICE)/final.$(1).$(2).log

$(SLICE)/final.$(1).$(2).timing.txt: private FLOW_LIBS := $(subst _SS_,_$(2)_,$(FLOW_LIBS))
$(SLICE)/final.$(1).$(2).timing.txt: private export FLOW_MODE := $(1)
$(SLICE)/final.$(1).$(2).timing.txt: private export FLOW_CORNER := $(2)
endef

$(eval $(call slice_corner,func,SS,))
$(eval $(call slice_corner,func,FF,$(SLICE)/final.func.SS.timing.txt))
$(eval $(call slice_corner,shift,SS,$(SLICE)/final.func.FF.timing.txt))
$(eval $(call slice_corner,shift,FF,$(SLICE)/final.shift.SS.timing.txt))
SLICE_REPORTS = $(foreach mode,func shift,$(foreach corner,SS FF,$(SLICE)/final.$(mode).$(corner).timing.txt))

# Hand-off views. They are made under final/views and copied to views/,
# where the level above reads them under fixed names.
SLICE_FINAL_VIEWS = $(SLICE)/final/views

# constraints of both modes, as written
$(SLICE_FINAL_VIEWS)/ulysses_slice.sdc: $(call hashes,$(SLICE_SDC))
	@mkdir -p $(@D)
	cp $(SLICE_SDC) $@

$(SLICE_FINAL_VIEWS)/ulysses_slice_shift.sdc: $(call hashes,$(SLICE_SHIFT_SDC))
	@mkdir -p $(@D)
	cp $(SLICE_SHIFT_SDC) $@

# The timing views are written without the ports' driving cell, which would
# otherwise be counted into every arc.
$(SLICE_FINAL_VIEWS)/timing.sdc: $(SLICE_SDC)
	@mkdir -p $(@D)
	@grep -v '^ *set_driving_cell' $< > $@
	@! grep -q set_driving_cell $@

$(SLICE_FINAL_VIEWS)/ulysses_slice.lef: $(call hashes,$(SLICE)/final/final.odb flow/stages/abstract.tcl)
	@mkdir -p $(@D)
	$(call layout,ulysses_slice,abstract)

$(SLICE_FINAL_VIEWS)/ulysses_slice.lef: private export VIEW_OUTPUT := $(SLICE_FINAL_VIEWS)/ulysses_slice.lef

# $(call slice_liberty,CORNER,PREVIOUS)
define slice_liberty
$(SLICE_FINAL_VIEWS)/ulysses_slice_$(1).lib: $(call hashes,$(SLICE)/final/final.odb flow/stages/liberty.tcl $(SLICE_SETUP)) \
		$(SLICE_FINAL_VIEWS)/timing.sdc $(2)
	$$(call layout,ulysses_slice,liberty)
	@cp $(SLICE)/liberty.log $(SLICE_FINAL_VIEWS)/ulysses_slice_$(1).log

$(SLICE_FINAL_VIEWS)/ulysses_slice_$(1).lib: private FLOW_LIBS := $(subst _SS_,_$(1)_,$(FLOW_LIBS))
$(SLICE_FINAL_VIEWS)/ulysses_slice_$(1).lib: private export VIEW_CORNER := $(1)
$(SLICE_FINAL_VIEWS)/ulysses_slice_$(1).lib: private export VIEW_SDC := $(SLICE_FINAL_VIEWS)/timing.sdc
$(SLICE_FINAL_VIEWS)/ulysses_slice_$(1).lib: private export VIEW_OUTPUT := $(SLICE_FINAL_VIEWS)/ulysses_slice_$(1).lib
endef

$(eval $(call slice_liberty,SS,))
$(eval $(call slice_liberty,FF,$(SLICE_FINAL_VIEWS)/ulysses_slice_SS.lib))
$(eval $(call slice_liberty,TT,$(SLICE_FINAL_VIEWS)/ulysses_slice_FF.lib))

# $(call slice_insertion,CORNER,PREVIOUS): the clk pin's insertion delay
# against its slew, from the routed slice's own extraction
define slice_insertion
$(SLICE_FINAL_VIEWS)/ulysses_slice_clock_$(1).txt: $(call hashes,$(SLICE)/final/final.odb flow/stages/insertion.tcl $(SLICE_SETUP)) \
		$(SLICE_FINAL_VIEWS)/timing.sdc $(2)
	$$(call layout,ulysses_slice,insertion)

$(SLICE_FINAL_VIEWS)/ulysses_slice_clock_$(1).txt: private FLOW_LIBS := $(subst _SS_,_$(1)_,$(FLOW_LIBS))
$(SLICE_FINAL_VIEWS)/ulysses_slice_clock_$(1).txt: private export VIEW_CORNER := $(1)
$(SLICE_FINAL_VIEWS)/ulysses_slice_clock_$(1).txt: private export VIEW_SDC := $(SLICE_FINAL_VIEWS)/timing.sdc
$(SLICE_FINAL_VIEWS)/ulysses_slice_clock_$(1).txt: private export VIEW_OUTPUT := $(SLICE_FINAL_VIEWS)/ulysses_slice_clock_$(1).txt
endef

$(eval $(call slice_insertion,SS,$(SLICE_FINAL_VIEWS)/ulysses_slice_TT.lib))
$(eval $(call slice_insertion,FF,$(SLICE_FINAL_VIEWS)/ulysses_slice_clock_SS.txt))

# The netlist, parasitics and GDS are the final stage's own, copied under
# the views' names.
$(SLICE)/final/final.v $(SLICE)/final/final.spef $(SLICE)/final/final.gds: $(SLICE)/final/final.odb ;

SLICE_VIEW_FILES = ulysses_slice.lef ulysses_slice_SS.lib ulysses_slice_FF.lib ulysses_slice_TT.lib \
	ulysses_slice.sdc ulysses_slice_shift.sdc ulysses_slice_clock_SS.txt ulysses_slice_clock_FF.txt
SLICE_FINAL_FILES = ulysses_slice.v ulysses_slice.spef ulysses_slice.gds
$(SLICE)/views/final.done: $(addprefix $(SLICE_FINAL_VIEWS)/,$(SLICE_VIEW_FILES)) \
		$(call hashes,$(SLICE)/final/final.v $(SLICE)/final/final.spef $(SLICE)/final/final.gds)
	@mkdir -p $(@D)
	cp $(addprefix $(SLICE_FINAL_VIEWS)/,$(SLICE_VIEW_FILES)) $(@D)
	cp $(SLICE)/final/final.v $(@D)/ulysses_slice.v
	cp $(SLICE)/final/final.spef $(@D)/ulysses_slice.spef
	cp $(SLICE)/final/final.gds $(@D)/ulysses_slice.gds
	@touch $@

$(SLICE)/ulysses_slice.png: $(SLICE)/final/final.odb
	$(call picture,$(SLICE)/final/final.def,$@)

# The netlist of global placement, with scan stitched, against the RTL
$(SLICE)/equivalence/pass: $(call hashes,$(SLICE)/4_gpl.odb $(SLICE_RTL))
	$(call equivalence,ulysses_slice,$(SLICE_RTL),$(SLICE)/4_gpl.v,$(SLICE)/stages,$(@D),BUSY_DEPTH=$(BUSY_DEPTH),clk)

$(SLICE)/5_place.png: $(SLICE)/5_place.odb
	$(call picture,$(SLICE)/5_place.def,$@)

.PHONY: slice-synth slice-floorplan slice-pdn slice-gpl slice-place slice-cts slice-equivalence slice-picture
.PHONY: slice-grt slice-route slice-final slice-reports slice-views slice-final-picture
.PHONY: floorplan-check floorplan-check-bad slice-ci
slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-pdn: $(SLICE)/3_pdn.odb
slice-gpl: $(SLICE)/4_gpl.odb
slice-place: $(SLICE)/5_place.odb
slice-cts: $(SLICE)/6_cts.odb
slice-grt: $(SLICE)/7_grt.odb
slice-route: $(SLICE)/8_route.odb
slice-final: $(SLICE)/final/final.odb
slice-reports: $(SLICE_REPORTS)
slice-views: $(SLICE)/views/final.done
slice-equivalence: $(SLICE)/equivalence/pass
slice-picture: $(SLICE)/5_place.png
slice-final-picture: $(SLICE)/ulysses_slice.png

floorplan-check: $(SLICE)/5_place.odb
	@$(call floorplan_check,ulysses_slice,$(SLICE)/5_place.def)

# The same targets on the routed slice, after the tree and repair buffers
.PHONY: floorplan-check-final
floorplan-check-final: $(SLICE)/final/final.odb
	@$(call floorplan_check,ulysses_slice,$(SLICE)/final/final.def)

# The check must reject a placed slice with a pin moved, a macro turned,
# a cell in a halo, a broken chain and a layer too many, each by name.
floorplan-check-bad: $(SLICE)/5_place.odb
	@! $(call floorplan_check,ulysses_slice,$(SLICE)/5_place.def,tests/cases/floorplan_bad.tcl) \
		> $(SLICE)/floorplan_bad.log 2>&1
	@grep "^FAIL\|floorplan check" $(SLICE)/floorplan_bad.log
	@for check in pin_sides macro_orientation keep_outs chains routing_layers; do \
		grep -q "^FAIL $$check:" $(SLICE)/floorplan_bad.log || { echo "the check missed the bad $$check"; exit 1; }; \
	done

# CI: through global placement, then equivalence of that netlist
slice-ci: slice-gpl slice-equivalence

# ulysses_dir, trial synthesis with the slice as a black box
DIR = $(BUILD)/ulysses_dir
DIR_RTL ?= rtl/common/ulysses_pkg.sv $(filter-out rtl/common/ulysses_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
	$(sort $(wildcard rtl/top/*.sv)) rtl/slice/ulysses_slice.sv
DIR_SDC = constraints/ulysses_dir.sdc

$(DIR)/synth.v: $(call hashes,$(DIR_RTL) $(DIR_SDC) $(SYNTH_SCRIPT) $(FLOW_HASH)/kit)
	$(call synthesize,ulysses_dir,$(DIR),$(DIR_RTL),$(DIR_SDC),,ulysses_slice)

.PHONY: dir-synth
dir-synth: $(DIR)/synth.v

# The RTL of this checkout against that of another revision, for a change
# that must keep behaviour: the older RTL is the reference and the netlist
# synthesized from this checkout is the candidate, at both levels. The top
# takes the slice as a black box, as in its synthesis.
RTL_BASE ?= HEAD
RTL_BASE_DIR = $(BUILD)/rtl_base/rtl
RTL_BASE_COMMON = $(RTL_BASE_DIR)/common/ulysses_pkg.sv \
	$$(ls $(RTL_BASE_DIR)/common/*.sv | grep -v /ulysses_pkg.sv)
RTL_BASE_SLICE = $(RTL_BASE_COMMON) $$(ls $(RTL_BASE_DIR)/slice/*.sv)
RTL_BASE_DIR_RTL = $(RTL_BASE_COMMON) $$(ls $(RTL_BASE_DIR)/top/*.sv) $(RTL_BASE_DIR)/slice/ulysses_slice.sv
RTL_EQUIVALENCE = $(BUILD)/rtl_equivalence

.PHONY: rtl-equivalence
rtl-equivalence: $(SLICE)/synth.v $(DIR)/synth.v
	@rm -rf $(BUILD)/rtl_base && mkdir -p $(BUILD)/rtl_base
	@echo "reference RTL of $(RTL_BASE): $$(git rev-parse --short $(RTL_BASE))"
	@git archive $(RTL_BASE) rtl | tar -x -C $(BUILD)/rtl_base
	$(call equivalence,ulysses_slice,$(RTL_BASE_SLICE),$(SLICE)/synth.v,$(SLICE)/stages,$(RTL_EQUIVALENCE)/ulysses_slice,BUSY_DEPTH=$(BUSY_DEPTH),clk,,rst_n)
	$(call equivalence,ulysses_dir,$(RTL_BASE_DIR_RTL),$(DIR)/synth.v,$(DIR)/stages,$(RTL_EQUIVALENCE)/ulysses_dir,,clk cfg_clk,ulysses_slice,rst_n cfg_rst_n)
