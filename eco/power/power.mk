# Release 1.6: power recovery at 1.1 GHz (specification, "Power recovery
# (release 1.6)"). Release 1.5's RTL with a clock gate in front of each
# directory way, made as an ECO on release 1.5's routed slice. The top's
# layout is release 1.5's, with the new slice's views in its four places.
POWER = $(BUILD)/power
POWER_SRC = $(POWER)/src
POWER_PATCHES = $(WINDOW_PATCHES) eco/power/rtl.patch $(wildcard eco/power/tb.patch)

# release 1.2's sources with the patches of releases 1.5 and 1.6
$(POWER_SRC)/done: $(AGEING_SRC)/done $(call hashes,$(POWER_PATCHES) eco/window/window.mk)
	$(call window_sources,$(POWER_SRC),$(POWER_PATCHES))

power_rtl = $(foreach file,$(1),$(POWER_SRC)/rtl/$(lastword $(subst /rtl/, ,/$(file))))
POWER_SLICE_RTL = $(call power_rtl,$(SLICE_RTL))
POWER_DIR_RTL = $(call power_rtl,$(DIR_RTL))
$(sort $(POWER_SLICE_RTL) $(POWER_DIR_RTL)): $(POWER_SRC)/done ;

.PHONY: power-sources power-bench power-gate-check power-gate-check-old

# power-TARGET makes TARGET of the grade for release 1.6, such as
# r16-slice-final
power-%: $(POWER_SRC)/done $(WINDOW_SRC)/done $(AGEING_SRC)/done
	$(GRADE_MAKE) WINDOW=$(WINDOW) POWER=$(POWER) $*

power-sources: $(POWER_SRC)/done

# every run of the patched design description, on the patched RTL
power-bench: $(POWER_SRC)/done
	$(MAKE) --no-print-directory bench BENCH_JSON=$(POWER_SRC)/design.json BENCH_DIR=$(POWER)/bench

# The way clock check (tb/way_clock_check.sv, from the bench patch) is bound
# to the way macros, inside the design, where sign-off's bench may not
# reach. So it runs beside that bench: every run of the bench with the
# check, which must pass on the patched RTL, and fail in every run on
# release 1.5's RTL, by the check, since every run leaves the ways idle in
# some cycles.
# A gate that opens on a wider enable than the access would still pass, so
# the workload's share of cycles with a way clock edge, averaged over the 16
# ways, is also held to the plan's 5 in 16 (31.25%).
POWER_CHECK = $(POWER_SRC)/tb/way_clock_check.sv
POWER_WAY_CLOCK_PCT = 31.25
power-gate-check: $(POWER_SRC)/done
	@rm -f $(POWER)/gate/files.f
	$(MAKE) --no-print-directory bench BENCH_JSON=$(POWER_SRC)/design.json BENCH_DIR=$(POWER)/gate \
		BENCH_MODELS='$(BENCH_MODELS) $(POWER_CHECK)'
	@python3 -c 'import re, sys; m = re.search(r"^FIGURE way_clock_pct (\S+)$$", open(sys.argv[1]).read(), re.M); \
		sys.exit("no way_clock_pct in " + sys.argv[1]) if not m else None; value = float(m.group(1)); \
		print("way clocks in %.1f%% of the workload cycles, at most %s%%" % (value, sys.argv[2])); \
		sys.exit(0 if value <= float(sys.argv[2]) else 1)' $(POWER)/gate/test=workload.log $(POWER_WAY_CLOCK_PCT)

