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
specification's 0.9 GHz, and releases 1.3 to 1.5 at 1.1 GHz on the same
pins and outlines. Release 1.5 is the first fix made with the spare cells
of release 1.4: one more bit of the slice's reservation age counter, made
in metal and vias alone.

![The routed strip of top-eco-1 (releases 1.1 and 1.2): pin groups, the top region with its data-buffer banks and bus station, and the four slices with a 9.8 um channel west of each](doc/images/ulysses_dir_strip.png)

## Targets and results

The current release, 1.5, stands beside release 1.2, the last at 0.9 GHz.
Targets of the 1.1 GHz grade that differ (specification, "Speed grade
1.1 GHz") are in brackets. In the run columns, *sign-off* is the
release run's sign-off of both levels: slice-r15-release-1 and
top-r15-release-1 for release 1.5, slice-eco-release-1 and
top-r12-release-1 for release 1.2. The runs are listed in `runs/runs.csv`.

| Target | Specification | Release 1.5 (current), 1.1 GHz | Run (1.5) | Release 1.2, 0.9 GHz | Run (1.2) |
|---|---|---|---|---|---|
| Slack, setup at SS with 5% OCV / hold at FF: slice; top | >= 0 at 1,111 ps (909 ps) | +4.9 / +9.9; +19.6 / +3.2 ps | sign-off | +33.2 / +7.1; +12.7 / +3.2 ps | sign-off |
| Flat timing of both levels, both modes, setup SS / hold FF | >= 0 | +13.9 / +4.2 ps | targets-r15-2 | +2.4 / +5.0 ps | flat-ageing-2 |
| Slice port budgets at four placements, least setup / hold margin | >= 0 | 12.6 / 4.9 ps | targets-r15-2 | 10.7 / 5.5 ps | targets-ageing-1 |
| Clock alignment of slices to bus station, SS; FF (project's check) | within 30 ps | -20.5..-6.5; +13.2..+17.9 ps | targets-r15-2 | -9.0..+1.7; +10.4..+20.7 ps | flat-ageing-2 |
| Control clock 100 MHz asynchronous, scan shift 100 MHz | timed | met | sign-off | met | sign-off |
| Port delays: router 445 ps, DRAM 500 ps, control 45% (364, 409 ps, 45%) | held | as specified | sign-off | as specified | sign-off |
| Utilization, slice / top region | <= 54% | 54.000% / 53.1% | targets-r15-2 | 53.990% / 51.2% | flat-ageing-2 |
| Channels between partitions | <= 10 um | met | targets-r15-2 | 9.83 um | flat-ageing-2 |
| Layers: slice to M5, top to M7, M8 and M9 for power | held | met | sign-off | slice M2-M5, top M2-M7 | sign-off |
| SLVT share of cells | <= 28% | 0.6% (slice 0.2%, top 1.2%) | targets-r15-2 | 0% | flat-ageing-2 |
| Static IR drop, slice / top (sum) | 1.5% / 1.5% (1.0% / 2.0%), 3% in all | 0.26% / 1.50% (1.76%) | sign-off | 0.21% / 1.22% (1.43%) | sign-off |
| Requests, lines per 1,000 cycles; GONE latency, spread | >= 1000, 500; <= 11, 0 | 1000, 500; 8, 0 | sign-off | 1000, 500; 8, 0 | sign-off |
| Die area, slice / top (locked) | <= 5,740 / 36,990 um2 | 5,739.9 / 36,985 um2 | sign-off | 5,739.9 / 36,985 um2 | sign-off |
| Cells after synthesis, slice / top (locked) | <= 44,000 / 30,000 | 9,685 / 14,865 | slice-r15-record-1, top-r15-record-1 | 9,627 / 14,900 | sign-off |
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
| 1.5 | `7774e6d` | release 1.4 with a metal-only ECO of the slice: a 12-bit age counter from spare cells (DR-43) | release15-1 | `make signoff` |
| 1.4 | `9511966` | release 1.3 with spare cells at both levels | release14-1 | `make signoff-1.4` |
| 1.3 | `53b6050` | release 1.2 at 1.1 GHz, with new layouts | release13-1 | `make signoff-1.3` |
| 1.2 | `3498f78` | reservation ageing (DR-25), an ECO on the slice | slice-eco-release-1, top-r12-release-1 | `make signoff-1.2` |
| 1.1 | `ef40853` | port budget ECO on the top (DR-28) | slice-release-3, top-eco-release-1 | `make signoff-1.1` |
| 1.0 | `34150ef` | first release, 0.9 GHz | slice-release-2, top-release-3 | `make signoff-1.0` |

## Status

Closed: all six releases are signed off (above), and every release
rebuilds byte for byte (`runs/top_repeatability.rst`). DR-43 is fixed in
release 1.5, whose least ageing window at the ports is 3,727.8 ns against
release 1.2's 2,275 ns, made in M1 to M3 with M4, M5 and their vias held
shape for shape (run record `runs/slice_window_eco.rst`). The hand-off set
of release 1.5 is `build/grade_1100/ulysses_slice_r15/views/` and
`build/grade_1100/ulysses_dir_r15/views/` (integration notes, "Metal-only
ECO (release 1.5)").

Open:

- Release 1.5 keeps release 1.4's thin margins (release15-1): slice setup
  +4.9 ps, top hold +3.2 ps, flat hold +4.2 ps, budget hold margin 4.9 ps,
  slice utilization 54.000%. The ECO moved none of them.
- The top's sign-off `frozen` check starts from release 1.4's final
  netlist, not its DEF: sign-off refuses a start equal to the final layout,
  and the top's DEF is release 1.4's byte for byte, which the project's
  `make r15-top-same` compares in its place.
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
| `constraints/`, `flow/`, `eco/` | SDC, layout flow, ECO stages of releases 1.1 to 1.5 |
| `scripts/`, `signoff/` | the project's own checks, sign-off configurations and limits |
| `doc/`, `runs/` | specification (`plan.rst`) and other documents, run table and records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The test command of every landing is `make ci`, which `.ci/run` calls. It
runs the sign-off command's lock, design, bench and mutant checks, both
levels through placement with their own checks, the 1.1 GHz grade through
placement, release 1.4's spare stages, and release 1.5's ECO with its
equivalence proof, the age counter's netlist check and the floorplan check.
It took 15 minutes on a clean clone of 1a5e2e6 with an empty HOME
(ci-r15-3, 29 of 29 steps); the commits after it change only documents.

`make` (or `make views`) builds every release and its hand-off views (GDS,
LEF, Liberty, netlist, SPEF, SDC), in 7 minutes from an empty folder
(release15-1). The command of a release (above) builds everything, then
runs the sign-off command on both levels with the release's configurations
in `signoff/`, and the project's own checks on the same layouts.
`SIGNOFF_FLAGS=--release` applies the release bars, and `--record` writes
the figures to `runs/signoff.csv`. The release run of release 1.5 took 43
minutes (the slice's sign-off 6, the top's 30). `make model` runs the
protocol models (outside CI, about 15 minutes), and `tools/README.rst`
lists the stage targets.

The project needs these tools: the sign-off command `signoff` (the
project's sign-off; only SIGNOFF PASS is signed off), the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD for pictures and the project's checks, Verilator, and rumur for
the protocol models (installed by `make model` from Debian's packages).
The ASAP7 platform of the installed OpenROAD flow scripts provides the
cells and the SRAM abstracts.
