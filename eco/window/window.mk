# Release 1.5: the reservation ageing window kept in time at 1.1 GHz
# (specification, "Metal-only ECO (release 1.5)"). The released RTL and
# bench, and release 1.2's patches, stay as they are; make copies release
# 1.2's patched sources and applies this release's patches on top.
WINDOW = $(BUILD)/window
WINDOW_SRC = $(WINDOW)/src
WINDOW_PATCHES = eco/window/rtl.patch $(wildcard eco/window/tb.patch)
WINDOW_PERIOD_NS = 0.909

# $(call window_sources,FOLDER,PATCHES): release 1.2's patched sources copied
# to FOLDER with PATCHES applied, and the design descriptions pointed at the
# copy, with clk at the grade's period and the grade's constraints
define window_sources
	@rm -rf $(1) && mkdir -p $(1)
	@cd $(AGEING_SRC) && cp --parents $(AGEING_COPIED) $(abspath $(1))
	@for patch in $(2); do \
		patch --quiet --no-backup-if-mismatch -d $(1) -p1 < $$patch || exit 1; \
	done
	@for json in $(1)/design.json $(1)/designs/ulysses_slice.json; do \
		python3 -c 'import json, sys; path, old, new, period = sys.argv[1:]; d = json.load(open(path)); move = lambda f: new + f[len(old):] if f.startswith(old) else f; d["files"] = [move(f) for f in d["files"]]; d["bench"]["files"] = [move(f) for f in d["bench"]["files"]]; d["model"] = move(d["model"]); clocks = [c for c in d["clocks"] if c["port"] == "clk"]; assert len(clocks) == 1, "no single clk in " + path; clocks[0].update(period_ns=float(period), target_ns=float(period)); d["flow"]["sdc"] = [sdc.replace(".sdc", "_1100.sdc") for sdc in d["flow"]["sdc"]]; json.dump(d, open(path, "w"), indent=2)' \
			$$json $(AGEING_SRC)/ $(1)/ $(WINDOW_PERIOD_NS) || exit 1; \
	done
	@touch $(1)/done
endef

$(WINDOW_SRC)/done: $(AGEING_SRC)/done $(call hashes,$(WINDOW_PATCHES) eco/window/window.mk)
	$(call window_sources,$(WINDOW_SRC),$(WINDOW_PATCHES))

# The bench patch alone on release 1.4's RTL (release 1.2's sources): every
# ageing run must fail there.
WINDOW_OLD_SRC = $(WINDOW)/old
$(WINDOW_OLD_SRC)/done: $(AGEING_SRC)/done $(call hashes,$(wildcard eco/window/tb.patch) eco/window/window.mk)
	$(call window_sources,$(WINDOW_OLD_SRC),$(wildcard eco/window/tb.patch))

# The grade's make takes the RTL lists from release 1.2's copies, so paths
# are counted from their rtl/ folder.
window_rtl = $(foreach file,$(1),$(WINDOW_SRC)/rtl/$(lastword $(subst /rtl/, ,/$(file))))
WINDOW_SLICE_RTL = $(call window_rtl,$(SLICE_RTL))
WINDOW_DIR_RTL = $(call window_rtl,$(DIR_RTL))
$(sort $(WINDOW_SLICE_RTL) $(WINDOW_DIR_RTL)): $(WINDOW_SRC)/done ;

.PHONY: window-sources window-bench window-bench-old

# window-TARGET makes TARGET of the grade for release 1.5, such as
# window-r15-slice-final
window-%: $(WINDOW_SRC)/done $(AGEING_SRC)/done
	$(GRADE_MAKE) WINDOW=$(WINDOW) $*

window-sources: $(WINDOW_SRC)/done

# every run of the patched design description, on the patched RTL
window-bench: $(WINDOW_SRC)/done
	$(MAKE) --no-print-directory bench BENCH_JSON=$(WINDOW_SRC)/design.json BENCH_DIR=$(WINDOW)/bench

# the patched bench on release 1.4's RTL
window-bench-old: $(WINDOW_OLD_SRC)/done
	$(MAKE) --no-print-directory bench BENCH_JSON=$(WINDOW_OLD_SRC)/design.json BENCH_DIR=$(WINDOW)/bench_old