power-gate-check-old: $(POWER_SRC)/done $(WINDOW_SRC)/done
	@rm -f $(POWER)/gate_old/files.f
	@! $(MAKE) --no-print-directory bench BENCH_JSON=$(WINDOW_SRC)/design.json BENCH_DIR=$(POWER)/gate_old \
		BENCH_MODELS='$(BENCH_MODELS) $(POWER_CHECK)' > $(POWER)/gate_old.log 2>&1
	@grep "^pass\|^FAIL" $(POWER)/gate_old.log
	@test "$$(grep -c '^FAIL' $(POWER)/gate_old.log)" = "$$(grep -c . $(POWER)/gate_old/runs.txt)" || \
		{ echo "the way clock check does not fail every run on release 1.5's RTL"; exit 1; }
	@for log in $(POWER)/gate_old/*.log; do \
		grep -q "way_clock_gate: .* clocked at" $$log || { echo "$$log fails without the way clock check"; exit 1; }; \
	done
	@echo "the way clock check fails every run on release 1.5's RTL"

# The check on the release 1.6 slice's routed netlist, in the top's RTL with
# the kit's cell models, where the gates are those that the ECO put in: the
# smoke and workload runs must pass, and must fail on release 1.5's netlist.
# $(call gate_netlist_run,NETLIST,FOLDER,PLUSARGS)
define gate_netlist_run
	@mkdir -p $(2)
	@test -s $(1) || { echo "way clock check: no netlist $(1)"; exit 1; }
	@sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' $(1) > $(2)/slice.v
	@{ python3 -c 'import json, sys; print("\n".join(f for f in json.load(open(sys.argv[1]))["files"] if "/rtl/slice/" not in f))' \
		$(POWER_SRC)/design.json; printf '%s\n' $(SCAN_CELLS) $(SCAN_MACROS) $(2)/slice.v; \
		python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(POWER_SRC)/design.json; \
		echo $(POWER_CHECK); } > $(2)/files.f
	@$(call sim_netlist_run,$(2)/files.f,ulysses_tb,,$(3) +period_ns=$(WINDOW_PERIOD_NS),$(2)/sim.log); status=$$?; \
		grep "^bench:\|way_clock_gate\|FIGURE way_clock_pct\|BENCH" $(2)/sim.log | head -8; \
		[ $$status -eq 0 ] && [ "$$(grep -o 'BENCH [A-Z]*' $(2)/sim.log | tail -n 1)" = "BENCH PASS" ]
endef

POWER_GATE_NETLIST ?= $(GRADE)/ulysses_slice_r16/final/final.v
POWER_GATE_OLD_NETLIST ?= $(GRADE)/ulysses_slice_r15/final/final.v
.PHONY: power-gate-netlist-check
power-gate-netlist-check: $(POWER_SRC)/done
	$(call gate_netlist_run,$(POWER_GATE_NETLIST),$(CHECK_DIR)/gate_r16/smoke,+test=smoke) \
		|| { echo "way clock check on the netlist: FAIL (+test=smoke)"; exit 1; }
	$(call gate_netlist_run,$(POWER_GATE_NETLIST),$(CHECK_DIR)/gate_r16/workload,+test=workload) \
		|| { echo "way clock check on the netlist: FAIL (+test=workload)"; exit 1; }
	$(call gate_netlist_run,$(POWER_GATE_OLD_NETLIST),$(CHECK_DIR)/gate_r15/smoke,+test=smoke) \
		&& { echo "the way clock check passed release 1.5's netlist"; exit 1; } || true
	@grep -q "way_clock_gate: .* clocked at" $(CHECK_DIR)/gate_r15/smoke/sim.log \
		|| { echo "the way clock check missed release 1.5's ungated ways"; exit 1; }
	@echo "way clock check on the netlists: release 1.6 passes, release 1.5 fails by the check"

# The ECO on release 1.5's routed slice, in the grade's build folder: each
# way macro's own clock buffer gives way to a clock gate, cells on paths
# with slack give back the gates' area by flavour, and the final stage and
# views follow as for release 1.5.
ifeq ($(FLOW_GRADE),grade_1100)
POWER_SLICE = $(BUILD)/ulysses_slice_r16
POWER_START = $(WINDOW_SLICE)/final
POWER_THREADS = 4

# Area won back by flavour on cells whose paths keep these margins (ps)
# and output slew. The grade's power recovery and release 1.4's spare stage
# left most paths at 10 ps of setup slack, so the gates' area comes from
# paths that keep 5 ps, the grade's own aim for its SLVT swaps.
POWER_RECOVERY_SETUP = 5
POWER_RECOVERY_HOLD = 10
POWER_RECOVERY_SLEW = 180

POWER_STAGES = $(addprefix $(POWER_SLICE)/,1_power.odb final/final.odb)
$(POWER_STAGES): private THREADS := $(POWER_THREADS)
$(POWER_STAGES): private export FLOW_SETTINGS := ulysses_slice
$(POWER_STAGES): private export FLOW_FAST_LIBS := $(subst _SS_,_FF_,$(FLOW_LIBS))
$(POWER_STAGES): private export FLOW_ROUTED := 1_power
$(POWER_STAGES): private export POWER_RECOVERY_SETUP := $(POWER_RECOVERY_SETUP)
$(POWER_STAGES): private export POWER_RECOVERY_HOLD := $(POWER_RECOVERY_HOLD)
$(POWER_STAGES): private export POWER_RECOVERY_SLEW := $(POWER_RECOVERY_SLEW)

$(BUILD)/power.targets: FORCE
	$(call setting,$@,$(POWER_RECOVERY_SETUP) $(POWER_RECOVERY_HOLD) $(POWER_RECOVERY_SLEW))

$(POWER_SLICE)/1_power.odb: $(call hashes,$(POWER_START)/final.odb $(POWER_START)/final.spef \
		eco/power/gates.tcl eco/grade_1100/common.tcl $(SLICE_TREE_SETUP)) $(BUILD)/power.targets
	$(call layout,ulysses_slice_r16,1_power,eco/power/gates.tcl)

$(POWER_SLICE)/1_power.odb: private export POWER_START := $(POWER_START)
$(POWER_SLICE)/1_power.v $(POWER_SLICE)/1_power.def: $(POWER_SLICE)/1_power.odb ;

$(POWER_SLICE)/final/final.odb: $(call hashes,$(POWER_SLICE)/1_power.odb flow/stages/final.tcl $(SLICE_TREE_SETUP))
	$(call layout,ulysses_slice_r16,final)
	$(call stream,$(POWER_SLICE)/final/final.odb,$(POWER_SLICE)/final/final.gds,$(FLOW_GDS),fakeram7_.*)

$(POWER_SLICE)/final/final.v $(POWER_SLICE)/final/final.spef $(POWER_SLICE)/final/final.gds \
	$(POWER_SLICE)/final/final.def: $(POWER_SLICE)/final/final.odb ;

# The patched RTL synthesized as the grade's slice was: the reference of
# sign-off's equivalence check after the ECO
POWER_SYNTH = $(POWER_SLICE)/synth
$(POWER_SYNTH)/synth.v: $(call hashes,$(POWER_SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPT) $(SLICE)/parameters $(FLOW_HASH)/kit)
	$(call synthesize,ulysses_slice,$(POWER_SYNTH),$(POWER_SLICE_RTL),$(SLICE_SDC),BUSY_DEPTH=$(BUSY_DEPTH))

$(POWER_SYNTH)/synth.v: private FLOW_LIBS := $(foreach lib,$(FLOW_LIBS),$(if $(findstring _SLVT_,$(lib)),,$(lib)))

# The ECO'd netlist against the patched RTL. The new bit's register keeps
# its spare's name, so it pairs with the RTL's by its function from reset.
$(POWER_SLICE)/equivalence/pass: $(call hashes,$(POWER_SLICE)/1_power.v $(POWER_SLICE_RTL)) $(POWER_SYNTH)/synth.v
	$(call equivalence,ulysses_slice,$(POWER_SLICE_RTL),$(POWER_SLICE)/1_power.v,$(POWER_SYNTH)/stages,$(@D),BUSY_DEPTH=$(BUSY_DEPTH),clk,,rst_n)

$(POWER_SLICE)/equivalence/pass: private THREADS := 8

# final timing of the slice, a mode at one corner in each session
define power_slice_corner
$(POWER_SLICE)/final.$(1).$(2).timing.txt: $(call hashes,$(POWER_SLICE)/final/final.odb flow/stages/report.tcl $(SLICE_TREE_SETUP)) $(3)
	$$(call layout,ulysses_slice_r16,report)
	@cp $(POWER_SLICE)/report.log $(POWER_SLICE)/final.$(1).$(2).log

$(POWER_SLICE)/final.$(1).$(2).timing.txt: private export FLOW_SETTINGS := ulysses_slice
$(POWER_SLICE)/final.$(1).$(2).timing.txt: private export FLOW_ROUTED := 1_power
$(POWER_SLICE)/final.$(1).$(2).timing.txt: private FLOW_LIBS := $(subst _SS_,_$(2)_,$(FLOW_LIBS))
$(POWER_SLICE)/final.$(1).$(2).timing.txt: private export FLOW_MODE := $(1)
$(POWER_SLICE)/final.$(1).$(2).timing.txt: private export FLOW_CORNER := $(2)
endef

$(eval $(call power_slice_corner,func,SS,))
$(eval $(call power_slice_corner,func,FF,$(POWER_SLICE)/final.func.SS.timing.txt))
$(eval $(call power_slice_corner,shift,SS,$(POWER_SLICE)/final.func.FF.timing.txt))
$(eval $(call power_slice_corner,shift,FF,$(POWER_SLICE)/final.shift.SS.timing.txt))
POWER_SLICE_REPORTS = $(foreach mode,func shift,$(foreach corner,SS FF,$(POWER_SLICE)/final.$(mode).$(corner).timing.txt))

# Hand-off views of the slice, under final/views and copied to views/,
# where the release 1.6 top reads them
POWER_SLICE_FINAL_VIEWS = $(POWER_SLICE)/final/views

$(POWER_SLICE_FINAL_VIEWS)/ulysses_slice.sdc: $(call hashes,$(SLICE_SDC))
	@mkdir -p $(@D)
	cp $(SLICE_SDC) $@

$(POWER_SLICE_FINAL_VIEWS)/ulysses_slice_shift.sdc: $(call hashes,$(SLICE_SHIFT_SDC))
	@mkdir -p $(@D)
	cp $(SLICE_SHIFT_SDC) $@

$(POWER_SLICE_FINAL_VIEWS)/timing.sdc: $(SLICE_SDC)
	@mkdir -p $(@D)
	@grep -v '^ *set_driving_cell' $< > $@
	@! grep -q set_driving_cell $@

$(POWER_SLICE_FINAL_VIEWS)/ulysses_slice.lef: $(call hashes,$(POWER_SLICE)/final/final.odb flow/stages/abstract.tcl)
	@mkdir -p $(@D)
	$(call layout,ulysses_slice_r16,abstract,flow/stages/abstract.tcl)

$(POWER_SLICE_FINAL_VIEWS)/ulysses_slice.lef: private export FLOW_SETTINGS := ulysses_slice
$(POWER_SLICE_FINAL_VIEWS)/ulysses_slice.lef: private export VIEW_OUTPUT := $(POWER_SLICE_FINAL_VIEWS)/ulysses_slice.lef

# $(call power_slice_view,KIND,CORNER,INSERTION,PREVIOUS): a timing view or
# the insertion table at one corner, in a session of its own
define power_slice_view
$(POWER_SLICE_FINAL_VIEWS)/ulysses_slice_$(3)$(2).$(if $(3),txt,lib): $(call hashes,$(POWER_SLICE)/final/final.odb flow/stages/$(1).tcl $(SLICE_SETUP)) \
		$(POWER_SLICE_FINAL_VIEWS)/timing.sdc $(4)
	$$(call layout,ulysses_slice_r16,$(1))

$(POWER_SLICE_FINAL_VIEWS)/ulysses_slice_$(3)$(2).$(if $(3),txt,lib): private export FLOW_SETTINGS := ulysses_slice
$(POWER_SLICE_FINAL_VIEWS)/ulysses_slice_$(3)$(2).$(if $(3),txt,lib): private FLOW_LIBS := $(subst _SS_,_$(2)_,$(FLOW_LIBS))
$(POWER_SLICE_FINAL_VIEWS)/ulysses_slice_$(3)$(2).$(if $(3),txt,lib): private export VIEW_CORNER := $(2)
$(POWER_SLICE_FINAL_VIEWS)/ulysses_slice_$(3)$(2).$(if $(3),txt,lib): private export VIEW_SDC := $(POWER_SLICE_FINAL_VIEWS)/timing.sdc
$(POWER_SLICE_FINAL_VIEWS)/ulysses_slice_$(3)$(2).$(if $(3),txt,lib): private export VIEW_OUTPUT := $(POWER_SLICE_FINAL_VIEWS)/ulysses_slice_$(3)$(2).$(if $(3),txt,lib)
endef

$(eval $(call power_slice_view,liberty,SS,,))
$(eval $(call power_slice_view,liberty,FF,,$(POWER_SLICE_FINAL_VIEWS)/ulysses_slice_SS.lib))
$(eval $(call power_slice_view,liberty,TT,,$(POWER_SLICE_FINAL_VIEWS)/ulysses_slice_FF.lib))
$(eval $(call power_slice_view,insertion,SS,clock_,$(POWER_SLICE_FINAL_VIEWS)/ulysses_slice_TT.lib))
$(eval $(call power_slice_view,insertion,FF,clock_,$(POWER_SLICE_FINAL_VIEWS)/ulysses_slice_clock_SS.txt))

POWER_SLICE_VIEWS = $(POWER_SLICE)/views
$(addprefix $(POWER_SLICE_VIEWS)/,$(SLICE_VIEW_FILES) $(SLICE_FINAL_FILES)): $(POWER_SLICE_VIEWS)/final.done ;

$(POWER_SLICE_VIEWS)/final.done: $(addprefix $(POWER_SLICE_FINAL_VIEWS)/,$(SLICE_VIEW_FILES)) \
		$(call hashes,$(POWER_SLICE)/final/final.v $(POWER_SLICE)/final/final.spef $(POWER_SLICE)/final/final.gds)
	@mkdir -p $(@D)
	cp $(addprefix $(POWER_SLICE_FINAL_VIEWS)/,$(SLICE_VIEW_FILES)) $(@D)
	cp $(POWER_SLICE)/final/final.v $(@D)/ulysses_slice.v
	cp $(POWER_SLICE)/final/final.spef $(@D)/ulysses_slice.spef
	cp $(POWER_SLICE)/final/final.gds $(@D)/ulysses_slice.gds
	@touch $@

# Top: release 1.5's routed top unchanged, with the release 1.6 slice's
# views in all four places. Only its final stage, timing and views are made
# again.
POWER_DIR = $(BUILD)/ulysses_dir_r16
POWER_SLICE_LEF = $(POWER_SLICE_VIEWS)/ulysses_slice.lef
POWER_SLICE_CLOCK = $(foreach corner,SS FF,$(POWER_SLICE_VIEWS)/ulysses_slice_clock_$(corner).txt)

$(POWER_DIR)/1_spare.odb: $(call hashes,$(SPARE_DIR)/1_spare.odb)
	@mkdir -p $(@D)
	cp $(SPARE_DIR)/1_spare.odb $@

$(POWER_DIR)/final/final.odb: private export FLOW_SETTINGS := ulysses_dir
$(POWER_DIR)/final/final.odb: private export FLOW_ROUTED := 1_spare
$(POWER_DIR)/final/final.odb: private THREADS := $(POWER_THREADS)
$(POWER_DIR)/final/final.odb: private FLOW_LEFS := $(FLOW_LEFS) $(POWER_SLICE_LEF)
$(POWER_DIR)/final/final.odb: private FLOW_LIBS := $(FLOW_LIBS) $(POWER_SLICE_VIEWS)/ulysses_slice_SS.lib
$(POWER_DIR)/final/final.odb: private export FLOW_FAST_LIBS := $(subst _SS_,_FF_,$(FLOW_LIBS)) \
	$(POWER_SLICE_VIEWS)/ulysses_slice_FF.lib
$(POWER_DIR)/final/final.odb: private export FLOW_SLICE_CLOCK := $(POWER_SLICE_CLOCK)

$(POWER_DIR)/final/final.odb: $(call hashes,$(POWER_DIR)/1_spare.odb flow/ulysses_dir/final.tcl $(DIR_TREE_SETUP)) \
		$(POWER_SLICE_VIEWS)/final.done
	$(call layout,ulysses_dir_r16,final,flow/ulysses_dir/final.tcl)
	$(call stream,$(POWER_DIR)/final/final.odb,$(POWER_DIR)/final/final.gds,$(FLOW_GDS) $(POWER_SLICE)/final/final.gds,fakeram7_.*)

$(POWER_DIR)/final/final.gds: private FLOW_LEFS := $(FLOW_LEFS) $(POWER_SLICE_LEF)

$(POWER_DIR)/final/final.v $(POWER_DIR)/final/final.spef $(POWER_DIR)/final/final.gds \
	$(POWER_DIR)/final/final.def: $(POWER_DIR)/final/final.odb ;

define power_dir_corner
$(POWER_DIR)/final.$(1).$(2).timing.txt: $(call hashes,$(POWER_DIR)/final/final.odb flow/ulysses_dir/timing.tcl \
		$(DIR_TREE_SETUP) $(POWER_SLICE_VIEWS)/ulysses_slice_$(2).lib) $(POWER_SLICE_VIEWS)/final.done $(3)
	$$(call layout,ulysses_dir_r16,timing,flow/ulysses_dir/timing.tcl)
	@cp $(POWER_DIR)/timing.log $(POWER_DIR)/final.$(1).$(2).log

$(POWER_DIR)/final.$(1).$(2).timing.txt: private THREADS := $(POWER_THREADS)
$(POWER_DIR)/final.$(1).$(2).timing.txt: private FLOW_LEFS := $(FLOW_LEFS) $(POWER_SLICE_LEF)
$(POWER_DIR)/final.$(1).$(2).timing.txt: private FLOW_LIBS := $(subst _SS_,_$(2)_,$(FLOW_LIBS)) \
	$(POWER_SLICE_VIEWS)/ulysses_slice_$(2).lib
$(POWER_DIR)/final.$(1).$(2).timing.txt: private export FLOW_MODE := $(1)
$(POWER_DIR)/final.$(1).$(2).timing.txt: private export FLOW_CORNER := $(2)
endef

$(eval $(call power_dir_corner,func,SS,))
$(eval $(call power_dir_corner,func,FF,$(POWER_DIR)/final.func.SS.timing.txt))
$(eval $(call power_dir_corner,shift,SS,$(POWER_DIR)/final.func.FF.timing.txt))
$(eval $(call power_dir_corner,shift,FF,$(POWER_DIR)/final.shift.SS.timing.txt))
POWER_DIR_REPORTS = $(foreach mode,func shift,$(foreach corner,SS FF,$(POWER_DIR)/final.$(mode).$(corner).timing.txt))

# hand-off views of the top under views/
POWER_DIR_VIEWS = $(POWER_DIR)/views
POWER_DIR_VIEW_FILES = $(addprefix $(POWER_DIR_VIEWS)/ulysses_dir,.gds .lef _SS.lib _FF.lib _TT.lib .v .spef .sdc _shift.sdc)

$(POWER_DIR_VIEWS)/ulysses_dir.sdc: $(call hashes,$(DIR_SDC))
	@mkdir -p $(@D)
	cp $(DIR_SDC) $@

$(POWER_DIR_VIEWS)/ulysses_dir_shift.sdc: $(call hashes,$(DIR_SHIFT_SDC))
	@mkdir -p $(@D)
	cp $(DIR_SHIFT_SDC) $@

$(POWER_DIR_VIEWS)/timing.sdc: $(DIR_SDC)
	@mkdir -p $(@D)
	@grep -v '^ *set_driving_cell' $< > $@
	@! grep -q set_driving_cell $@

$(POWER_DIR_VIEWS)/ulysses_dir.lef: $(call hashes,$(POWER_DIR)/final/final.odb flow/ulysses_dir/abstract.tcl)
	@mkdir -p $(@D)
	$(call layout,ulysses_dir_r16,abstract,flow/ulysses_dir/abstract.tcl)

$(POWER_DIR_VIEWS)/ulysses_dir.lef: private THREADS := $(POWER_THREADS)
$(POWER_DIR_VIEWS)/ulysses_dir.lef: private FLOW_LEFS := $(FLOW_LEFS) $(POWER_SLICE_LEF)
$(POWER_DIR_VIEWS)/ulysses_dir.lef: private export VIEW_OUTPUT := $(POWER_DIR_VIEWS)/ulysses_dir.lef

define power_dir_liberty
$(POWER_DIR_VIEWS)/ulysses_dir_$(1).lib: $(call hashes,$(POWER_DIR)/final/final.odb flow/ulysses_dir/liberty.tcl \
		$(DIR_SETUP) $(POWER_SLICE_VIEWS)/ulysses_slice_$(1).lib) $(POWER_DIR_VIEWS)/timing.sdc $(POWER_SLICE_VIEWS)/final.done $(2)
	$$(call layout,ulysses_dir_r16,liberty,flow/ulysses_dir/liberty.tcl)
	@cp $(POWER_DIR)/liberty.log $(POWER_DIR_VIEWS)/ulysses_dir_$(1).log

$(POWER_DIR_VIEWS)/ulysses_dir_$(1).lib: private THREADS := $(POWER_THREADS)
$(POWER_DIR_VIEWS)/ulysses_dir_$(1).lib: private FLOW_LEFS := $(FLOW_LEFS) $(POWER_SLICE_LEF)
$(POWER_DIR_VIEWS)/ulysses_dir_$(1).lib: private FLOW_LIBS := $(subst _SS_,_$(1)_,$(FLOW_LIBS)) \
	$(POWER_SLICE_VIEWS)/ulysses_slice_$(1).lib
$(POWER_DIR_VIEWS)/ulysses_dir_$(1).lib: private export VIEW_CORNER := $(1)
$(POWER_DIR_VIEWS)/ulysses_dir_$(1).lib: private export VIEW_SDC := $(POWER_DIR_VIEWS)/timing.sdc
$(POWER_DIR_VIEWS)/ulysses_dir_$(1).lib: private export VIEW_OUTPUT := $(POWER_DIR_VIEWS)/ulysses_dir_$(1).lib
endef

$(eval $(call power_dir_liberty,SS,))
$(eval $(call power_dir_liberty,FF,$(POWER_DIR_VIEWS)/ulysses_dir_SS.lib))
$(eval $(call power_dir_liberty,TT,$(POWER_DIR_VIEWS)/ulysses_dir_FF.lib))

$(POWER_DIR_VIEWS)/ulysses_dir.v: $(call hashes,$(POWER_DIR)/final/final.v)
	@mkdir -p $(@D)
	cp $(POWER_DIR)/final/final.v $@

$(POWER_DIR_VIEWS)/ulysses_dir.spef: $(call hashes,$(POWER_DIR)/final/final.spef)
	@mkdir -p $(@D)
	cp $(POWER_DIR)/final/final.spef $@

$(POWER_DIR_VIEWS)/ulysses_dir.gds: $(call hashes,$(POWER_DIR)/final/final.gds)
	@mkdir -p $(@D)
	cp $(POWER_DIR)/final/final.gds $@

.PHONY: r16-slice-eco r16-slice-final r16-slice-synth r16-slice-reports r16-slice-views r16-slice-equivalence
.PHONY: r16-top-final r16-top-reports r16-top-views
r16-slice-eco: $(POWER_SLICE)/1_power.odb
r16-slice-final: $(POWER_SLICE)/final/final.odb
r16-slice-synth: $(POWER_SYNTH)/synth.v
r16-slice-reports: $(POWER_SLICE_REPORTS)
r16-slice-views: $(POWER_SLICE_VIEWS)/final.done
r16-slice-equivalence: $(POWER_SLICE)/equivalence/pass
r16-top-final: $(POWER_DIR)/final/final.odb
r16-top-reports: $(POWER_DIR_REPORTS)
r16-top-views: $(POWER_DIR_VIEW_FILES)
endif

# The release 1.6 top's DEF must be release 1.5's, byte for byte.
R16_TOP_DEF = $(GRADE)/ulysses_dir_r16/final/final.def
.PHONY: r16-top-same
r16-top-same:
	@cmp $(R15_TOP_DEF) $(R16_TOP_DEF) && echo "the release 1.6 top's DEF is $(R15_TOP_DEF), byte for byte"

# The project's own checks on release 1.6: flat timing and the targets on
# both levels' final layouts, with the release 1.6 slice's views
FLAT_TOP_NETLIST_power = $(BUILD)/ulysses_dir_r16/final/final.v
FLAT_TOP_SPEF_power = $(BUILD)/ulysses_dir_r16/final/final.spef
FLAT_SLICE_NETLIST_power = $(BUILD)/ulysses_slice_r16/views/ulysses_slice.v
FLAT_SLICE_SPEF_power = $(BUILD)/ulysses_slice_r16/views/ulysses_slice.spef
FLAT_CLOCKS_power = propagated
CHECK_TOP_DEF_power = $(BUILD)/ulysses_dir_r16/final/final.def
CHECK_SLICE_DEF_power = $(BUILD)/ulysses_slice_r16/final/final.def
CHECK_SIGNOFF_REPORTS_power = $(BUILD)/signoff/ulysses_slice_r16/report.json $(BUILD)/signoff/ulysses_dir_r16/report.json

POWER_VIEWS_OF_SLICE = $(GRADE)/ulysses_slice_r16/views
POWER_TOP_NETLIST = $(GRADE)/ulysses_dir_r16/final/final.v
POWER_SLICE_NETLIST = $(POWER_VIEWS_OF_SLICE)/ulysses_slice.v

.PHONY: power-checks power-scan-check power-xcheck power-reset-check power-floorplan-checks
power-checks: $(AGEING_SRC)/done $(POWER_SRC)/done
	$(GRADE_MAKE) WINDOW=$(WINDOW) POWER=$(POWER) flat-timing check-targets FLAT_INPUTS=power \
		SLICE_VIEWS=$(POWER_VIEWS_OF_SLICE) CHECK_SIGNOFF_REPORTS='$(CHECK_SIGNOFF_REPORTS_power)'

# The ECO adds no flop, so the chains are release 1.5's, held to its table.
power-scan-check:
	$(call scan_check,ulysses_slice,$(CHECK_DIR)/scan_slice_r16,,$(POWER_SLICE_NETLIST))
	$(call scan_check,ulysses_dir,$(CHECK_DIR)/scan_top_r16,SCAN_TOP,$(POWER_TOP_NETLIST) $(POWER_SLICE_NETLIST))
	@grep -v '^#' tests/cases/scan_chains_r15_slice.txt | diff - $(CHECK_DIR)/scan_slice_r16/chains.txt \
		|| { echo "the slice's chains are not the plan's"; exit 1; }
	@grep -v '^#' tests/cases/scan_chains_r15_top.txt | diff - $(CHECK_DIR)/scan_top_r16/chains.txt \
		|| { echo "the top's chains are not the plan's"; exit 1; }
	@echo "scan chains of both levels as planned"

power-xcheck: $(POWER_SRC)/done
	$(MAKE) --no-print-directory xcheck BENCH_JSON=$(POWER_SRC)/design.json BENCH_DIR=$(POWER)/bench \
		XCHECK_DIR=$(CHECK_DIR)/xcheck_r16 \
		XCHECK_ARGS='+test=xcheck +reset_cycles=$(XCHECK_RESET_CYCLES) +period_ns=$(WINDOW_PERIOD_NS)'

# the age counter of release 1.5 on the release 1.6 netlist
POWER_AGE_NETLIST ?= $(POWER_SLICE_NETLIST)
power-reset-check:
	$(call age_reset_run,$(POWER_AGE_NETLIST),$(CHECK_DIR)/age_reset_r16) \
		|| { echo "age reset check: FAIL (see $(CHECK_DIR)/age_reset_r16/sim.log)"; exit 1; }
	@echo "age reset check: pass"

# the floorplan check with the spares that release 1.5 used, on the ECO's
# layout, and both bad cases
POWER_SLICE_DEF ?= $(GRADE)/ulysses_slice_r16/1_power.def
power-floorplan-checks:
	$(MAKE) --no-print-directory r15-slice-spare-check r15-spare-check-bad r15-spare-used-bad \
		R15_SLICE_DEF=$(POWER_SLICE_DEF) SPARE_CHECK_DIR=$(BUILD)/checks_spare_r16

# The README's picture: release 1.6's routed strip, each slice's way SRAMs
# taken from the release 1.6 slice's own DEF
POWER_STRIP = $(GRADE)/ulysses_dir_r16/strip.png
POWER_STRIP_LEF = $(GRADE)/ulysses_slice_r16/views/ulysses_slice.lef
$(POWER_STRIP): $(call hashes,$(GRADE)/ulysses_dir_r16/final/final.def $(GRADE)/ulysses_slice_r16/final/final.def \
		$(POWER_STRIP_LEF) scripts/picture_strip.tcl)
	@rm -f $@
	$(call picture,$(GRADE)/ulysses_dir_r16/final/final.def,$@,scripts/picture_strip.tcl)

$(POWER_STRIP): private FLOW_VTS = $(GRADE_VTS)
$(POWER_STRIP): private FLOW_LEFS = $(foreach vt,$(GRADE_VTS),$(FLOW_KIT)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
	$(foreach macro,$(FLOW_MACROS),$(FLOW_KIT)/lef/$(macro).lef) $(POWER_STRIP_LEF)
$(POWER_STRIP): private export PICTURE_SLICE_DEF := $(GRADE)/ulysses_slice_r16/final/final.def

.PHONY: power-strip-picture
power-strip-picture: $(POWER_STRIP)
	cp $< doc/images/ulysses_dir_r16_strip.png
