# Ulysses-DIR

Ulysses-DIR is the sharing-list head directory of one memory channel of a
NUMA memory node chip. For every cached line of its channel it keeps the
line's state (HOME, FRESH or GONE) and the node at the head of the line's
sharing list. A request makes its sender the new head and returns the old
head, with memory data when memory is current. It is built in ASAP7 as a
top level, `ulysses_dir`, and four copies of one hardened slice,
`ulysses_slice`: a 4-way, 256-set sparse directory with a busy table for
evicted lines and a reservation table for LOAD_LINKED and STORE_COND. The
top steers requests to the slices, merges their responses and holds
returned DRAM lines in a 64-slot data buffer.

The strip is 462.8 x 79.9 um: the top region with its two data-buffer
banks at the west end, then the four slices, each 71.8 x 79.9 um with its
four way SRAMs along the south edge. Releases 1.0 to 1.2 run at the
specification's 0.9 GHz, and releases 1.3 to 1.6.1 at 1.1 GHz on the same
pins and outlines. Release 1.5 is the first fix made with the spare cells
of release 1.4, release 1.6 puts a clock gate in front of each way SRAM,
which brings the 1.1 GHz block back under release 1.2's power, and release
1.6.1 repairs the top level's data-buffer drain and control bridge on a new
top layout with release 1.6's slice.

![The routed strip of release 1.6.1 (release161-1, top DEF 9e515408): pin groups, the top region with its data-buffer banks and bus station, and the four release 1.6 slices with their way SRAMs and a 6.8 um channel west of each](doc/images/ulysses_dir_r161_strip.png)

## Targets and results

