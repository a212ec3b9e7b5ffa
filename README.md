# Ulysses-DIR

Ulysses-DIR is the sharing-list head directory of one memory channel of a
NUMA memory node chip. For every cached line of its channel it keeps the
line's state (HOME, FRESH or GONE) and the node at the head of the line's
sharing list. A request makes its sender the new head and returns the old
head, with memory data when memory is current. The block is built in ASAP7
at 0.9 GHz as a top level, `ulysses_dir`, and four copies of one hardened
slice, `ulysses_slice`: a 4-way, 256-set sparse directory with a busy
table for evicted lines and a reservation table for LOAD_LINKED and
STORE_COND. The top steers requests to the slices, merges their responses
and holds returned DRAM lines in a 64-slot data buffer.

![The routed strip of top-eco-1: pin groups on the west and north edges, the top region with its two data-buffer banks and the bus station at the west end, then the four slices with their way SRAMs and a 9.8 um channel west of each](doc/images/ulysses_dir_strip.png)

The strip is 462.8 x 79.9 um: the top region with its two data-buffer
banks at the west end, then the four slices, each 71.8 x 79.9 um with its
four way SRAMs along the south edge.

## Targets and results

**Release 1.1 is commit `ef40853`.** It is release 1.0 with a budget ECO
on the top (`eco/`, run record `runs/top_budget_eco.rst`): 50 delay cells
between the slices' outputs and the bus station, and 11 repeaters of the
far slice's scan inputs resized in place, so that the slice's one set of
port budgets holds at all four placements (DR-28). Nothing of the released
top moved, and the slice is release 1.0's. One `make signoff
SIGNOFF_FLAGS=--release` on a clean clone of it, with the locked limits
compared, rebuilt release 1.0 byte for byte, applied the ECO and read
SIGNOFF PASS for the slice (slice-release-3) and for the ECO'd top (top-eco-release-1, with
`frozen` and `levels`), and the project's own checks passed in the same
run. The layouts are slice-final-8 and top-eco-1. The figures below come
from the runs named in the last column (records in `runs/`, table in
`runs/runs.csv`).

Release 1.0 is commit `34150ef` (slice-release-2 and top-release-3, on
slice-final-8 and top-final-5); `make top-final` still rebuilds its top
byte for byte, and `signoff/ulysses_dir.toml` signs it off.

| Target (specification) | Limit | Slice | Top | Run |
|---|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, 5% OCV, 33 ps uncertainty: setup slack | >= 0 | +46.2 ps | +12.7 ps | release runs slice-release-3 and top-eco-release-1 (`--release`, clean clone of commit `ef40853`) |
| Hold at FF, 8 ps uncertainty | >= 0 | +10.3 ps | +3.2 ps | same |
| Flat timing of both levels, extracted parasitics, both modes (project's check) | >= 0 | setup +4.5 ps (SS), +259.5 ps (FF); hold +18.3 ps (SS), +2.1 ps (FF) | | flat-eco-1, and again in the release run |
| Slice port budgets at all four placements, setup and hold, SS and FF, both modes (project's check) | >= 0 | least setup margin +12.0 ps, least hold margin +4.8 ps | | flat-eco-1, check-targets in targets-eco-1 and the release run |
| Clock alignment across the levels, mean register arrival of each slice less the bus station's (project's check) | within 30 ps | SS -9.7 to +1.0 ps, FF +10.1 to +20.4 ps | | flat-eco-1, and check-targets in the release run |
| Control clock 100 MHz asynchronous, scan shift mode 100 MHz | timed | met | met | sign-off, both modes |
| Port budgets: router 445 ps, DRAM 500 ps, control 45% | held | 70/30 split (778 ps outside) | as specified | sign-off `sdc` |
| Utilization (cells over core less macros, the plan's definition) | <= 54% | 54.0% (sign-off's `utilisation_pct` 66.0%) | top region 51.2% (sign-off's 97.8%, slices counted as macros) | check-targets on the final DEFs |
| Die area at the freeze outline (locked goal) | <= 5,740 / 36,990 um2 | 5,739.9 um2 (71.82 x 79.92 um) | 36,985 um2 (462.78 x 79.92 um) | sign-off `goals` |
| Channels between partitions | <= 10 um | | 9.83 um | check-targets |
| Layers: slice M1-M5, top M1-M7, power M8/M9 | held | M2-M5 | M2-M7, pins on M9 | sign-off `routing` |
| SLVT share | <= 28% | 0% | 0% | check-targets |
| Static IR drop, 1.5% per level, 3% in all | <= 1.5%, 3% | 0.21% | 1.07% VDD, 1.22% VSS (1.43% with the slice's) | sign-off `ir` in the release runs, check-targets |
| Requests per 1,000 cycles, two-slice A4 B4 traffic | >= 1000 | | 1000 | bench workload run |
| Lines per 1,000 cycles | >= 500 | | 500 | bench workload run |
| GONE latency, max and spread over slices | <= 11, 0 | | 8, 0 | bench latency run |
| Cells, synthesized (locked limit twice the planned estimate of 22,000 and 15,000) | <= 44,000 / 30,000 | 9,583 | 14,900 | sign-off `size` |
| Coverage of lines and branches | >= 90% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| Mutants caught (all, control) | >= 85%, 70% | 96.7%, 100% | 100%, 95% | sign-off `mutants` |

The slice's planned estimate of 22,000 cells was high: with `BUSY_DEPTH`
at 48, the top of its accepted range, synthesis gives 9,583. The top's
15,000 was close.

Power on the bench's workload: 23.4 mW per slice and 115.0 mW for the
whole block (sign-off `power` in the release runs, each SRAM at its
Liberty figure plus the specification's 3 mW or 6 mW). The SRAM abstracts have typical-only timing
views and no layout, so every figure that involves an SRAM is an estimate.

## Status

Both levels are built to GDS and hand-off views by `make views` from a clean
checkout, and they rebuild byte for byte (two clones and the working
build, `runs/top_repeatability.rst`, and both release runs' clones). The
hand-off set of release 1.1 is `build/ulysses_slice/views/` and
`build/ulysses_dir_eco/views/` (`doc/integration.rst`).

Closed:

- Release 1.1, commit `ef40853`: the budget ECO on the released top
  (top-eco-1). On top-final-5 check-targets' new budget check failed with
  four negative margins: hold on the return bus of `u_slice0` (-48.1 ps)
  and `u_slice1` (-1.9 ps) and on the request credit of `u_slice0`
  (-20.1 ps), and setup on the scan inputs of `u_slice3` in the functional
  mode (-15.7 ps), which the bus plan had not shown since it took the scan
  wires from the shift mode alone. The station registers' late clock at SS
  lies some 40 ps after the slice's mean register arrival, and the slice's
  budget promises only that mean. The ECO pads the 50 outputs under 5 ps
  of margin with HB1xp67 to HB3xp67 cells and upsizes 11 repeaters in place;
  nothing moved (sign-off `frozen`). Every margin is now 0 or more (least
  +4.8 ps hold, +12.0 ps setup), and one `make signoff
  SIGNOFF_FLAGS=--release` on a clean clone read SIGNOFF PASS for both
  levels (slice-release-3, top-eco-release-1) and passed flat timing, check-targets (17 of
  17), the scan shift through all 21 chains and the four-state check
  (`runs/top_budget_eco.rst`, `signoff/excerpts/`, picture of the ECO's
  cells in `doc/images/ulysses_dir_budget_eco.png`).
- Release 1.0, commit `34150ef`: one `make signoff SIGNOFF_FLAGS=--release`
  on a clean clone gave SIGNOFF PASS for the slice (slice-release-2) and
  for the top (top-release-3), then passed flat timing, check-targets, the
  scan shift and the four-state check (`runs/closure_signoff.rst`). The
  top's first release run (top-release-1) had failed only `record`, whose
  figures came from the previous top layout.
- Flat timing of both levels with extracted parasitics meets setup and
  hold at SS and FF in both modes (flat-eco-1). A flat ECO stage buffers
  the top's ends that the flat run finds within 2 ps of hold
  (`runs/top_flat_hold.rst`).
- Clock alignment across the levels: a balanced slice trunk, aimed with the
  routed slice's own insertion delay at both corners and again on the
  routed top's extraction (`runs/top_clock_alignment.rst`).
- Static IR drop: a denser M6 over the slices and an M8/M9 mesh of 1.5 um
  straps every 5 um (`runs/top_ir_drop.rst`).
- RTL changes from the review: DR-19 (a full reservation table that holds
  the LL's line enters nothing), DR-21 (the control bridge forwards the
  registered fields one edge after the take), and one pass-through FIFO
  module for the four copies, proved equal to the earlier RTL
  (`runs/fifo_refactor.rst`). Bench runs `llsc_nine`, `llsc_sixteen`,
  `control_reset_fields` and the protocol model's cases for node rules 4, 7
  and 8; coverage 100% at both levels.
- Protocol models: owners' stores (rule 8, DR-17), members' LOAD_LINKED
  (rule 7, DR-18) and a liveness property that a resending node breaks
  (rule 4, DR-24), each failing without its rule (`doc/models.rst`).
- DR-28: the slice port budgets hold at every placement (release 1.1,
  above). A budget inside the slice was tried first and does not fit
  (output-hold-probe-1).

Open:

- DR-25: a node that reserves a line and never sends its STORE_COND keeps
  its entry, and while the table is full no other node's LOAD_LINKED on that
  line enters. The specification states this limit; an entry that ages out
  is not built.
- DR-27: the messages model does not cover a list member's request while
  the other node's STORE_COND or member request is open, nor the
  three-node case that `doc/models.rst` describes.
- Two reset-value mutants survive (`wr_go`, `bus_req_credit`); the
  specification's main reset section shows why neither can reach a port.
- Margins are small in places: the flat run's setup at SS is +4.5 ps on
  the DRAM port's `mem_rsp_beat` input (+6.1 ps before the ECO: the flat
  run's input reference register moved, 1.7 ps later, with no change to
  the path), the least budget margins are +4.8 ps (hold) and +12.0 ps
  (setup), and the slice's utilization is at 54.0% of its 54%.
- The flat run counts the top's port budgets from the register nearest the
  mean clock arrival over both levels, which after the ECO lies inside
  `u_slice0`. Paths from that slice to the top's `scan_out` ports then get
  its common clock path back, and their hold margins read about 60 ps
  higher than against the top's own registers (84.4 against 24.3 ps at the
  least); the wires did not change (`runs/top_budget_eco.rst`).
- The SRAMs have abstract, typical-only views, so every figure that
  involves them is an estimate.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` (package, SRAM, clock-gate and synchronizer wrappers), `slice/`, `top/` |