# The ECO on release 1.4's routed slice, in the grade's build folder: the
# spare cells joined to the new logic, the changed nets' wires mended with
# every other wire held, and the final stage and views as for release 1.4.
ifeq ($(FLOW_GRADE),grade_1100)
WINDOW_SLICE = $(BUILD)/ulysses_slice_r15
WINDOW_START = $(SPARE_SLICE)/final
WINDOW_THREADS = 4
WINDOW_PLAN = eco/window/ulysses_slice.tcl
WINDOW_STAGES = $(addprefix $(WINDOW_SLICE)/,1_window_edit.odb 1_window_route.def 1_window.odb final/final.odb)
$(WINDOW_STAGES): private THREADS := $(WINDOW_THREADS)
$(WINDOW_STAGES): private export FLOW_SETTINGS := ulysses_slice
$(WINDOW_STAGES): private export FLOW_FAST_LIBS := $(subst _SS_,_FF_,$(FLOW_LIBS))
$(WINDOW_STAGES): private export FLOW_ROUTED := 1_window

# Spare cells whose tie wire holds them by a held layer
WINDOW_LEFS = $(FLOW_TECH_LEF) $(FLOW_LEFS)
WINDOW_HELD = V3,M4,V4,M5,V5,M6,V6,M7,V7,M8,V8,M9
$(WINDOW_SLICE)/1_window.reach: $(call hashes,$(WINDOW_START)/final.def eco/window/reach.py eco/window/wires.py)
	@mkdir -p $(@D)
	@python3 eco/window/reach.py $(WINDOW_START)/final.def $(WINDOW_HELD) $@.tmp $(WINDOW_LEFS)
	@mv $@.tmp $@

$(WINDOW_SLICE)/1_window_edit.odb: $(call hashes,$(WINDOW_START)/final.odb $(WINDOW_SLICE)/1_window.reach \
		eco/window/connect.tcl $(WINDOW_PLAN) $(SLICE_SETUP))
	$(call layout,ulysses_slice_r15,1_window_edit,eco/window/connect.tcl)

$(WINDOW_SLICE)/1_window_edit.odb: private export WINDOW_START := $(WINDOW_START)
$(WINDOW_SLICE)/1_window_edit.def $(WINDOW_SLICE)/1_window.edits: $(WINDOW_SLICE)/1_window_edit.odb ;

# Wires of the changed nets cut back to the pins that they keep
WINDOW_TAP_LAYERS = M2,M3
$(WINDOW_SLICE)/1_window_pruned.def: $(call hashes,$(WINDOW_SLICE)/1_window_edit.def $(WINDOW_SLICE)/1_window.edits \
		eco/window/prune.py eco/window/wires.py)
	@echo "cut back $(@F)"
	@python3 eco/window/prune.py $(WINDOW_SLICE)/1_window_edit.def $(WINDOW_SLICE)/1_window.edits $@.tmp \
		$(WINDOW_SLICE)/1_window.taps $(WINDOW_HELD) $(WINDOW_TAP_LAYERS) $(WINDOW_LEFS) > $(WINDOW_SLICE)/1_window_pruned.log
	@cat $(WINDOW_SLICE)/1_window_pruned.log
	@mv $@.tmp $@

$(WINDOW_SLICE)/1_window.taps: $(WINDOW_SLICE)/1_window_pruned.def ;

# The new wires, routed with every other wire held
$(WINDOW_SLICE)/1_window_route.def: $(call hashes,$(WINDOW_SLICE)/1_window_pruned.def $(WINDOW_SLICE)/1_window.taps \
		eco/window/route.tcl $(WINDOW_PLAN) $(SLICE_SETUP))
	$(call layout,ulysses_slice_r15,1_window_route,eco/window/route.tcl)

# The new wires given back to their nets, then the layout checked and timed
$(WINDOW_SLICE)/1_window.def: $(call hashes,$(WINDOW_SLICE)/1_window_pruned.def $(WINDOW_SLICE)/1_window_route.def \
		eco/window/splice.py eco/window/wires.py)
	@echo "splice $(@F)"
	@python3 eco/window/splice.py $(WINDOW_SLICE)/1_window_pruned.def $(WINDOW_SLICE)/1_window_route.def \
		$(WINDOW_SLICE)/1_window.edits $(WINDOW_SLICE)/1_window.taps $@.tmp $(WINDOW_LEFS)
	@mv $@.tmp $@

