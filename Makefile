# Ulysses-DIR build
BUILD ?= build
export BUILD

.PHONY: all model bench views signoff ci clean
all: views

include tools/tools.mk
include tools/sim.mk
include model/model.mk
include tb/bench.mk
include tb/checks.mk
include flow/flow.mk
include flow/top.mk
include eco/eco.mk
include eco/ageing/ageing.mk
include flow/grade_1100.mk
include eco/spare/spare.mk
include eco/window/window.mk
include eco/window/reset_check.mk
include eco/power/power.mk
include eco/repair/repair.mk
include flow/spare_checks.mk
include flow/checks.mk
include flow/grade_1100_gap.mk

# hand-off views of both levels: the slice's final views first, since the
# top's layout takes them, then the released top, the top after its budget
# ECO (release 1.1), and the slice after its ageing ECO with the release 1.2
# top, which is the hand-off of release 1.2, with the patched sources and
# their synthesis, which its sign-off reads. The 1.1 GHz grade (release 1.3)
# needs only release 1.2's patched sources, so it is built beside them.
# The patched sources are made once, before both, and each of the grade's
# targets is its own make of the grade's build folder, called one after the
# other: two such makes side by side would build the same stages twice, into
# the same files.
.PHONY: release-views grade-views spare-views window-views power-views repair-views
views: release-views grade-views spare-views window-views power-views repair-views
release-views grade-views spare-views window-views power-views repair-views: $(AGEING_SRC)/done
spare-views: grade-views
window-views: spare-views
power-views: window-views
repair-views: power-views

release-views:
	$(MAKE) slice-final slice-views
	$(MAKE) top-final top-views
	$(MAKE) eco-final eco-reports eco-views
	$(MAKE) ageing-sources ageing-synth ageing-views r12-final r12-reports r12-views

grade-views:
	$(MAKE) grade-sources
	$(MAKE) grade-slice-final
	$(MAKE) grade-slice-reports
	$(MAKE) grade-slice-views
	$(MAKE) grade-top-final
	$(MAKE) grade-top-reports
	$(MAKE) grade-top-views
	$(MAKE) grade-eco-final
	$(MAKE) grade-eco-reports
	$(MAKE) grade-eco-views

# release 1.5: the metal-only ECO on release 1.4's slice, then release
# 1.4's top with the new slice's views
window-views:
	$(MAKE) window-sources
	$(MAKE) window-r15-slice-final
	$(MAKE) window-r15-slice-synth
	$(MAKE) window-r15-slice-reports
	$(MAKE) window-r15-slice-views
	$(MAKE) window-r15-top-final
	$(MAKE) window-r15-top-reports
	$(MAKE) window-r15-top-views

# release 1.6: the way clock gates put into release 1.5's slice, then
# release 1.5's top with the new slice's views
power-views:
	$(MAKE) power-sources
	$(MAKE) power-r16-slice-final
	$(MAKE) power-r16-slice-synth
	$(MAKE) power-r16-slice-reports
	$(MAKE) power-r16-slice-views
	$(MAKE) power-r16-top-final
	$(MAKE) power-r16-top-reports
	$(MAKE) power-r16-top-views

# release 1.6.1: the repaired top laid out again on the release 1.6 slice
repair-views:
	$(MAKE) repair-sources
	$(MAKE) repair-r161-top-final
	$(MAKE) repair-r161-top-reports
	$(MAKE) repair-r161-top-views

# release 1.4: the grade's layouts with spare cells, slice first
spare-views:
	$(MAKE) grade-r14-slice-final
	$(MAKE) grade-r14-slice-reports
	$(MAKE) grade-r14-slice-views
	$(MAKE) grade-r14-top-final
	$(MAKE) grade-r14-top-reports
	$(MAKE) grade-r14-top-views

# Every level from the checkout to GDS, the sign-off command on the slice
# and on the top of a release, then the project's own checks of both levels
# together on the same layouts. signoff is release 1.6.1, the repaired top
# on release 1.6's slice; signoff-1.6 to signoff-1.0 sign off the earlier
# releases, which the same build holds. Release 1.6.1's checks all run, and
# the target fails at the end if one of them failed, naming it.
# SIGNOFF_FLAGS takes --record after a change that moves the figures, or
# --release for the release bars.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8
.PHONY: signoff-1.6 signoff-1.5 signoff-1.4 signoff-1.3 signoff-1.2 signoff-1.1 signoff-1.0
signoff: views
	signoff run signoff/ulysses_slice_r161.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	signoff run signoff/ulysses_dir_r161.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	@failed=""; \
	for target in repair-checks repair-bench-old repair-scan-check repair-xcheck repair-floorplan-checks \
		power-gate-netlist-check power-reset-check; do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	[ -z "$$failed" ] || { echo "release 1.6.1 checks failed:$$failed"; exit 1; }

signoff-1.6: views
	signoff run signoff/ulysses_slice_r16.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	signoff run signoff/ulysses_dir_r16.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) r16-top-same
	$(MAKE) power-checks
	$(MAKE) power-gate-check power-gate-check-old power-gate-netlist-check
	$(MAKE) power-scan-check power-xcheck power-reset-check
	$(MAKE) power-floorplan-checks

signoff-1.5: views
	signoff run signoff/ulysses_slice_r15.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	signoff run signoff/ulysses_dir_r15.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) r15-top-same
	$(MAKE) window-checks
	$(MAKE) window-scan-check window-xcheck window-reset-check window-reset-check-bad
	$(MAKE) window-floorplan-checks

signoff-1.4: views
	signoff run signoff/ulysses_slice_r14.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	signoff run signoff/ulysses_dir_r14.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) spare-checks
	$(MAKE) spare-scan-check grade-xcheck
	$(MAKE) spare-floorplan-checks

signoff-1.3: views
	signoff run signoff/ulysses_slice_1100.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	signoff run signoff/ulysses_dir_1100.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) grade-checks
	$(MAKE) grade-scan-check grade-xcheck

signoff-1.2: views
	signoff run signoff/ulysses_slice_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	signoff run signoff/ulysses_dir_r12.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) flat-timing check-targets FLAT_INPUTS=ageing_eco
	$(MAKE) ageing-scan-check ageing-xcheck

signoff-1.1: views
	signoff run signoff/ulysses_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	signoff run signoff/ulysses_dir_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) flat-timing check-targets FLAT_INPUTS=budget_eco
	$(MAKE) scan-check-final xcheck

signoff-1.0: views
	signoff run signoff/ulysses_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	signoff run signoff/ulysses_dir.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) flat-timing check-targets FLAT_INPUTS=final
	$(MAKE) scan-check-final xcheck SCAN_TOP_FINAL=$(BUILD)/ulysses_dir/final/final.v

clean:
	rm -rf $(BUILD)/*

# the test command of every landing
ci:
	scripts/ci_checks.sh
