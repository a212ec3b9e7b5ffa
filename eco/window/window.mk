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

WINDOW_SLICE_RTL = $(patsubst %,$(WINDOW_SRC)/%,$(SLICE_RTL))
WINDOW_DIR_RTL = $(patsubst %,$(WINDOW_SRC)/%,$(DIR_RTL))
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

.PHONY: r15-slice-edit r15-slice-eco r15-slice-final
r15-slice-edit: $(WINDOW_SLICE)/1_window_edit.odb
r15-slice-eco: $(WINDOW_SLICE)/1_window.odb
r15-slice-final: $(WINDOW_SLICE)/final/final.odb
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