$(WINDOW_SLICE)/1_window.odb: $(call hashes,$(WINDOW_SLICE)/1_window.def eco/window/finish.tcl $(WINDOW_PLAN) $(SLICE_TREE_SETUP))
	$(call layout,ulysses_slice_r15,1_window,eco/window/finish.tcl)

$(WINDOW_SLICE)/final/final.odb: $(call hashes,$(WINDOW_SLICE)/1_window.odb flow/stages/final.tcl $(SLICE_TREE_SETUP))
	$(call layout,ulysses_slice_r15,final)
	$(call stream,$(WINDOW_SLICE)/final/final.odb,$(WINDOW_SLICE)/final/final.gds,$(FLOW_GDS),fakeram7_.*)

$(WINDOW_SLICE)/final/final.v $(WINDOW_SLICE)/final/final.spef $(WINDOW_SLICE)/final/final.gds \
	$(WINDOW_SLICE)/final/final.def: $(WINDOW_SLICE)/final/final.odb ;

# The patched RTL synthesized as the grade's slice was: the reference of
# sign-off's equivalence check after the ECO
WINDOW_SYNTH = $(WINDOW_SLICE)/synth
$(WINDOW_SYNTH)/synth.v: $(call hashes,$(WINDOW_SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPT) $(SLICE)/parameters $(FLOW_HASH)/kit)
	$(call synthesize,ulysses_slice,$(WINDOW_SYNTH),$(WINDOW_SLICE_RTL),$(SLICE_SDC),BUSY_DEPTH=$(BUSY_DEPTH))

$(WINDOW_SYNTH)/synth.v: private FLOW_LIBS := $(foreach lib,$(FLOW_LIBS),$(if $(findstring _SLVT_,$(lib)),,$(lib)))

# The ECO'd netlist against the patched RTL. The new bit's register keeps
# its spare's name, so it pairs with the RTL's by its function from reset.
$(WINDOW_SLICE)/equivalence/pass: $(call hashes,$(WINDOW_SLICE)/1_window.v $(WINDOW_SLICE_RTL)) $(WINDOW_SYNTH)/synth.v
	$(call equivalence,ulysses_slice,$(WINDOW_SLICE_RTL),$(WINDOW_SLICE)/1_window.v,$(WINDOW_SYNTH)/stages,$(@D),BUSY_DEPTH=$(BUSY_DEPTH),clk,,rst_n)

$(WINDOW_SLICE)/equivalence/pass: private THREADS := 8

# final timing of the slice, a mode at one corner in each session
define window_slice_corner
$(WINDOW_SLICE)/final.$(1).$(2).timing.txt: $(call hashes,$(WINDOW_SLICE)/final/final.odb flow/stages/report.tcl $(SLICE_TREE_SETUP)) $(3)
	$$(call layout,ulysses_slice_r15,report)
	@cp $(WINDOW_SLICE)/report.log $(WINDOW_SLICE)/final.$(1).$(2).log

$(WINDOW_SLICE)/final.$(1).$(2).timing.txt: private export FLOW_SETTINGS := ulysses_slice
$(WINDOW_SLICE)/final.$(1).$(2).timing.txt: private export FLOW_ROUTED := 1_window
$(WINDOW_SLICE)/final.$(1).$(2).timing.txt: private FLOW_LIBS := $(subst _SS_,_$(2)_,$(FLOW_LIBS))
$(WINDOW_SLICE)/final.$(1).$(2).timing.txt: private export FLOW_MODE := $(1)
$(WINDOW_SLICE)/final.$(1).$(2).timing.txt: private export FLOW_CORNER := $(2)
endef

$(eval $(call window_slice_corner,func,SS,))
$(eval $(call window_slice_corner,func,FF,$(WINDOW_SLICE)/final.func.SS.timing.txt))
$(eval $(call window_slice_corner,shift,SS,$(WINDOW_SLICE)/final.func.FF.timing.txt))
$(eval $(call window_slice_corner,shift,FF,$(WINDOW_SLICE)/final.shift.SS.timing.txt))
WINDOW_SLICE_REPORTS = $(foreach mode,func shift,$(foreach corner,SS FF,$(WINDOW_SLICE)/final.$(mode).$(corner).timing.txt))

# Hand-off views of the slice, under final/views and copied to views/,
# where the release 1.5 top reads them
WINDOW_SLICE_FINAL_VIEWS = $(WINDOW_SLICE)/final/views

