#!/usr/bin/env bash
# The checks that every landing must pass, in order; prints one result line per check.
set -uo pipefail
cd "$(dirname "$0")/.."
jobs=${CI_JOBS:-8}
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  echo "CI: $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "CI: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "CI: $name FAILED in $((SECONDS - start)) s; last lines of $log:"
    tail -n 25 "$log"
  fi
}

mkdir -p build/ci

# function: lock, design, bench and mutants at both levels
step slice_function signoff run signoff/ulysses_slice.toml -j "$jobs" --only lock,design,bench,mutants --out build/ci/slice_function
step top_function signoff run signoff/ulysses_dir.toml -j "$jobs" --only lock,design,bench,mutants --out build/ci/top_function

# release 1.2: the ageing ECO's patched RTL and bench, lock, design, bench and mutants
step ageing_sources make ageing-sources
step ageing_function signoff run signoff/ulysses_slice_eco.toml -j "$jobs" --only lock,design,bench,mutants --out build/ci/ageing_function

# slice through global placement, equivalence, floorplan targets
step slice_global_place make slice-gpl
step slice_equivalence make slice-equivalence
step floorplan_check make floorplan-check
step slice_scan_shift make scan-check-slice

# no control output unknown after reset, four-state
step four_state_reset make xcheck

# constraints of every level before routing
step slice_early signoff run signoff/ulysses_slice.toml -j "$jobs" --early build/ulysses_slice/4_gpl.def --out build/ci/slice_early

# the top on the slice's placed views, through placement
step top_place make SLICE_VIEW_KIND=placed slice-abstract top-place
step top_floorplan_check make SLICE_VIEW_KIND=placed top-floorplan-check
step top_early signoff run signoff/ulysses_dir.toml -j "$jobs" --early build/ulysses_dir/5_place.def --out build/ci/top_early

# release 1.3, the 1.1 GHz grade: its design descriptions, lock, design and
# bench, then both levels through placement, the top on the grade slice's
# placed views
step grade_sources make grade-sources
step grade_function signoff run signoff/ulysses_slice_1100.toml -j "$jobs" --only lock,design,bench --out build/ci/grade_function
step grade_top_function signoff run signoff/ulysses_dir_1100.toml -j "$jobs" --only lock,design --out build/ci/grade_top_function
step grade_slice_place make grade-slice-place
step grade_top_place make grade-slice-abstract grade-top-place SLICE_VIEW_KIND=placed

# release 1.4: the spare stage of both levels, which places the spare groups
# in the grade's routed layouts, then the floorplan check with its spare
# items on both and its bad case
step spare_slice make grade-r14-slice-spare
step spare_top make grade-r14-top-spare
step spare_floorplan_check make spare-floorplan-checks

# release 1.5: the patched sources and bench, which must fail on release
# 1.4's RTL in its ageing runs alone, lock, design and bench of both
# configurations, then the metal-only ECO on the release 1.4 slice, the
# proof of its netlist against the patched RTL, the age counter's
# four-state run on that netlist with its two bad cases, and the floorplan
# check with the used spares and both bad cases
step window_sources make window-sources
step window_bench_old make window-bench-old-check
step window_function signoff run signoff/ulysses_slice_r15.toml -j "$jobs" --only lock,design,bench --out build/ci/window_function
step window_top_function signoff run signoff/ulysses_dir_r15.toml -j "$jobs" --only lock,design,bench --out build/ci/window_top_function
step window_eco make window-r15-slice-eco
step window_equivalence make window-r15-slice-equivalence
step window_reset_check make window-reset-check window-reset-check-bad \
  WINDOW_AGE_NETLIST=build/grade_1100/ulysses_slice_r15/1_window.v \
  WINDOW_AGE_OLD_NETLIST=build/grade_1100/ulysses_slice_r14/final/final.v
step window_floorplan_check make window-floorplan-checks

# release 1.6: the patched sources, the way clock check beside the bench,
# which must pass on them and fail every run on release 1.5's RTL, lock,
# design and bench of both
# configurations, then the way clock gates put into release 1.5's routed
# slice, the proof of that netlist against the patched RTL, the way clock
# check and the age counter's four-state run on it, and the floorplan check
# with the used spares and both bad cases
step power_sources make power-sources
step power_gate_check make power-gate-check power-gate-check-old
step power_function signoff run signoff/ulysses_slice_r16.toml -j "$jobs" --only lock,design,bench --out build/ci/power_function
step power_top_function signoff run signoff/ulysses_dir_r16.toml -j "$jobs" --only lock,design,bench --out build/ci/power_top_function
step power_eco make power-r16-slice-eco
step power_equivalence make power-r16-slice-equivalence
step power_gate_netlist make power-gate-netlist-check \
  POWER_GATE_NETLIST=build/grade_1100/ulysses_slice_r16/1_power.v \
  POWER_GATE_OLD_NETLIST=build/grade_1100/ulysses_slice_r15/1_window.v
step power_reset_check make power-reset-check POWER_AGE_NETLIST=build/grade_1100/ulysses_slice_r16/1_power.v
step power_floorplan_check make power-floorplan-checks

# release 1.6.1: the patched sources, the bench's new runs, which must fail
# on release 1.6's RTL, lock, design, bench and mutants of the top and lock,
# design and bench of the slice on the repaired sources, then the new top
# through placement on the release 1.6 slice's views, its floorplan check,
# constraints and the proof of its placed netlist against the repaired RTL
step repair_sources make repair-sources
step repair_bench_old make repair-bench-old
step repair_function signoff run signoff/ulysses_slice_r161.toml -j "$jobs" --only lock,design,bench --out build/ci/repair_function
step repair_top_function signoff run signoff/ulysses_dir_r161.toml -j "$jobs" --only lock,design,bench,mutants --out build/ci/repair_top_function
step repair_slice_views make power-r16-slice-views
step repair_top_place make repair-top-top-place
step repair_top_floorplan_check make repair-top-top-floorplan-check
step repair_top_early signoff run signoff/ulysses_dir_r161.toml -j "$jobs" --early build/grade_1100/top_r161/ulysses_dir/5_place.def --out build/ci/repair_top_early
step repair_top_equivalence make repair-top-equivalence

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] || { echo "CI: failed:$failures"; exit 1; }
