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
specification's 0.9 GHz, and releases 1.3 and 1.4 at 1.1 GHz on the same
pins and outlines.

![The routed strip of top-eco-1 (releases 1.1 and 1.2): pin groups, the top region with its data-buffer banks and bus station, and the four slices with a 9.8 um channel west of each](doc/images/ulysses_dir_strip.png)

## Targets and results

The current release, 1.4, stands beside release 1.2, the last at 0.9 GHz.
Targets of the 1.1 GHz grade that differ (specification, "Speed grade
1.1 GHz") are in brackets. In the run columns, *sign-off* is the
release run's sign-off of both levels: slice-r14-release-1 and
top-r14-release-1 for release 1.4, slice-eco-release-1 and
top-r12-release-1 for release 1.2. The runs are listed in `runs/runs.csv`.

| Target | Specification | Release 1.4 (current), 1.1 GHz | Run (1.4) | Release 1.2, 0.9 GHz | Run (1.2) |
|---|---|---|---|---|---|
| Slack, setup at SS with 5% OCV / hold at FF: slice; top | >= 0 at 1,111 ps (909 ps) | +4.9 / +9.9; +19.6 / +3.2 ps | sign-off | +33.2 / +7.1; +12.7 / +3.2 ps | sign-off |
| Flat timing of both levels, both modes, setup SS / hold FF | >= 0 | +13.9 / +4.2 ps | targets-r14-3 | +2.4 / +5.0 ps | flat-ageing-2 |
| Slice port budgets at four placements, least setup / hold margin | >= 0 | 12.6 / 4.9 ps | targets-r14-3 | 10.7 / 5.5 ps | targets-ageing-1 |
| Clock alignment of slices to bus station, SS; FF (project's check) | within 30 ps | -20.5..-6.5; +13.2..+17.9 ps | targets-r14-3 | -9.0..+1.7; +10.4..+20.7 ps | flat-ageing-2 |
| Control clock 100 MHz asynchronous, scan shift 100 MHz | timed | met | sign-off | met | sign-off |
| Port delays: router 445 ps, DRAM 500 ps, control 45% (364, 409 ps, 45%) | held | as specified | sign-off | as specified | sign-off |
| Utilization, slice / top region | <= 54% | 54.000% / 53.1% | targets-r14-3 | 53.990% / 51.2% | flat-ageing-2 |
| Channels between partitions | <= 10 um | met | targets-r14-3 | 9.83 um | flat-ageing-2 |
| Layers: slice to M5, top to M7, M8 and M9 for power | held | met | sign-off | slice M2-M5, top M2-M7 | sign-off |
| SLVT share of cells | <= 28% | 0.5% (slice 0.2%, top 1.2%) | targets-r14-3 | 0% | flat-ageing-2 |
| Static IR drop, slice / top (sum) | 1.5% / 1.5% (1.0% / 2.0%), 3% in all | 0.26% / 1.50% (1.76%) | sign-off | 0.21% / 1.22% (1.43%) | sign-off |
| Requests, lines per 1,000 cycles; GONE latency, spread | >= 1000, 500; <= 11, 0 | 1000, 500; 8, 0 | sign-off | 1000, 500; 8, 0 | sign-off |
| Die area, slice / top (locked) | <= 5,740 / 36,990 um2 | 5,739.9 / 36,985 um2 | sign-off | 5,739.9 / 36,985 um2 | sign-off |
| Cells after synthesis, slice / top (locked) | <= 44,000 / 30,000 | 9,631 / 14,865 | slice-r14-record-2, top-r14-record-2 | 9,627 / 14,900 | sign-off |
| Coverage of lines, branches | >= 90% | passed | sign-off | 100%, 100% | sign-off |
| Mutants caught, all and control: slice; top | >= 85%, 70% | passed | sign-off | 96.7%, 100%; 100%, 95% | sign-off |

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
| 1.4 | `9511966` | release 1.3 with spare cells at both levels | release14-1 | `make signoff` |
| 1.3 | `53b6050` | release 1.2 at 1.1 GHz, with new layouts | release13-1 | `make signoff-1.3` |
| 1.2 | `3498f78` | reservation ageing (DR-25), an ECO on the slice | slice-eco-release-1, top-r12-release-1 | `make signoff-1.2` |
| 1.1 | `ef40853` | port budget ECO on the top (DR-28) | slice-release-3, top-eco-release-1 | `make signoff-1.1` |
| 1.0 | `34150ef` | first release, 0.9 GHz | slice-release-2, top-release-3 | `make signoff-1.0` |

## Status

Closed: all five releases are signed off (above), and every release
rebuilds byte for byte (`runs/top_repeatability.rst`). The hand-off set of
release 1.4 is `build/grade_1100/ulysses_slice_r14/views/` and
`build/grade_1100/ulysses_dir_r14/views/` (integration notes, "Spare cells
(release 1.4)").

Open:

- Release 1.4's margins are thin (release14-1): slice setup +4.9 ps, top
  hold +3.2 ps, flat hold +4.2 ps, budget hold margin 4.9 ps, slice
  utilization 54.000%. The top's setup fell from +21.6 to +19.6 ps because
  sign-off's reference register for input delays moved with the spare
  flops on the tree.
- The spares have never been used, so their reach and wire costs in the
  specification are estimates. A fix in front of a register with less than
  about 80 ps of setup slack cannot be made in metal at 909 ps. The spare
  stage lists 34 such registers in the slice's focus units and 144 in the
  top's data-buffer control (`1_spare.tight.txt`).
- Two spare flops sit behind one table entry's clock gate (`spare_spread1`
  in the slice, `spare_spread2` at the top), so using them under another
  enable changes a clock wire.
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
| `constraints/`, `flow/`, `eco/` | SDC, layout flow, ECO stages of releases 1.1 to 1.4 |
| `scripts/`, `signoff/` | the project's own checks, sign-off configurations and limits |
| `doc/`, `runs/` | specification (`plan.rst`) and other documents, run table and records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The test command of every landing is `make ci`, which `.ci/run` calls. It
runs the sign-off command's lock, design, bench and mutant checks, both
levels through placement with their own checks, the 1.1 GHz grade through
placement and release 1.4's spare stages. It took 14 minutes on a clean
clone with an empty HOME (ci-r14-3, 21 of 21 steps).

`make` (or `make views`) builds every release and its hand-off views (GDS,
LEF, Liberty, netlist, SPEF, SDC), in 5 minutes from an empty folder
(release14-1). The command of a release (above) builds everything, then
runs the sign-off command on both levels with the release's configurations
in `signoff/`, and the project's own checks on the same layouts.
`SIGNOFF_FLAGS=--release` applies the release bars, and `--record` writes
the figures to `runs/signoff.csv`. The release run of release 1.4 took 39
minutes (the slice's sign-off 6, the top's 28). `make model` runs the
protocol models (outside CI, about 15 minutes), and `tools/README.rst`
lists the stage targets.

The project needs these tools: the sign-off command `signoff` (the
project's sign-off; only SIGNOFF PASS is signed off), the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD for pictures and the project's checks, Verilator, and rumur for
the protocol models (installed by `make model` from Debian's packages).
The ASAP7 platform of the installed OpenROAD flow scripts provides the
cells and the SRAM abstracts.