$(WINDOW_SLICE_FINAL_VIEWS)/ulysses_slice.sdc: $(call hashes,$(SLICE_SDC))
	@mkdir -p $(@D)
	cp $(SLICE_SDC) $@

$(WINDOW_SLICE_FINAL_VIEWS)/ulysses_slice_shift.sdc: $(call hashes,$(SLICE_SHIFT_SDC))
	@mkdir -p $(@D)
	cp $(SLICE_SHIFT_SDC) $@

$(WINDOW_SLICE_FINAL_VIEWS)/timing.sdc: $(SLICE_SDC)
	@mkdir -p $(@D)
	@grep -v '^ *set_driving_cell' $< > $@
	@! grep -q set_driving_cell $@

$(WINDOW_SLICE_FINAL_VIEWS)/ulysses_slice.lef: $(call hashes,$(WINDOW_SLICE)/final/final.odb flow/stages/abstract.tcl)
	@mkdir -p $(@D)
	$(call layout,ulysses_slice_r15,abstract,flow/stages/abstract.tcl)

$(WINDOW_SLICE_FINAL_VIEWS)/ulysses_slice.lef: private export FLOW_SETTINGS := ulysses_slice
$(WINDOW_SLICE_FINAL_VIEWS)/ulysses_slice.lef: private export VIEW_OUTPUT := $(WINDOW_SLICE_FINAL_VIEWS)/ulysses_slice.lef

# $(call window_slice_view,KIND,CORNER,INSERTION,PREVIOUS): a timing view or
# the insertion table at one corner, in a session of its own
define window_slice_view
$(WINDOW_SLICE_FINAL_VIEWS)/ulysses_slice_$(3)$(2).$(if $(3),txt,lib): $(call hashes,$(WINDOW_SLICE)/final/final.odb flow/stages/$(1).tcl $(SLICE_SETUP)) \
		$(WINDOW_SLICE_FINAL_VIEWS)/timing.sdc $(4)
	$$(call layout,ulysses_slice_r15,$(1))

$(WINDOW_SLICE_FINAL_VIEWS)/ulysses_slice_$(3)$(2).$(if $(3),txt,lib): private export FLOW_SETTINGS := ulysses_slice
$(WINDOW_SLICE_FINAL_VIEWS)/ulysses_slice_$(3)$(2).$(if $(3),txt,lib): private FLOW_LIBS := $(subst _SS_,_$(2)_,$(FLOW_LIBS))
$(WINDOW_SLICE_FINAL_VIEWS)/ulysses_slice_$(3)$(2).$(if $(3),txt,lib): private export VIEW_CORNER := $(2)
$(WINDOW_SLICE_FINAL_VIEWS)/ulysses_slice_$(3)$(2).$(if $(3),txt,lib): private export VIEW_SDC := $(WINDOW_SLICE_FINAL_VIEWS)/timing.sdc
$(WINDOW_SLICE_FINAL_VIEWS)/ulysses_slice_$(3)$(2).$(if $(3),txt,lib): private export VIEW_OUTPUT := $(WINDOW_SLICE_FINAL_VIEWS)/ulysses_slice_$(3)$(2).$(if $(3),txt,lib)
endef

$(eval $(call window_slice_view,liberty,SS,,))
$(eval $(call window_slice_view,liberty,FF,,$(WINDOW_SLICE_FINAL_VIEWS)/ulysses_slice_SS.lib))
$(eval $(call window_slice_view,liberty,TT,,$(WINDOW_SLICE_FINAL_VIEWS)/ulysses_slice_FF.lib))
$(eval $(call window_slice_view,insertion,SS,clock_,$(WINDOW_SLICE_FINAL_VIEWS)/ulysses_slice_TT.lib))
$(eval $(call window_slice_view,insertion,FF,clock_,$(WINDOW_SLICE_FINAL_VIEWS)/ulysses_slice_clock_SS.txt))

WINDOW_SLICE_VIEWS = $(WINDOW_SLICE)/views
$(addprefix $(WINDOW_SLICE_VIEWS)/,$(SLICE_VIEW_FILES) $(SLICE_FINAL_FILES)): $(WINDOW_SLICE_VIEWS)/final.done ;

