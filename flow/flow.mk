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

FLOW_LIBRARY = flow/lib.tcl $(FLOW_HASH)/kit

# ulysses_slice
SLICE = $(BUILD)/ulysses_slice
BUSY_DEPTH ?= 48
SLICE_RTL ?= rtl/common/ulysses_pkg.sv rtl/common/clock_gate.sv rtl/common/sram_256x34.sv \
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

$(SLICE)/6_cts.odb: $(call hashes,$(SLICE)/5_place.odb flow/stages/cts.tcl flow/ulysses_slice/clock.tcl $(SLICE_SETUP))
	$(call layout,ulysses_slice,cts)

# The netlist of global placement, with scan stitched, against the RTL
$(SLICE)/equivalence/pass: $(call hashes,$(SLICE)/4_gpl.odb $(SLICE_RTL))
	$(call equivalence,ulysses_slice,$(SLICE_RTL),$(SLICE)/4_gpl.v,$(SLICE)/stages,$(@D),BUSY_DEPTH=$(BUSY_DEPTH),clk)

$(SLICE)/5_place.png: $(SLICE)/5_place.odb
	$(call picture,$(SLICE)/5_place.def,$@)

.PHONY: slice-synth slice-floorplan slice-pdn slice-gpl slice-place slice-cts slice-equivalence slice-picture
.PHONY: floorplan-check floorplan-check-bad slice-ci
slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-pdn: $(SLICE)/3_pdn.odb
slice-gpl: $(SLICE)/4_gpl.odb
slice-place: $(SLICE)/5_place.odb
slice-cts: $(SLICE)/6_cts.odb
slice-equivalence: $(SLICE)/equivalence/pass
slice-picture: $(SLICE)/5_place.png

floorplan-check: $(SLICE)/5_place.odb
	@$(call floorplan_check,ulysses_slice,$(SLICE)/5_place.def)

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
