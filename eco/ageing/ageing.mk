# Release 1.2: reservation ageing as a functional ECO on the released slice.
# The released RTL and bench stay as they are; make applies the ECO's
# patches to copies under $(AGEING)/src and builds from those.
AGEING = $(BUILD)/ageing
AGEING_SRC = $(AGEING)/src
AGEING_PATCHES = eco/ageing/rtl.patch $(wildcard eco/ageing/tb.patch)
AGEING_COPIED = $(sort $(wildcard rtl/*/*.sv) $(wildcard tb/*.sv)) design.json designs/ulysses_slice.json

# Copies of the released sources with the patches applied. Paths in the
# copied design descriptions that name the RTL or the bench point into the
# copy; the cell and SRAM models stay where they are.
$(AGEING_SRC)/done: $(call hashes,$(AGEING_COPIED) $(AGEING_PATCHES))
	@rm -rf $(AGEING_SRC) && mkdir -p $(AGEING_SRC)
	@cp --parents $(AGEING_COPIED) $(AGEING_SRC)
	@for patch in $(AGEING_PATCHES); do \
		patch --quiet --no-backup-if-mismatch -d $(AGEING_SRC) -p1 < $$patch || exit 1; \
	done
	@for json in $(AGEING_SRC)/design.json $(AGEING_SRC)/designs/ulysses_slice.json; do \
		python3 -c 'import json, re, sys; path, prefix = sys.argv[1:]; d = json.load(open(path)); move = lambda f: prefix + f if re.match("(rtl|tb)/", f) else f; d["files"] = [move(f) for f in d["files"]]; d["bench"]["files"] = [move(f) for f in d["bench"]["files"]]; d["model"] = move(d["model"]); json.dump(d, open(path, "w"), indent=2)' \
			$$json $(AGEING_SRC)/ || exit 1; \
	done
	@touch $@

AGEING_SLICE_RTL = $(patsubst %,$(AGEING_SRC)/%,$(SLICE_RTL))
$(AGEING_SLICE_RTL): $(AGEING_SRC)/done ;

.PHONY: ageing-sources ageing-bench
ageing-sources: $(AGEING_SRC)/done

# every run of the patched design description, on the patched RTL
ageing-bench: $(AGEING_SRC)/done
	$(MAKE) --no-print-directory bench BENCH_JSON=$(AGEING_SRC)/design.json BENCH_DIR=$(AGEING)/bench

# The patched slice synthesized as the released one was: the reference of
# the sign-off's equivalence check after the ECO
AGEING_SLICE = $(BUILD)/ulysses_slice_ageing
$(AGEING_SLICE)/synth.v: $(call hashes,$(AGEING_SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPT) $(SLICE)/parameters $(FLOW_HASH)/kit)
	$(call synthesize,ulysses_slice,$(AGEING_SLICE),$(AGEING_SLICE_RTL),$(SLICE_SDC),BUSY_DEPTH=$(BUSY_DEPTH))

.PHONY: ageing-synth
ageing-synth: $(AGEING_SLICE)/synth.v

# The ECO's own logic, synthesized alone into the cells that the ECO stage
# places in the routed slice
AGEING_ECO = $(BUILD)/ulysses_slice_eco
$(AGEING_ECO)/logic/synth.v: $(call hashes,eco/ageing/ageing_logic.sv eco/ageing/ageing_logic.sdc $(SYNTH_SCRIPT) $(FLOW_HASH)/kit)
	$(call synthesize,ageing_logic,$(AGEING_ECO)/logic,eco/ageing/ageing_logic.sv,eco/ageing/ageing_logic.sdc,,)

# The ECO stage on the released slice's routed database, at a fixed thread
# count so that a rebuild repeats it exactly
AGEING_START = $(SLICE)/final
AGEING_THREADS = 4
AGEING_UTILIZATION = 53.99
AGEING_HOLD_TARGET = 8
# Setup slack at the changed registers before routing, on the start's
# extraction, and over the whole slice after routing, on the stage's own: the
# new nets' wires took 10 to 12 ps in the first runs.
AGEING_SETUP_FLOOR = 20
AGEING_SETUP_FINAL = 5
AGEING_RECOVERY_SLACK = 40
AGEING_RECOVERY_SLEW = 180
# Only six leaves of the free-running clock drive flops (the others drive
# clock gates), so 27 new flops need five places a leaf.
AGEING_LEAF_SINKS = 5
AGEING_STAGES = $(addprefix $(AGEING_ECO)/,1_ageing.odb final/final.odb)
$(AGEING_STAGES): private THREADS := $(AGEING_THREADS)
$(AGEING_STAGES): private export FLOW_FAST_LIBS := $(subst _SS_,_FF_,$(FLOW_LIBS))
$(AGEING_ECO)/final/final.odb: private export FLOW_SETTINGS := ulysses_slice
$(AGEING_ECO)/final/final.odb: private export FLOW_ROUTED := 1_ageing

$(AGEING_ECO)/targets: FORCE
	$(call setting,$@,$(AGEING_UTILIZATION) $(AGEING_HOLD_TARGET) $(AGEING_SETUP_FLOOR) $(AGEING_SETUP_FINAL) \
		$(AGEING_RECOVERY_SLACK) $(AGEING_RECOVERY_SLEW) $(AGEING_LEAF_SINKS))

$(AGEING_ECO)/1_ageing.odb: $(call hashes,$(AGEING_START)/final.odb $(AGEING_START)/final.spef \
		$(AGEING_ECO)/logic/synth.v eco/ageing/ageing.tcl $(SLICE_TREE_SETUP)) $(AGEING_ECO)/targets
	$(call layout,ulysses_slice_eco,1_ageing,eco/ageing/ageing.tcl)

$(AGEING_ECO)/1_ageing.odb: private export AGEING_START := $(AGEING_START)
$(AGEING_ECO)/1_ageing.odb: private export AGEING_LOGIC := $(AGEING_ECO)/logic/synth.v
$(AGEING_ECO)/1_ageing.odb: private export AGEING_UTILIZATION := $(AGEING_UTILIZATION)
$(AGEING_ECO)/1_ageing.odb: private export AGEING_HOLD_TARGET := $(AGEING_HOLD_TARGET)
$(AGEING_ECO)/1_ageing.odb: private export AGEING_SETUP_FLOOR := $(AGEING_SETUP_FLOOR)
$(AGEING_ECO)/1_ageing.odb: private export AGEING_SETUP_FINAL := $(AGEING_SETUP_FINAL)
$(AGEING_ECO)/1_ageing.odb: private export AGEING_RECOVERY_SLACK := $(AGEING_RECOVERY_SLACK)
$(AGEING_ECO)/1_ageing.odb: private export AGEING_RECOVERY_SLEW := $(AGEING_RECOVERY_SLEW)

.PHONY: ageing-eco
ageing-eco: $(AGEING_ECO)/1_ageing.odb
$(AGEING_ECO)/1_ageing.odb: private export AGEING_LEAF_SINKS := $(AGEING_LEAF_SINKS)

$(AGEING_ECO)/final/final.odb: $(call hashes,$(AGEING_ECO)/1_ageing.odb flow/stages/final.tcl $(SLICE_TREE_SETUP))
	$(call layout,ulysses_slice_eco,final)
	$(call stream,$(AGEING_ECO)/final/final.odb,$(AGEING_ECO)/final/final.gds,$(FLOW_GDS),fakeram7_.*)

$(AGEING_ECO)/final/final.v $(AGEING_ECO)/final/final.spef $(AGEING_ECO)/final/final.gds \
	$(AGEING_ECO)/final/final.def: $(AGEING_ECO)/final/final.odb ;

# Hand-off views of the slice after the ECO, made as the released slice's
# under final/views and copied to views/, where the release 1.2 top reads
# them under the same names as the released ones
AGEING_FINAL_VIEWS = $(AGEING_ECO)/final/views

$(AGEING_FINAL_VIEWS)/ulysses_slice.sdc: $(call hashes,$(SLICE_SDC))
	@mkdir -p $(@D)
	cp $(SLICE_SDC) $@

$(AGEING_FINAL_VIEWS)/ulysses_slice_shift.sdc: $(call hashes,$(SLICE_SHIFT_SDC))
	@mkdir -p $(@D)
	cp $(SLICE_SHIFT_SDC) $@

$(AGEING_FINAL_VIEWS)/timing.sdc: $(SLICE_SDC)
	@mkdir -p $(@D)
	@grep -v '^ *set_driving_cell' $< > $@
	@! grep -q set_driving_cell $@

$(AGEING_FINAL_VIEWS)/ulysses_slice.lef: $(call hashes,$(AGEING_ECO)/final/final.odb flow/stages/abstract.tcl)
	@mkdir -p $(@D)
	$(call layout,ulysses_slice_eco,abstract,flow/stages/abstract.tcl)

$(AGEING_FINAL_VIEWS)/ulysses_slice.lef: private export VIEW_OUTPUT := $(AGEING_FINAL_VIEWS)/ulysses_slice.lef

# $(call ageing_view,KIND,CORNER,PREVIOUS): a timing view or the insertion
# table at one corner, in a session of its own
define ageing_view
$(AGEING_FINAL_VIEWS)/ulysses_slice_$(3)$(2).$(if $(3),txt,lib): $(call hashes,$(AGEING_ECO)/final/final.odb flow/stages/$(1).tcl $(SLICE_SETUP)) \
		$(AGEING_FINAL_VIEWS)/timing.sdc $(4)
	$$(call layout,ulysses_slice_eco,$(1))

$(AGEING_FINAL_VIEWS)/ulysses_slice_$(3)$(2).$(if $(3),txt,lib): private export FLOW_SETTINGS := ulysses_slice

$(AGEING_FINAL_VIEWS)/ulysses_slice_$(3)$(2).$(if $(3),txt,lib): private FLOW_LIBS := $(subst _SS_,_$(2)_,$(FLOW_LIBS))
$(AGEING_FINAL_VIEWS)/ulysses_slice_$(3)$(2).$(if $(3),txt,lib): private export VIEW_CORNER := $(2)
$(AGEING_FINAL_VIEWS)/ulysses_slice_$(3)$(2).$(if $(3),txt,lib): private export VIEW_SDC := $(AGEING_FINAL_VIEWS)/timing.sdc
$(AGEING_FINAL_VIEWS)/ulysses_slice_$(3)$(2).$(if $(3),txt,lib): private export VIEW_OUTPUT := $(AGEING_FINAL_VIEWS)/ulysses_slice_$(3)$(2).$(if $(3),txt,lib)
endef

$(eval $(call ageing_view,liberty,SS,,))
$(eval $(call ageing_view,liberty,FF,,$(AGEING_FINAL_VIEWS)/ulysses_slice_SS.lib))
$(eval $(call ageing_view,liberty,TT,,$(AGEING_FINAL_VIEWS)/ulysses_slice_FF.lib))
$(eval $(call ageing_view,insertion,SS,clock_,$(AGEING_FINAL_VIEWS)/ulysses_slice_TT.lib))
$(eval $(call ageing_view,insertion,FF,clock_,$(AGEING_FINAL_VIEWS)/ulysses_slice_clock_SS.txt))

AGEING_VIEWS = $(AGEING_ECO)/views
$(addprefix $(AGEING_VIEWS)/,$(SLICE_VIEW_FILES) $(SLICE_FINAL_FILES)): $(AGEING_VIEWS)/final.done ;

$(AGEING_VIEWS)/final.done: $(addprefix $(AGEING_FINAL_VIEWS)/,$(SLICE_VIEW_FILES)) \
		$(call hashes,$(AGEING_ECO)/final/final.v $(AGEING_ECO)/final/final.spef $(AGEING_ECO)/final/final.gds)
	@mkdir -p $(@D)
	cp $(addprefix $(AGEING_FINAL_VIEWS)/,$(SLICE_VIEW_FILES)) $(@D)
	cp $(AGEING_ECO)/final/final.v $(@D)/ulysses_slice.v
	cp $(AGEING_ECO)/final/final.spef $(@D)/ulysses_slice.spef
	cp $(AGEING_ECO)/final/final.gds $(@D)/ulysses_slice.gds
	@touch $@

.PHONY: ageing-final ageing-views
ageing-final: $(AGEING_ECO)/final/final.odb
ageing-views: $(AGEING_VIEWS)/final.done

# Release 1.2 top: the layout of release 1.1 (top-eco-1) as it stands, with
# the slice after the ECO. Its database, netlist, extraction and abstract
# are release 1.1's; its GDS takes the new slice's layout, and its timing
# views and reports the new slice's views.
R12 = $(BUILD)/ulysses_dir_r12
R12_SLICE_LEF = $(AGEING_VIEWS)/ulysses_slice.lef

$(R12)/final/final.odb: $(call hashes,$(ECO)/final/final.odb)
	@mkdir -p $(@D)
	cp $(addprefix $(ECO)/final/final.,odb def v spef sdc) $(@D)

$(R12)/final/final.def $(R12)/final/final.v $(R12)/final/final.spef: $(R12)/final/final.odb ;

$(R12)/final/final.gds: $(call hashes,$(R12)/final/final.odb $(AGEING_ECO)/final/final.gds) $(R12_SLICE_LEF)
	$(call stream,$(R12)/final/final.odb,$(R12)/final/final.gds,$(FLOW_GDS) $(AGEING_ECO)/final/final.gds,fakeram7_.*)

$(R12)/final/final.gds: private FLOW_LEFS := $(FLOW_LEFS) $(R12_SLICE_LEF)

# $(call r12_corner,MODE,CORNER,PREVIOUS): final timing of a mode at one
# corner, with that corner's libraries alone, by the top's timing script
define r12_corner
$(R12)/final.$(1).$(2).timing.txt: $(call hashes,$(R12)/final/final.odb flow/ulysses_dir/timing.tcl \
		$(DIR_TREE_SETUP) $(AGEING_VIEWS)/ulysses_slice_$(2).lib) $(AGEING_VIEWS)/final.done $(3)
	$$(call layout,ulysses_dir_r12,timing,flow/ulysses_dir/timing.tcl)
	@cp $(R12)/timing.log $(R12)/final.$(1).$(2).log

$(R12)/final.$(1).$(2).timing.txt: private THREADS := $(AGEING_THREADS)
$(R12)/final.$(1).$(2).timing.txt: private FLOW_LEFS := $(FLOW_LEFS) $(R12_SLICE_LEF)
$(R12)/final.$(1).$(2).timing.txt: private FLOW_LIBS := $(subst _SS_,_$(2)_,$(FLOW_LIBS)) \
	$(AGEING_VIEWS)/ulysses_slice_$(2).lib
$(R12)/final.$(1).$(2).timing.txt: private export FLOW_MODE := $(1)
$(R12)/final.$(1).$(2).timing.txt: private export FLOW_CORNER := $(2)
endef

$(eval $(call r12_corner,func,SS,))
$(eval $(call r12_corner,func,FF,$(R12)/final.func.SS.timing.txt))
$(eval $(call r12_corner,shift,SS,$(R12)/final.func.FF.timing.txt))
$(eval $(call r12_corner,shift,FF,$(R12)/final.shift.SS.timing.txt))
R12_REPORTS = $(foreach mode,func shift,$(foreach corner,SS FF,$(R12)/final.$(mode).$(corner).timing.txt))

# hand-off views of the release 1.2 top under views/
R12_VIEWS = $(R12)/views
R12_VIEW_FILES = $(addprefix $(R12_VIEWS)/ulysses_dir,.gds .lef _SS.lib _FF.lib _TT.lib .v .spef .sdc _shift.sdc)

$(R12_VIEWS)/ulysses_dir.sdc $(R12_VIEWS)/ulysses_dir_shift.sdc $(R12_VIEWS)/ulysses_dir.lef \
		$(R12_VIEWS)/timing.sdc $(R12_VIEWS)/ulysses_dir.v $(R12_VIEWS)/ulysses_dir.spef: \
		$(R12_VIEWS)/%: $(call hashes,$(ECO_VIEWS)/%)
	@mkdir -p $(@D)
	cp $(ECO_VIEWS)/$* $@

$(R12_VIEWS)/ulysses_dir.gds: $(call hashes,$(R12)/final/final.gds)
	@mkdir -p $(@D)
	cp $(R12)/final/final.gds $@

define r12_liberty
$(R12_VIEWS)/ulysses_dir_$(1).lib: $(call hashes,$(R12)/final/final.odb flow/ulysses_dir/liberty.tcl \
		$(DIR_SETUP) $(AGEING_VIEWS)/ulysses_slice_$(1).lib) $(R12_VIEWS)/timing.sdc $(AGEING_VIEWS)/final.done $(2)
	$$(call layout,ulysses_dir_r12,liberty,flow/ulysses_dir/liberty.tcl)
	@cp $(R12)/liberty.log $(R12_VIEWS)/ulysses_dir_$(1).log

$(R12_VIEWS)/ulysses_dir_$(1).lib: private THREADS := $(AGEING_THREADS)
$(R12_VIEWS)/ulysses_dir_$(1).lib: private FLOW_LEFS := $(FLOW_LEFS) $(R12_SLICE_LEF)
$(R12_VIEWS)/ulysses_dir_$(1).lib: private FLOW_LIBS := $(subst _SS_,_$(1)_,$(FLOW_LIBS)) \
	$(AGEING_VIEWS)/ulysses_slice_$(1).lib
$(R12_VIEWS)/ulysses_dir_$(1).lib: private export VIEW_CORNER := $(1)
$(R12_VIEWS)/ulysses_dir_$(1).lib: private export VIEW_SDC := $(R12_VIEWS)/timing.sdc
$(R12_VIEWS)/ulysses_dir_$(1).lib: private export VIEW_OUTPUT := $(R12_VIEWS)/ulysses_dir_$(1).lib
endef

$(eval $(call r12_liberty,SS,))
$(eval $(call r12_liberty,FF,$(R12_VIEWS)/ulysses_dir_SS.lib))
$(eval $(call r12_liberty,TT,$(R12_VIEWS)/ulysses_dir_FF.lib))

.PHONY: r12-final r12-reports r12-views
r12-final: $(R12)/final/final.gds
r12-reports: $(R12_REPORTS)
r12-views: $(R12_VIEW_FILES)

# The project's own checks on release 1.2: flat timing and the targets on
# the release 1.1 top with the new slice, the scan shift through every chain
# of both levels' netlists, and the four-state run of the patched RTL
FLAT_TOP_NETLIST_ageing_eco = $(ECO)/final/final.v
FLAT_TOP_SPEF_ageing_eco = $(ECO)/final/final.spef
FLAT_SLICE_NETLIST_ageing_eco = $(AGEING_VIEWS)/ulysses_slice.v
FLAT_SLICE_SPEF_ageing_eco = $(AGEING_VIEWS)/ulysses_slice.spef
FLAT_CLOCKS_ageing_eco = propagated
CHECK_TOP_DEF_ageing_eco = $(ECO)/final/final.def
CHECK_SLICE_DEF_ageing_eco = $(AGEING_ECO)/final/final.def
CHECK_SIGNOFF_REPORTS_ageing_eco = $(BUILD)/signoff/ulysses_slice-ageing_eco/report.json \
	$(BUILD)/signoff/ulysses_dir-release_1_2/report.json

.PHONY: ageing-scan-check ageing-xcheck
ageing-scan-check:
	$(call scan_check,ulysses_slice,$(CHECK_DIR)/scan_slice_ageing,,$(AGEING_VIEWS)/ulysses_slice.v)
	$(call scan_check,ulysses_dir,$(CHECK_DIR)/scan_top_ageing,SCAN_TOP,$(ECO)/final/final.v $(AGEING_VIEWS)/ulysses_slice.v)

ageing-xcheck: $(AGEING_SRC)/done
	$(MAKE) --no-print-directory xcheck BENCH_JSON=$(AGEING_SRC)/design.json BENCH_DIR=$(AGEING)/bench \
		XCHECK_DIR=$(CHECK_DIR)/xcheck_ageing