| `sim/` | own simulation models of the two SRAM macros |
| `tb/`, `tests/cases/` | reference model, self-checking bench, scan shift and four-state checks, their bad inputs, the protocol models' counterexamples |
| `model/` | Murphi models of the messages and of the slice pipeline |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | layout flow: a small Tcl library, stage scripts, per-block setup, floorplan, clock and ECO files, pin-order files |
| `eco/` | the budget ECO on the released top (release 1.1): its stages, margin procedures and make rules |
| `scripts/` | the project's own checks: floorplan and scan targets, flat timing, targets that sign-off does not measure |
| `signoff/` | sign-off configuration per level, the specification's locked limits, pending items, report excerpts |
| `doc/` | specification (`plan.rst`), interface, design review, protocol models, bus plan, integration notes, pictures |
| `runs/` | table of layout and sign-off runs, and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The test command of every landing is `make ci`, which `.ci/run` calls. It
runs the sign-off command's lock, design, bench and mutant checks at both
levels, the slice through global placement with its equivalence proof, the
floorplan and scan checks, the scan shift and four-state reset
simulations, the top through placement on abstracts of the placed slice
(`SLICE_VIEW_KIND=placed`), and the sign-off command's early run on both
placed levels. It took 22 minutes here on a clean clone with other runs
beside it.

