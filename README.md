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

![The routed strip: top region with its two data-buffer banks at the west end, four slices to the east](doc/images/ulysses_dir_routed.png)

The strip is 462.8 x 79.9 um: the top region with its two data-buffer
banks at the west end, then the four slices, each 71.8 x 79.9 um with its
four way SRAMs along the south edge.

## Targets and results

The figures come from the runs named in the last column (records in
`runs/`), made on the RTL frozen at commit `7dc3de8` and the layout flow
of commit `49e5cfb`. The top's layout (top-final-2) was built just before
that commit, from scripts that differ from it only in comments and one
unused branch of the clock script. The slice is signed off. The top is
not: its last whole sign-off run leaves static IR drop open, and the
project's flat timing check of both levels misses hold by 1.9 ps (see
Status).

| Target (specification) | Limit | Slice | Top | Run |
|---|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, 5% OCV, 33 ps uncertainty: setup slack | >= 0 | +48.1 ps | +20.1 ps | sign-off (slice slice-signoff-5, top top-signoff-3) |
| Hold at FF, 8 ps uncertainty | >= 0 | +10.9 ps | +1.2 ps | same |
| Flat timing of both levels, extracted parasitics (project's check) | >= 0 | setup +28.9 ps (SS), +278.7 ps (FF); hold -0.3 ps (SS), -1.9 ps (FF) | | flat-final-1 |
| Control clock 100 MHz asynchronous, scan shift mode 100 MHz | timed | met | met | sign-off, both modes |
| Port budgets: router 445 ps, DRAM 500 ps, control 45% | held | 70/30 split (778 ps outside) | as specified | sign-off `sdc` |
| Utilization (cells over core less macros, the plan's definition) | <= 54% | 53.8% (sign-off's `utilisation_pct` 65.8%) | top region 53.2% (sign-off's 98.4%, which counts the slices as macros) | check-targets on the final DEFs |
| Channels between partitions | <= 10 um | | 9.83 um | check-targets |
| Layers: slice M1-M5, top M1-M7, power M8/M9 | held | M2-M5 | M2-M7, pins on M9 | sign-off `routing` |
| SLVT share | <= 28% | 0% | 0% | check-targets |
| Static IR drop, 1.5% per level | <= 1.5% | 0.21% | 1.65% VDD, 1.82% VSS | sign-off `ir` |
| Requests per 1,000 cycles, two-slice A4 B4 traffic | >= 1000 | | 1000 | bench workload run |
| Lines per 1,000 cycles | >= 500 | | 500 | bench workload run |
| GONE latency, max and spread over slices | <= 11, 0 | | 8, 0 | bench latency run |
| Cells (synthesized, locked limit 1.5 x planned) | <= 66,000 / 45,000 | 9,492 | 14,840 | sign-off `size` |
| Coverage of lines and branches | >= 90% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| Mutants caught (all, control) | >= 85%, 70% | 96.7%, 100% | 100%, 95% | sign-off `mutants` |

Power on the bench's workload: 23.4 mW per slice and 115.1 mW for the
whole block (sign-off `power`, with each SRAM taken at the specification's
3 mW or 6 mW on top of its Liberty figure). The SRAM abstracts have
typical-only timing views and no layout, so every figure that involves an
SRAM is an estimate.

## Status

Closed:

- Specification (`doc/plan.rst`), interface, design review table (the ten
  review findings, the six cases of the second review and eight findings
  on the later architecture changes), protocol models (both pass;
  `make model`), integration notes and bus plan.
- RTL of both levels, reference model and self-checking bench: all twelve
  runs pass; coverage 100%; mutant bars met.
- RTL freeze at commit `7dc3de8`. From there an RTL change needs a reason
  from a report, a review or a failing test, written in its commit message.
- Slice: GDS, hand-off views and **SIGNOFF PASS** (whole run on the frozen
  RTL, `signoff/excerpts/ulysses_slice.txt`).
- Top: routed to GDS with hand-off views; timing, DRC, LVS, routing,
  crossings, gatesim, equivalence and the other checks pass at sign-off.
- Scan shift through all 21 chains of the routed netlists, and the
  four-state reset check, pass.

Open (each stands in `signoff/pending` with its figure):

- Top static IR drop of 1.65% (VDD) and 1.82% (VSS) against 1.5%, peaking
  at the centre of `u_slice3`; the sum over both levels is 2.03% against
  3%. Two grids were tried (3.8% and 1.65% on VDD). The top's last whole
  run (top-signoff-3) reads SIGNOFF OPEN with this item alone.
- Flat timing of both levels misses hold by 1.9 ps at FF at two top
  endpoints that the top's own sign-off reads met; two ECO trials did not
  move them (`runs/top_flat_hold.rst`).
- Clock alignment across the levels at SS: the slices' registers arrive 16
  to 71 ps before the bus station's (project's target check, 30 ps); timing
  still meets at sign-off and in the flat run's setup.
- The clock tree builder and the repairs are not repeatable from run to run
  at the top, so a rebuild from a clean checkout gives a different top
  layout from the one signed off here.
- Known mutant survivors: two reset-value mutants that change nothing at the
  ports (`u_slice*.u_pipeline.wr_go`, `u_slice*.u_ingress.bus_req_credit`).
- From the review of the later architecture changes (`doc/design_review.rst`,
  DR-17 to DR-24): with more than eight nodes reserving lines of one slice
  at once, the reservation table's round-robin replacement can livelock
  (DR-19, an RTL change is planned); the messages model checks node rules
  7 and 8 with two nodes but leaves out list members' requests that cross
  (DR-18); the control bridge samples the host's address and data pins
  rather than registering them (DR-21, a host rule stands in).
- The FIFOs of the slice's ingress and egress, and of the top's DRAM port
  and egress, are written out twice rather than shared as one module.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` (package, SRAM, clock-gate and synchronizer wrappers), `slice/`, `top/` |
| `sim/` | own simulation models of the two SRAM macros |
| `tb/`, `tests/cases/` | reference model, self-checking bench, scan shift and four-state checks, their bad inputs, the protocol models' counterexamples |
| `model/` | Murphi models of the messages and of the slice pipeline |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | layout flow: a small Tcl library, stage scripts, per-block setup, floorplan, clock and ECO files, pin-order files |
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
simulations, the top through placement on the slice's views, and the
sign-off command's early run on both placed levels. It takes about 16
minutes here.

Other targets: `make bench` (every bench run in the simulator), `make model`
(protocol models, outside CI), `make slice-final slice-views`, then
`make top-final top-views` (layout to GDS and hand-off views under
`build/*/views/`), `make flat-timing`, `make check-targets`,
`make bus-plan`, `make scan-check-final`. The whole sign-off of a level is
`signoff run signoff/ulysses_slice.toml`, then
`signoff run signoff/ulysses_dir.toml` (about 10 and 50 minutes).

The project needs these tools: the sign-off command `signoff` (the
project's sign-off; only SIGNOFF PASS is signed off), the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD for pictures and the project's checks, Verilator, and rumur for
the protocol models (installed by `make model` from Debian's packages).
The ASAP7 platform of the installed OpenROAD flow scripts provides the
cells and the SRAM abstracts.