The current release, 1.6.1, stands beside release 1.2, the last at
0.9 GHz. Targets of the 1.1 GHz grade that differ (specification, "Speed
grade 1.1 GHz") are in brackets, and the power row is release 1.6's own
target (specification, "Power recovery (release 1.6)"), which release 1.6.1
keeps. In the run columns, *sign-off* is the release run's sign-off of
both levels: slice-r161-release-1 and top-r161-release-1 for release 1.6.1
(release161-1, on commit `5063c34`), slice-eco-release-1 and
top-r12-release-1 for release 1.2. The project's checks of release 1.6.1
ran in the same release run (checks-r161-2, with the figures of
checks-r161-1 in the working build). The runs are listed in
`runs/runs.csv`.

| Target | Specification | Release 1.6.1 (current), 1.1 GHz | Run (1.6.1) | Release 1.2, 0.9 GHz | Run (1.2) |
|---|---|---|---|---|---|
| Power at the workload, block; slice | <= 115.16 mW; 23.46 mW (release 1.2's) | 113.13 mW; 21.68 mW (release 1.6: 113.05; 21.68) | sign-off | 115.2 mW; 23.46 mW | sign-off |
| Slack, setup at SS with 5% OCV / hold at FF: slice; top | >= 0 at 1,111 ps (909 ps) | +4.3 / +6.9; +21.7 / +3.9 ps | sign-off | +33.2 / +7.1; +12.7 / +3.2 ps | sign-off |
| Flat timing of both levels, both modes, setup SS / hold FF | >= 0 | +16.4 / +4.9 ps | checks-r161-1 | +2.4 / +5.0 ps | flat-ageing-2 |
| Slice port budgets at four placements, least setup / hold margin | >= 0 | 9.1 / 4.9 ps | checks-r161-1 | 10.7 / 5.5 ps | targets-ageing-1 |
| Clock alignment of slices to bus station, SS; FF (project's check) | within 30 ps | -6.7..+6.7; +13.4..+16.9 ps | checks-r161-1 | -9.0..+1.7; +10.4..+20.7 ps | flat-ageing-2 |
| Control clock 100 MHz asynchronous, scan shift 100 MHz | timed | met | sign-off | met | sign-off |
| Port delays: router 445 ps, DRAM 500 ps, control 45% (364, 409 ps, 45%) | held | as specified | sign-off | as specified | sign-off |
| Utilization, slice / top region | <= 54% | 54.0% / 52.9% | checks-r161-1 | 53.990% / 51.2% | flat-ageing-2 |
| Channels between partitions | <= 10 um | 6.804 um | checks-r161-1 | 9.83 um | flat-ageing-2 |
| Layers: slice to M5, top to M7, M8 and M9 for power | held | met | sign-off | slice M2-M5, top M2-M7 | sign-off |
| SLVT share of cells | <= 28% | 0.3% (slice 0.3%, top 0.3%) | checks-r161-1 | 0% | flat-ageing-2 |
| Static IR drop, slice / top (sum) | 1.5% / 1.5% (1.0% / 2.0%), 3% in all | 0.21% / 1.13% (1.34%) | sign-off | 0.21% / 1.22% (1.43%) | sign-off |
| Requests, lines per 1,000 cycles; GONE latency, spread | >= 1000, 500; <= 11, 0 | 1000, 500; 8, 0 | sign-off | 1000, 500; 8, 0 | sign-off |
| Lines per 1,000 cycles with `rsp_ready` and `mem_req_ready` high and every response carrying data, while the two beats of each DRAM read arrive in consecutive cycles, either first, up to a latency of about 120 cycles | >= 500 (interface, "DRAM port") | 500.00 in the five drain runs whose beats arrive so (release 1.6: 400.50 to 500.00 in its four such runs); other return patterns: the interface's table in "DRAM port" and the run record "Top-level repairs (release 1.6.1)" | sign-off; bench-old-r161-1 for release 1.6 | not measured | |
| Die area, slice / top (locked) | <= 5,740 / 36,990 um2 | 5,739.9 / 36,985 um2 | sign-off | 5,739.9 / 36,985 um2 | sign-off |
| Cells after synthesis, slice / top (locked) | <= 44,000 / 30,000 | 9,690 / 16,283 | sign-off | 9,627 / 14,900 | sign-off |
| Coverage of lines, branches | >= 90% | passed | sign-off | 100%, 100% | sign-off |
| Mutants caught, all and control: slice; top | >= 85%, 70% | passed | sign-off | 96.7%, 100%; 100%, 95% | sign-off |
| Reservation ageing window, least at the ports (DR-43) | >= 2,275 ns, release 1.2's | 4,101 cycles, 3,727.8 ns (3,726.9 ns over all runs) | sign-off | 2,049 cycles, 2,276 ns | specification |

The SRAMs have typical-only timing views and no layout, so every figure
that involves an SRAM is an estimate. The figures of each release are in
"Ulysses-DIR releases" ([doc/releases.rst](doc/releases.rst)).

## Releases

Each release was signed off by one `make signoff SIGNOFF_FLAGS=--release`
on a clean clone of its commit. It rebuilt the earlier releases byte for
byte, read SIGNOFF PASS for both levels, and passed flat timing,
check-targets, the scan shift and the four-state check.

| Release | Commit | Content | Signed off by | Command |
|---|---|---|---|---|
| 1.6.1 | `5063c34` | release 1.6 with the top's drain and control bridge repaired, a new top layout on release 1.6's slice | release161-1 | `make signoff` |
| 1.6 | `1065bfa` | release 1.5 with a clock gate in front of each way SRAM, an ECO on the slice: the block back under release 1.2's power | release16-1 | `make signoff-1.6` |
| 1.5 | `7774e6d` | release 1.4 with a metal-only ECO of the slice: a 12-bit age counter from spare cells (DR-43) | release15-1 | `make signoff-1.5` |
| 1.4 | `9511966` | release 1.3 with spare cells at both levels | release14-1 | `make signoff-1.4` |
| 1.3 | `53b6050` | release 1.2 at 1.1 GHz, with new layouts | release13-1 | `make signoff-1.3` |
| 1.2 | `3498f78` | reservation ageing (DR-25), an ECO on the slice | slice-eco-release-1, top-r12-release-1 | `make signoff-1.2` |
| 1.1 | `ef40853` | port budget ECO on the top (DR-28) | slice-release-3, top-eco-release-1 | `make signoff-1.1` |
| 1.0 | `34150ef` | first release, 0.9 GHz | slice-release-2, top-release-3 | `make signoff-1.0` |

## Status

Closed: all eight releases are signed off by their release runs (above),
and every release rebuilds byte for byte (`runs/top_repeatability.rst`).
Release 1.6.1 repairs the top level's data-buffer drain (lines leave at
one per two cycles up to a DRAM latency of about 120 cycles while the two
beats of each read arrive in consecutive cycles, in either order, as the
interface's "DRAM port" section states; release 1.6 gave 400.50 to 500.00
lines per 1,000 cycles in that pattern) and two faults of the
control bridge (a request dropped between its crossing and `cfg_ack` left
the bridge stuck, and a main reset made an acknowledged access again). Its slice is release 1.6's, byte for byte, and
its top is a new layout on release 1.6's pins and outline. Its release run
(release161-1, a clean clone of `5063c34` with an empty HOME, 49 minutes)
rebuilt releases 1.0 to 1.6 byte for byte, read SIGNOFF PASS at both levels
(slice-r161-release-1, top-r161-release-1) and passed the project's checks
on the same layouts (checks-r161-2: flat timing, check-targets 17 of 17,
scan shift, four-state run, floorplan check, the bench runs that fail on
release 1.6, the slice netlist's way clock and age counter checks). Run record:
`runs/top_repair.rst`. The bus plan (`doc/bus_plan.rst`) has a section
generated from release 1.6.1's layouts (busplan-r161-2). The hand-off set
of release 1.6.1 is `build/grade_1100/ulysses_slice_r16/views/` and
`build/grade_1100/ulysses_dir_r161/views/` (integration notes, "Top-level
repairs (release 1.6.1)").

Open:

- Thin margins in release 1.6.1: slice setup +4.3 ps and hold +6.9 ps (into
  way 3's write data, DR-60), top hold +3.9 ps at sign-off, and +0.8 ps by
  the flow's own final report on `mem_rsp_data` into bank 0's write data,
  flat hold +4.9 ps, budget margins 9.1 ps (setup) and 4.9 ps (hold),
  slice utilization 53.999% of 54%.
- The line rate of one per two cycles holds only while the two beats of
  each DRAM read arrive back to back. The protocol lets beats of different
  reads interleave, and then the rate falls as runs of beats to one bank
  grow: 497.00 to 500.00 lines per 1,000 cycles with each beat drawn on
  its own 40 to 44 cycles after its read and the port full, 297.00 with the
  beats 0 of a 64-cycle window's reads ahead of their beats 1
  (probe-r161-1, interface, "DRAM port"). No read-ahead of a fixed size
  holds the rate for every interleaving while the port is full.
- The spare stage's settings name the beat registers by `u_buffer.beat*`,
  which their generated names (`u_buffer.g_pair[p].beat0_q`) do not match,
  so the data buffer's spare group is placed by the centre of 1,806
  registers, the beat registers among them, and not of the buffer's control
  alone. Its two groups stand within 30.7 um of every register of the unit
  (`1_spare.reach.txt`).
- The power bounds are met with 2.1 mW left on the block, on the SRAMs'
  typical-only views and the fixed parts of the limits. The data-buffer
  banks are not gated: their enable comes from the DRAM port with 35.7 ps
  of setup at the banks and an early-aimed clock (specification, "Power
  recovery (release 1.6)").
- The way clock check runs beside sign-off's bench, on the RTL and the
  routed netlists (`make power-gate-check`, `power-gate-netlist-check`),
  because sign-off bars a bench that reaches inside the design, so
  sign-off's mutants of the gate wrapper are judged without it. An edge
  while a way's enable is still unknown after power-up is not judged.
- The release 1.6.1 top takes 4.5 ps as the hold floor of the leaves that
  its spare flops join (6 ps at release 1.4), and a reach of 30 um (12 um):
  one grid group found no nearer leaf, since the beat registers' leaves
  keep 4.8 to 5.6 ps.
- The top's sign-off `frozen` check of releases 1.5 and 1.6 starts from
  the previous release's final netlist, not its DEF: sign-off refuses a
  start equal to the final layout, and the top's DEF is unchanged byte for
  byte, which `make r15-top-same` and `make r16-top-same` compare in its
  place.
- Antenna rules on the new wires are not checked: the kit has none (not
  in its LEFs, nor in its design rule manual), so neither the router nor
  sign-off judges them, and no own check has a limit to hold them to.
- The bench's four-state run is on the patched RTL. On the ECO'd netlist
  only the age counter runs in four states (`make window-reset-check`,
  window-reset-1); sign-off's gate simulations of the whole slice start
  from random and all-ones states.
- The spares' wire costs are estimates but for this one fix: the new tick
  cost 67.5 ps at SS, about the estimate for a gate pair with 17.5 um of
  wire, where the first estimate for a pair beside its group was 40 ps.
  A fix in front of a register with less than about 80 ps of setup slack
  cannot be made in metal at 909 ps. The spare stage lists 34 such
  registers in the slice's focus units and 144 in the top's data-buffer
  control (`1_spare.tight.txt`). 21 of the slice's 96 spare cells, most of
  its flops among them, hang on their tie by M4, so using one changes M4.
- Spare flops sit behind gated leaves: `spare_spread1` behind one table
  entry's gate in the slice, `spare_spread2` behind a merge FIFO entry's in
  release 1.6's top, and in release 1.6.1's top one grid group's flop
  behind a beat register's gate, so using them under another enable
  changes a clock wire.
- DR-27: the messages model leaves out a member's request while the other
  node's STORE_COND or member request is open, and the three-node case of
  "Protocol models".
- Two reset-value mutants survive (`wr_go`, `bus_req_credit`), and the
  specification's main reset section shows why neither can reach a port.
  The ageing logic's reset of the age bits cannot be seen at the ports
  either, since every insert clears them.
- Release 1.2's margins are small in places: flat setup at SS +2.4 ps on
  `mem_rsp_beat`, least budget margins 10.7 ps (setup) and 5.5 ps (hold),
  slice hold +7.1 ps, slice utilization 53.990%.
- After an aged entry is taken the replacement pointer has not moved, so
  a later replacement can fall on another entry than in release 1.1
  (DR-34). The specification states it.
- The SRAMs have abstract, typical-only views (above).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/`, `sim/` | SystemVerilog RTL (`common/`, `slice/`, `top/`), SRAM models |
| `tb/`, `tests/cases/`, `model/` | reference model, bench, scan and four-state checks, Murphi models |
| `constraints/`, `flow/`, `eco/` | SDC, layout flow, ECO stages of releases 1.1 to 1.6 |
| `scripts/`, `signoff/` | the project's own checks, sign-off configurations and limits |
| `doc/`, `runs/` | specification (`plan.rst`) and other documents, run table and records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The test command of every landing is `make ci`, which `.ci/run` calls. It
runs the sign-off command's lock, design, bench and mutant checks, both
levels through placement with their own checks, the 1.1 GHz grade through
placement, release 1.4's spare stages, release 1.5's ECO with its
equivalence proof, the age counter's netlist check and the floorplan check,
release 1.6's way clock check, ECO, proof and netlist checks, and release
1.6.1's sources, the bench runs that must fail on release 1.6, lock,
design and bench of both levels with the top's mutants, the new top
through placement with its floorplan check and early constraints, and the
proof of its placed netlist against the repaired RTL. Its time on a clean
clone of release 1.6.1 is in `runs/runs.csv` (ci-r161-1).

`make` (or `make views`) builds every release and its hand-off views (GDS,
LEF, Liberty, netlist, SPEF, SDC), in about 7 minutes from an empty folder
(release15-1). The command of a release (above) builds everything, then
runs the sign-off command on both levels with the release's configurations
in `signoff/`, and the project's own checks on the same layouts.
`SIGNOFF_FLAGS=--release` applies the release bars, and `--record` writes
the figures to `runs/signoff.csv`. The release run of release 1.6.1 took 49
minutes, beside a CI run (release161-1). `make model` runs the
protocol models (outside CI, about 15 minutes), and `tools/README.rst`
lists the stage targets.

The project needs these tools: the sign-off command `signoff` (the
project's sign-off; only SIGNOFF PASS is signed off), the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD for pictures and the project's checks, Verilator, and rumur for
the protocol models (installed by `make model` from Debian's packages).
The ASAP7 platform of the installed OpenROAD flow scripts provides the
cells and the SRAM abstracts.