$(WINDOW_SLICE_VIEWS)/final.done: $(addprefix $(WINDOW_SLICE_FINAL_VIEWS)/,$(SLICE_VIEW_FILES)) \
		$(call hashes,$(WINDOW_SLICE)/final/final.v $(WINDOW_SLICE)/final/final.spef $(WINDOW_SLICE)/final/final.gds)
	@mkdir -p $(@D)
	cp $(addprefix $(WINDOW_SLICE_FINAL_VIEWS)/,$(SLICE_VIEW_FILES)) $(@D)
	cp $(WINDOW_SLICE)/final/final.v $(@D)/ulysses_slice.v
	cp $(WINDOW_SLICE)/final/final.spef $(@D)/ulysses_slice.spef
	cp $(WINDOW_SLICE)/final/final.gds $(@D)/ulysses_slice.gds
	@touch $@

# Top: release 1.4's routed top unchanged, with the release 1.5 slice's
# views in all four places. Only its final stage, timing and views are made
# again.
WINDOW_DIR = $(BUILD)/ulysses_dir_r15
WINDOW_SLICE_LEF = $(WINDOW_SLICE_VIEWS)/ulysses_slice.lef
WINDOW_SLICE_CLOCK = $(foreach corner,SS FF,$(WINDOW_SLICE_VIEWS)/ulysses_slice_clock_$(corner).txt)

$(WINDOW_DIR)/1_spare.odb: $(call hashes,$(SPARE_DIR)/1_spare.odb)
	@mkdir -p $(@D)
	cp $(SPARE_DIR)/1_spare.odb $@

$(WINDOW_DIR)/final/final.odb: private export FLOW_SETTINGS := ulysses_dir
$(WINDOW_DIR)/final/final.odb: private export FLOW_ROUTED := 1_spare
$(WINDOW_DIR)/final/final.odb: private THREADS := $(WINDOW_THREADS)
$(WINDOW_DIR)/final/final.odb: private FLOW_LEFS := $(FLOW_LEFS) $(WINDOW_SLICE_LEF)
$(WINDOW_DIR)/final/final.odb: private FLOW_LIBS := $(FLOW_LIBS) $(WINDOW_SLICE_VIEWS)/ulysses_slice_SS.lib
$(WINDOW_DIR)/final/final.odb: private export FLOW_FAST_LIBS := $(subst _SS_,_FF_,$(FLOW_LIBS)) \
	$(WINDOW_SLICE_VIEWS)/ulysses_slice_FF.lib
$(WINDOW_DIR)/final/final.odb: private export FLOW_SLICE_CLOCK := $(WINDOW_SLICE_CLOCK)

$(WINDOW_DIR)/final/final.odb: $(call hashes,$(WINDOW_DIR)/1_spare.odb flow/ulysses_dir/final.tcl $(DIR_TREE_SETUP)) \
		$(WINDOW_SLICE_VIEWS)/final.done
	$(call layout,ulysses_dir_r15,final,flow/ulysses_dir/final.tcl)
	$(call stream,$(WINDOW_DIR)/final/final.odb,$(WINDOW_DIR)/final/final.gds,$(FLOW_GDS) $(WINDOW_SLICE)/final/final.gds,fakeram7_.*)

$(WINDOW_DIR)/final/final.gds: private FLOW_LEFS := $(FLOW_LEFS) $(WINDOW_SLICE_LEF)

$(WINDOW_DIR)/final/final.v $(WINDOW_DIR)/final/final.spef $(WINDOW_DIR)/final/final.gds \
	$(WINDOW_DIR)/final/final.def: $(WINDOW_DIR)/final/final.odb ;

define window_dir_corner
$(WINDOW_DIR)/final.$(1).$(2).timing.txt: $(call hashes,$(WINDOW_DIR)/final/final.odb flow/ulysses_dir/timing.tcl \
		$(DIR_TREE_SETUP) $(WINDOW_SLICE_VIEWS)/ulysses_slice_$(2).lib) $(WINDOW_SLICE_VIEWS)/final.done $(3)
	$$(call layout,ulysses_dir_r15,timing,flow/ulysses_dir/timing.tcl)
	@cp $(WINDOW_DIR)/timing.log $(WINDOW_DIR)/final.$(1).$(2).log

