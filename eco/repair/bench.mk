# Bench runs of release 1.6.1, alone on either RTL
REPAIR_RUNS = drain_dram40_41 drain_dram40_44 drain_dram100 drain_paced40_41 drain_paced40_44 drain_paced100 \
	bridge_drop bridge_drop_control_reset bridge_main_reset

# Release 1.6 also keeps 500 lines per 1,000 cycles in drain_paced100, where
# beat 0 always comes first, so that run is not expected to fail there.
REPAIR_OLD_RUNS = $(filter-out drain_paced100,$(REPAIR_RUNS))
REPAIR_OLD_BENCH = $(REPAIR)/bench_old
REPAIR_NEW_BENCH = $(REPAIR)/bench_new

# the message of each run's own check
repair_check_drain_dram40_41 = data-buffer drain: .* lines per 1,000 cycles
repair_check_drain_dram40_44 = data-buffer drain: .* lines per 1,000 cycles
repair_check_drain_dram100 = data-buffer drain: .* lines per 1,000 cycles
repair_check_drain_paced40_41 = data-buffer drain: .* lines per 1,000 cycles with requests offered one per two cycles
repair_check_drain_paced40_44 = data-buffer drain: .* lines per 1,000 cycles with requests offered one per two cycles
repair_check_bridge_drop = control bridge: .* after a write of CONTROL dropped
repair_check_bridge_drop_control_reset = control bridge: .* after a write of CONTROL taken after a .* control reset and dropped
repair_check_bridge_main_reset = control bridge: .*acknowledged write

# $(call repair_bench_json,SOURCES,FOLDER,RUNS): a design description in
# FOLDER with the runs RUNS alone
define repair_bench_json
	@mkdir -p $(2)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["plusargs"] = ["+test=" + run for run in sys.argv[3:]]; json.dump(d, open(sys.argv[2], "w"), indent=2)' \
		$(1)/design.json $(2)/design.json $(3)
	@rm -f $(2)/files.f $(2)/*.log
endef

# The runs of REPAIR_OLD_RUNS on release 1.6's RTL with the bench patch. Each
# must fail there, and by its own check, which shows that each check sees a
# defect of release 1.6 at the ports. The same runs must pass on the repaired
# RTL in repair-bench.
.PHONY: repair-bench-old repair-bench-new
repair-bench-old: $(REPAIR_OLD_SRC)/done
	$(call repair_bench_json,$(REPAIR_OLD_SRC),$(REPAIR_OLD_BENCH),$(REPAIR_OLD_RUNS))
	@! $(MAKE) --no-print-directory bench BENCH_JSON=$(REPAIR_OLD_BENCH)/design.json BENCH_DIR=$(REPAIR_OLD_BENCH) \
		> $(REPAIR_OLD_BENCH)/bench.txt 2>&1
	@grep "^pass\|^FAIL" $(REPAIR_OLD_BENCH)/bench.txt
	@test "$$(grep -c '^FAIL' $(REPAIR_OLD_BENCH)/bench.txt)" = "$(words $(REPAIR_OLD_RUNS))" || \
		{ echo "not every run of REPAIR_OLD_RUNS fails on release 1.6's RTL"; exit 1; }
	@$(foreach run,$(REPAIR_OLD_RUNS),grep -q "^ERROR [0-9]*: $(repair_check_$(run))" $(REPAIR_OLD_BENCH)/test=$(run).log || \
		{ echo "$(run) fails on release 1.6's RTL without its own check"; exit 1; };)
	@echo "every run of REPAIR_OLD_RUNS fails on release 1.6's RTL by its own check"

# every run of REPAIR_RUNS on the repaired RTL, with their figures
repair-bench-new: $(REPAIR_SRC)/done
	$(call repair_bench_json,$(REPAIR_SRC),$(REPAIR_NEW_BENCH),$(REPAIR_RUNS))
	@$(MAKE) --no-print-directory bench BENCH_JSON=$(REPAIR_NEW_BENCH)/design.json BENCH_DIR=$(REPAIR_NEW_BENCH); \
		status=$$?; grep -h "^FIGURE lines_per_kcycle\|^bench: drain_" $(REPAIR_NEW_BENCH)/*.log; exit $$status

# Return-pattern probe. A bench patch on top of release 1.6.1's adds a DRAM
# model that answers in other return patterns than the bench's own, and the
# probe prints lines per 1,000 cycles for each. It is a measurement, not a
# test: it fails only on the bench's own checks of the data, and its figures
# back the rate bound of the interface's "DRAM port" section. It is not part
# of sign-off or CI. A run named RUN:N takes the seed N.
REPAIR_PROBE_SRC = $(REPAIR)/probe_src
REPAIR_PROBE_BENCH = $(REPAIR)/probe
REPAIR_PROBE_SEEDS = 1 2 3 4
REPAIR_PROBE_RUNS = $(foreach run,probe_pairs40_44 probe_pairs40_120 probe_beats40_44_oldest probe_beats40_44_random \
	probe_beats40_44_newest probe_beats40_44_paced,$(foreach seed,$(REPAIR_PROBE_SEEDS),$(run):$(seed))) \
	probe_groups4 probe_groups8 probe_groups16 probe_groups32

$(REPAIR_PROBE_SRC)/done: $(AGEING_SRC)/done $(call hashes,$(REPAIR_PATCHES) eco/repair/pattern_probe.patch eco/window/window.mk)
	$(call window_sources,$(REPAIR_PROBE_SRC),$(REPAIR_PATCHES) eco/repair/pattern_probe.patch)

.PHONY: repair-pattern-probe
repair-pattern-probe: $(REPAIR_PROBE_SRC)/done
	@mkdir -p $(REPAIR_PROBE_BENCH)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["plusargs"] = ["+test=" + run.replace(":", " +seed=") for run in sys.argv[3:]]; json.dump(d, open(sys.argv[2], "w"), indent=2)' \
		$(REPAIR_PROBE_SRC)/design.json $(REPAIR_PROBE_BENCH)/design.json $(REPAIR_PROBE_RUNS)
	@rm -f $(REPAIR_PROBE_BENCH)/files.f $(REPAIR_PROBE_BENCH)/*.log
	@$(MAKE) --no-print-directory bench BENCH_JSON=$(REPAIR_PROBE_BENCH)/design.json BENCH_DIR=$(REPAIR_PROBE_BENCH); \
		status=$$?; grep -h "^FIGURE lines_per_kcycle\|^probe: " $(REPAIR_PROBE_BENCH)/*.log; exit $$status