`make` (or `make views`) builds both levels to GDS and their hand-off views
under `build/*/views/` (GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF,
SDC of both modes); a top stage builds the slice's final views first.
`make` also builds the budget ECO on the released top and its views under
`build/ulysses_dir_eco/views/`. `make signoff` does all that and then runs
the sign-off command on the slice and on the ECO'd top
(`signoff/ulysses_dir_eco.toml`), followed by the project's own checks on
the same layouts: flat timing of both levels, the targets that sign-off
does not measure (slice port budgets included), the scan shift through
every chain and the four-state check. `SIGNOFF_FLAGS=--record` writes the
figures to `runs/signoff.csv` after a change that moves them, and
`SIGNOFF_FLAGS=--release` applies the release bars. The two sign-off runs
take about 12 and 52 minutes; the whole `make -j 3 signoff` took 53
minutes on a clean clone (release run of `ef40853`). The release 1.0 top
is signed off by `signoff run signoff/ulysses_dir.toml`.

Other targets: `make bench` (every bench run in the simulator),
`make bench-verilator`, `make model` (protocol models, outside CI, about
15 minutes), `make flat-timing`, `make check-targets`, `make bus-plan`,
`make scan-check-final`, `make output-hold-probe`, `make top-region-picture`,
`make clock-trunk-picture`, `make eco-picture`, and the stage targets
`slice-synth` to `slice-final`, `top-synth` to `top-final`, and
`eco-budget` and `eco-final`. `FLAT_INPUTS=final` points flat timing,
check-targets and the bus plan at the release 1.0 top instead of the ECO'd
one.

The project needs these tools: the sign-off command `signoff` (the
project's sign-off; only SIGNOFF PASS is signed off), the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD for pictures and the project's checks, Verilator, and rumur for
the protocol models (installed by `make model` from Debian's packages).
The ASAP7 platform of the installed OpenROAD flow scripts provides the
cells and the SRAM abstracts.