$(WINDOW_DIR)/final.$(1).$(2).timing.txt: private THREADS := $(WINDOW_THREADS)
$(WINDOW_DIR)/final.$(1).$(2).timing.txt: private FLOW_LEFS := $(FLOW_LEFS) $(WINDOW_SLICE_LEF)
$(WINDOW_DIR)/final.$(1).$(2).timing.txt: private FLOW_LIBS := $(subst _SS_,_$(2)_,$(FLOW_LIBS)) \
	$(WINDOW_SLICE_VIEWS)/ulysses_slice_$(2).lib
$(WINDOW_DIR)/final.$(1).$(2).timing.txt: private export FLOW_MODE := $(1)
$(WINDOW_DIR)/final.$(1).$(2).timing.txt: private export FLOW_CORNER := $(2)
endef

$(eval $(call window_dir_corner,func,SS,))
$(eval $(call window_dir_corner,func,FF,$(WINDOW_DIR)/final.func.SS.timing.txt))
$(eval $(call window_dir_corner,shift,SS,$(WINDOW_DIR)/final.func.FF.timing.txt))
$(eval $(call window_dir_corner,shift,FF,$(WINDOW_DIR)/final.shift.SS.timing.txt))
WINDOW_DIR_REPORTS = $(foreach mode,func shift,$(foreach corner,SS FF,$(WINDOW_DIR)/final.$(mode).$(corner).timing.txt))

# hand-off views of the top under views/
WINDOW_DIR_VIEWS = $(WINDOW_DIR)/views
WINDOW_DIR_VIEW_FILES = $(addprefix $(WINDOW_DIR_VIEWS)/ulysses_dir,.gds .lef _SS.lib _FF.lib _TT.lib .v .spef .sdc _shift.sdc)

$(WINDOW_DIR_VIEWS)/ulysses_dir.sdc: $(call hashes,$(DIR_SDC))
	@mkdir -p $(@D)
	cp $(DIR_SDC) $@

$(WINDOW_DIR_VIEWS)/ulysses_dir_shift.sdc: $(call hashes,$(DIR_SHIFT_SDC))
	@mkdir -p $(@D)
	cp $(DIR_SHIFT_SDC) $@

$(WINDOW_DIR_VIEWS)/timing.sdc: $(DIR_SDC)
	@mkdir -p $(@D)
	@grep -v '^ *set_driving_cell' $< > $@
	@! grep -q set_driving_cell $@

$(WINDOW_DIR_VIEWS)/ulysses_dir.lef: $(call hashes,$(WINDOW_DIR)/final/final.odb flow/ulysses_dir/abstract.tcl)
	@mkdir -p $(@D)
	$(call layout,ulysses_dir_r15,abstract,flow/ulysses_dir/abstract.tcl)

$(WINDOW_DIR_VIEWS)/ulysses_dir.lef: private THREADS := $(WINDOW_THREADS)
$(WINDOW_DIR_VIEWS)/ulysses_dir.lef: private FLOW_LEFS := $(FLOW_LEFS) $(WINDOW_SLICE_LEF)
$(WINDOW_DIR_VIEWS)/ulysses_dir.lef: private export VIEW_OUTPUT := $(WINDOW_DIR_VIEWS)/ulysses_dir.lef

define window_dir_liberty
$(WINDOW_DIR_VIEWS)/ulysses_dir_$(1).lib: $(call hashes,$(WINDOW_DIR)/final/final.odb flow/ulysses_dir/liberty.tcl \
		$(DIR_SETUP) $(WINDOW_SLICE_VIEWS)/ulysses_slice_$(1).lib) $(WINDOW_DIR_VIEWS)/timing.sdc $(WINDOW_SLICE_VIEWS)/final.done $(2)
	$$(call layout,ulysses_dir_r15,liberty,flow/ulysses_dir/liberty.tcl)
	@cp $(WINDOW_DIR)/liberty.log $(WINDOW_DIR_VIEWS)/ulysses_dir_$(1).log

$(WINDOW_DIR_VIEWS)/ulysses_dir_$(1).lib: private THREADS := $(WINDOW_THREADS)
$(WINDOW_DIR_VIEWS)/ulysses_dir_$(1).lib: private FLOW_LEFS := $(FLOW_LEFS) $(WINDOW_SLICE_LEF)
$(WINDOW_DIR_VIEWS)/ulysses_dir_$(1).lib: private FLOW_LIBS := $(subst _SS_,_$(1)_,$(FLOW_LIBS)) \
	$(WINDOW_SLICE_VIEWS)/ulysses_slice_$(1).lib
$(WINDOW_DIR_VIEWS)/ulysses_dir_$(1).lib: private export VIEW_CORNER := $(1)
$(WINDOW_DIR_VIEWS)/ulysses_dir_$(1).lib: private export VIEW_SDC := $(WINDOW_DIR_VIEWS)/timing.sdc
$(WINDOW_DIR_VIEWS)/ulysses_dir_$(1).lib: private export VIEW_OUTPUT := $(WINDOW_DIR_VIEWS)/ulysses_dir_$(1).lib
endef

$(eval $(call window_dir_liberty,SS,))
$(eval $(call window_dir_liberty,FF,$(WINDOW_DIR_VIEWS)/ulysses_dir_SS.lib))
$(eval $(call window_dir_liberty,TT,$(WINDOW_DIR_VIEWS)/ulysses_dir_FF.lib))

$(WINDOW_DIR_VIEWS)/ulysses_dir.v: $(call hashes,$(WINDOW_DIR)/final/final.v)
	@mkdir -p $(@D)
	cp $(WINDOW_DIR)/final/final.v $@

$(WINDOW_DIR_VIEWS)/ulysses_dir.spef: $(call hashes,$(WINDOW_DIR)/final/final.spef)
	@mkdir -p $(@D)
	cp $(WINDOW_DIR)/final/final.spef $@

$(WINDOW_DIR_VIEWS)/ulysses_dir.gds: $(call hashes,$(WINDOW_DIR)/final/final.gds)
	@mkdir -p $(@D)
	cp $(WINDOW_DIR)/final/final.gds $@

.PHONY: r15-slice-edit r15-slice-eco r15-slice-final r15-slice-synth r15-slice-reports r15-slice-views r15-slice-equivalence
.PHONY: r15-top-final r15-top-reports r15-top-views
r15-slice-edit: $(WINDOW_SLICE)/1_window_edit.odb
r15-slice-eco: $(WINDOW_SLICE)/1_window.odb
r15-slice-final: $(WINDOW_SLICE)/final/final.odb
r15-slice-synth: $(WINDOW_SYNTH)/synth.v
r15-slice-reports: $(WINDOW_SLICE_REPORTS)
r15-slice-views: $(WINDOW_SLICE_VIEWS)/final.done
r15-slice-equivalence: $(WINDOW_SLICE)/equivalence/pass
r15-top-final: $(WINDOW_DIR)/final/final.odb
r15-top-reports: $(WINDOW_DIR_REPORTS)
r15-top-views: $(WINDOW_DIR_VIEW_FILES)
endif

# The patched bench must fail on release 1.4's RTL in exactly the runs that
# hold ageing tests, and pass the others.
.PHONY: window-bench-old-check
window-bench-old-check:
	@! $(MAKE) --no-print-directory window-bench-old > $(WINDOW)/bench_old.log 2>&1
	@grep "^pass\|^FAIL" $(WINDOW)/bench_old.log
	@test "$$(grep -c '^FAIL' $(WINDOW)/bench_old.log)" = "$$(grep -c 'ageing' $(WINDOW)/old/design.json)" || \
		{ echo "the bench on release 1.4's RTL does not fail exactly the ageing runs"; exit 1; }
	@! grep "^FAIL" $(WINDOW)/bench_old.log | grep -v ageing

# The release 1.5 top's DEF must be release 1.4's, byte for byte: the part
# of the top's [frozen] that sign-off cannot take from an equal start.
R14_TOP_DEF ?= $(GRADE)/ulysses_dir_r14/final/final.def
R15_TOP_DEF = $(GRADE)/ulysses_dir_r15/final/final.def
.PHONY: r15-top-same
r15-top-same:
	@cmp $(R14_TOP_DEF) $(R15_TOP_DEF) && echo "the release 1.5 top's DEF is $(R14_TOP_DEF), byte for byte"

# The project's own checks on release 1.5: flat timing and the targets on
# both levels' final layouts, with the release 1.5 slice's views
FLAT_TOP_NETLIST_window = $(BUILD)/ulysses_dir_r15/final/final.v
FLAT_TOP_SPEF_window = $(BUILD)/ulysses_dir_r15/final/final.spef
FLAT_SLICE_NETLIST_window = $(BUILD)/ulysses_slice_r15/views/ulysses_slice.v
FLAT_SLICE_SPEF_window = $(BUILD)/ulysses_slice_r15/views/ulysses_slice.spef
FLAT_CLOCKS_window = propagated
CHECK_TOP_DEF_window = $(BUILD)/ulysses_dir_r15/final/final.def
CHECK_SLICE_DEF_window = $(BUILD)/ulysses_slice_r15/final/final.def
CHECK_SIGNOFF_REPORTS_window = $(BUILD)/signoff/ulysses_slice_r15/report.json $(BUILD)/signoff/ulysses_dir_r15/report.json

# Flat timing and the targets of release 1.5 on its final layouts, the scan
# shift through every chain of both levels' netlists, the four-state run on
# the patched RTL, and the floorplan check with its spare items
WINDOW_VIEWS_OF_SLICE = $(GRADE)/ulysses_slice_r15/views
WINDOW_TOP_NETLIST = $(GRADE)/ulysses_dir_r15/final/final.v
WINDOW_SLICE_NETLIST = $(WINDOW_VIEWS_OF_SLICE)/ulysses_slice.v

.PHONY: window-checks window-scan-check window-xcheck window-floorplan-checks
window-checks: $(AGEING_SRC)/done $(WINDOW_SRC)/done
	$(GRADE_MAKE) WINDOW=$(WINDOW) flat-timing check-targets FLAT_INPUTS=window SLICE_VIEWS=$(WINDOW_VIEWS_OF_SLICE) \
		CHECK_SIGNOFF_REPORTS='$(CHECK_SIGNOFF_REPORTS_window)'

# The shift runs take each chain's length and polarity from the netlists,
# so the chains are also held to the plan's table.
window-scan-check:
	$(call scan_check,ulysses_slice,$(CHECK_DIR)/scan_slice_r15,,$(WINDOW_SLICE_NETLIST))
	$(call scan_check,ulysses_dir,$(CHECK_DIR)/scan_top_r15,SCAN_TOP,$(WINDOW_TOP_NETLIST) $(WINDOW_SLICE_NETLIST))
	@grep -v '^#' tests/cases/scan_chains_r15_slice.txt | diff - $(CHECK_DIR)/scan_slice_r15/chains.txt \
		|| { echo "the slice's chains are not the plan's"; exit 1; }
	@grep -v '^#' tests/cases/scan_chains_r15_top.txt | diff - $(CHECK_DIR)/scan_top_r15/chains.txt \
		|| { echo "the top's chains are not the plan's"; exit 1; }
	@echo "scan chains of both levels as planned"

window-xcheck: $(WINDOW_SRC)/done
	$(MAKE) --no-print-directory xcheck BENCH_JSON=$(WINDOW_SRC)/design.json BENCH_DIR=$(WINDOW)/bench \
		XCHECK_DIR=$(CHECK_DIR)/xcheck_r15 \
		XCHECK_ARGS='+test=xcheck +reset_cycles=$(XCHECK_RESET_CYCLES) +period_ns=$(WINDOW_PERIOD_NS)'

window-floorplan-checks: r15-slice-spare-check r15-spare-check-bad r15-spare-used-bad

# The release 1.5 slice's used spares and new wires, drawn from the ECO's
# scratch routing, copied to doc/images
WINDOW_PICTURE = $(GRADE)/ulysses_slice_r15/eco.png
$(WINDOW_PICTURE): $(call hashes,$(GRADE)/ulysses_slice_r15/1_window_route.def $(GRADE)/ulysses_slice_r15/1_window.edits \
		scripts/picture_eco.tcl eco/window/ulysses_slice.tcl)
	@rm -f $@
	$(call picture,$(GRADE)/ulysses_slice_r15/1_window_route.def,$@,scripts/picture_eco.tcl)

$(WINDOW_PICTURE): private FLOW_VTS = $(GRADE_VTS)
$(WINDOW_PICTURE): private export PICTURE_PLAN = eco/window/ulysses_slice.tcl
$(WINDOW_PICTURE): private export PICTURE_EDITS = $(GRADE)/ulysses_slice_r15/1_window.edits

.PHONY: window-picture
window-picture: $(WINDOW_PICTURE)
	cp $< doc/images/ulysses_slice_eco.png
