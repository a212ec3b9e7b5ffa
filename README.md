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

**Release 1.4, the 1.1 GHz grade with spare cells at both levels, is commit `9511966`, signed off at both levels and flat with the release bars in one `make signoff SIGNOFF_FLAGS=--release` on a clean clone of it (release14-1, 39 minutes).**
It is release 1.3 with spare cells, so that a small functional fix can be
made in metal alone: the same RTL, function, ports, pins, pin order and
outlines, and release 1.3's layouts with the spares placed, tied and routed
among their cells by a stage of its own (specification, "Spare cells"; run
record `runs/spare_cells.rst`; integration notes, "Spare cells (release
1.4)"). Each slice has 12 logic groups (a scan flop, two inverters, NAND2,
NOR2, XOR2, AOI22, OAI22 and a tie cell), two at each of the pipeline, the
busy table, the reservation table and the ageing logic and four spread over
it. The top has 12 logic groups, two at each of the bus station, the data
buffer's control and the control registers and six spread over the top
region, and two repeater groups in each channel. The slice gives back the
spares' area by smaller LVT and SLVT cells (147 swaps) and stands at
54.00% of its 54%. The release run rebuilt releases 1.0 to 1.3 byte for
byte, built release 1.4, and read SIGNOFF PASS for its slice
(slice-r14-release-1, `frozen` against release 1.3's slice with placement,
logic and clock tree kept but the spares) and its top (top-r14-release-1,
`frozen` and `levels` among the checks; `signoff/excerpts/ulysses_*_r14.txt`).
Flat timing in both modes at SS and FF, check-targets 17 of 17, the
floorplan check with its spare items, the scan shift through all 21 chains
and the four-state check passed in the same run. A seventh review round
(DR-46 to DR-52) was worked through the plan and its fixes are in.

![The release 1.4 slice with its 12 spare groups boxed: flops green, gates yellow](doc/images/ulysses_slice_spares.png)

Release 1.3, a 1.1 GHz speed grade of release 1.2, is commit `53b6050`,
signed off in one `make signoff SIGNOFF_FLAGS=--release` on a clean clone of
it (release13-1, 35 minutes). It has release 1.2's RTL, function, ports, pins, pin order and outline at
both levels, and new layouts of both at 909 ps (specification, "Speed grade
1.1 GHz"; run record `runs/speed_grade_1100.rst`). Both levels were
synthesized again at the new period to RVT and LVT. An ECO stage on the
routed slice makes cells smaller in place, to keep it within 54%, and gives
SLVT to the 11 cells of its last miss. An ECO stage on the routed top gives
SLVT to 313 cells on paths that missed setup or a slice input budget, where
hold slack is 20 ps or more. Release 1.1's budget ECO then runs on the new
top. No RTL change was needed: the DRAM data input closed with cells. The
slice's port budget is 68% of the period outside the slice (70% for the
scan inputs), one set for all four placements. The grade's constraints and
settings stand beside the released ones (`constraints/*_1100.sdc`,
`flow/grade_1100/`, `eco/grade_1100/`, `flow/grade_1100.mk`), and releases
1.0, 1.1 and 1.2 still rebuild byte for byte. On a build of every
release and the grade from an empty folder at `87dc278` (views-1100-1), the
grade passed every part of its sign-off as separate commands. Then the one
`make signoff SIGNOFF_FLAGS=--release` on a fresh clone of `53b6050`, with
an empty build folder and an empty HOME (release13-1), rebuilt releases 1.0
to 1.2 byte for byte, built the grade to the same final DEFs as
views-1100-1, and read SIGNOFF PASS for the grade slice
(slice-1100-release-2, 30 checks, `lock`, `frozen` and `record` among them)
and the grade top (top-1100-release-2, 31 checks, `lock`, `frozen`,
`levels` and `record` among them; `signoff/excerpts/ulysses_*_1100.txt`).
In the same run the grade's own checks passed: flat timing in both modes at
SS and FF, check-targets 17 of 17 (targets-1100-3: budget items,
utilization, IR sum 1.76%, SLVT share, clock alignment), the scan shift
through all 21 chains at 100 MHz and the four-state check at 909 ps. The
first such run, on `74e016f`, stopped in the build on a make race between
two of the grade's targets, fixed in `53b6050` (`runs/speed_grade_1100.rst`,
"Release run on a clean clone").

| Figure | Release 1.2, 0.9 GHz | Release 1.3, 1.1 GHz | Release 1.4, spares | Runs (1.2; 1.3; 1.4) |
|---|---|---|---|---|
| Clock period | 1,111 ps | 909 ps | 909 ps | |
| Spare groups, slice; top | none | none | 12; 12 and 8 repeater | floorplan check |
| Slice setup slack at SS / hold at FF, sign-off | +33.2 / +7.1 ps | +4.6 / +9.9 ps | +4.9 / +9.9 ps | slice-eco-release-1; slice-1100-release-2; slice-r14-release-1 |
| Top setup slack at SS / hold at FF, sign-off | +12.7 / +3.2 ps | +21.6 / +2.5 ps | +19.6 / +3.2 ps | top-r12-release-1; top-1100-release-2; top-r14-release-1 |
| Flat timing, setup SS / hold FF, both modes | +2.4 / +5.0 ps | +14.0 / +4.2 ps | +13.9 / +4.2 ps | flat-ageing-2; targets-1100-3; targets-r14-3 |
| Slice port budget margins, setup / hold, least | 10.7 / 5.5 ps | 12.6 / 4.8 ps | 12.6 / 4.9 ps | targets-ageing-1; targets-1100-3; targets-r14-3 |
| Clock alignment slices to station, SS; FF (limit 30 ps) | -9.0..+1.7; +10.4..+20.7 ps | -20.5..-6.6; +13.2..+17.9 ps | -20.5..-6.5; +13.2..+17.9 ps | same |
| Top insertion delay SS / FF | 600 / 313 ps | 623 / 324 ps | 623 / 324 ps | same |
| Slice cells RVT / LVT / SLVT | 13,235 / 386 / 0 | 11,456 / 2,036 / 11 | 11,417 / 2,161 / 33 | final DEFs |
| Top cells RVT / LVT / SLVT | 21,880 / 3,573 / 0 | 20,795 / 4,640 / 313 | 20,927 / 4,640 / 313 | final DEFs |
| SLVT share (limit 28%) | 0% | 0.1% slice, 1.2% top, 0.4% in all | 0.2% slice, 1.2% top, 0.5% in all | check-targets |
| Utilization, slice / top region (limit 54%) | 53.990% / 51.2% | 53.805% / 52.9% | 54.000% / 53.1% | check-targets |
| Power, slice / whole block | 23.5 / 115.2 mW | 28.8 / 141.6 mW | 28.8 / 141.7 mW | sign-off `power` |
| IR drop, slice / top (limits 1.5% / 1.5% at 0.9 GHz, 1.0% / 2.0% at 1.1 GHz) | 0.21% / 1.22% | 0.26% / 1.50% (1.76% together) | 0.26% / 1.50% (1.76% together) | sign-off `ir` |
| Scan chains, slice; top | 880, 906, 880, 880; 1,813 x 3, 1,812, 53 | 886, 887, 886, 887; 1,813 x 3, 1,812, 53 | the same | scan check |
| Bench: requests and lines per 1,000 cycles, GONE latency | 1000, 500, 8 | 1000, 500, 8 | 1000, 500, 8 | sign-off `bench` |
| Die area, outline | 462.78 x 79.92 um | the same | the same | sign-off `frozen` |

![The routed strip of the 1.1 GHz grade (grade-build-7), drawn as the released one](doc/images/ulysses_dir_1100_strip.png)

Release 1.2 is commit `3498f78`. It adds reservation ageing to the
slice (DR-25) as a functional ECO on the released slice's routed database
(`eco/ageing/`, run record `runs/slice_ageing_eco.rst`). An entry that no
LOAD_LINKED has written for 2,048 to 4,096 cycles is aged, and a
LOAD_LINKED that does not evict and finds no free entry takes the lowest
aged one, so a node that gives up after its LOAD_LINKED no longer blocks
its line. The RTL and bench changes are patches that make applies to
copies; the released RTL, bench, flow and configurations stand, and
releases 1.0 and 1.1 still rebuild byte for byte. The ECO adds 120 cells
(27 scan flops on leaves of the existing tree, stitched into one chain) and
makes 667 cells smaller on paths with slack, so the slice stays within its
54%. The top's layout is release 1.1's (top-eco-1), with the new slice in
all four places. One `make signoff SIGNOFF_FLAGS=--release` on a clean
clone of it, with the locked limits compared, rebuilt releases 1.0 and 1.1
byte for byte, applied the ECO and read SIGNOFF PASS for the ECO'd slice
(slice-eco-release-1, 30 checks with `frozen`, the ECO's goals and `record`)
and for the release 1.2 top (top-r12-release-1, 31 checks with `frozen`,
`levels` and `record`). Flat timing, check-targets (17 of 17, the slice's
utilization and port budgets included), the scan shift through all 21
chains and the four-state check passed in the same run, which took 58
minutes.

Release 1.1 is commit `ef40853`: release 1.0 with a budget ECO on the top
(`eco/`, `runs/top_budget_eco.rst`), 50 delay cells and 11 repeaters
resized, so that the slice's one set of port budgets holds at all four
placements (DR-28). Release 1.0 is commit `34150ef`. Each went through one
`make signoff SIGNOFF_FLAGS=--release` on a clean clone (slice-release-3
and top-eco-release-1 for 1.1, slice-release-2 and top-release-3 for 1.0).

The figures below are those of release 1.2 and come from the runs named in
the last column (records in `runs/`, table in `runs/runs.csv`).

| Target (specification) | Limit | Slice | Top | Run |
|---|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, 5% OCV, 33 ps uncertainty: setup slack | >= 0 | +33.2 ps | +12.7 ps | release runs slice-eco-release-1 and top-r12-release-1 (`--release`, clean clone of commit `3498f78`) |
| Hold at FF, 8 ps uncertainty | >= 0 | +7.1 ps | +3.2 ps | same |
| Flat timing of both levels, extracted parasitics, both modes (project's check) | >= 0 | setup +2.4 ps (SS), +269.7 ps (FF); hold +18.3 ps (SS), +5.0 ps (FF) | | flat-ageing-1, and again in the release run |
| Slice port budgets at all four placements, setup and hold, SS and FF, both modes (project's check) | >= 0 | least setup margin +10.7 ps, least hold margin +5.5 ps | | check-targets in targets-ageing-1 and the release run |
| Clock alignment across the levels, mean register arrival of each slice less the bus station's (project's check) | within 30 ps | SS -9.0 to +1.7 ps, FF +10.4 to +20.7 ps | | check-targets in the release run |
| Control clock 100 MHz asynchronous, scan shift mode 100 MHz | timed | met | met | sign-off, both modes |
| Port budgets: router 445 ps, DRAM 500 ps, control 45% | held | 70/30 split (778 ps outside) | as specified | sign-off `sdc` |
| Utilization (cells over core less macros, the plan's definition) | <= 54% | 53.99% (sign-off's `utilisation_pct` 66.0%) | top region 51.2% (sign-off's 97.8%, slices counted as macros) | check-targets on the final DEFs |
| Die area at the freeze outline (locked goal) | <= 5,740 / 36,990 um2 | 5,739.9 um2 (71.82 x 79.92 um) | 36,985 um2 (462.78 x 79.92 um) | sign-off `goals` |
| Channels between partitions | <= 10 um | | 9.83 um | check-targets |
| Layers: slice M1-M5, top M1-M7, power M8/M9 | held | M2-M5 | M2-M7, pins on M9 | sign-off `routing` |
| SLVT share | <= 28% | 0% | 0% | check-targets |
| Static IR drop, 1.5% per level, 3% in all | <= 1.5%, 3% | 0.21% | 1.07% VDD, 1.22% VSS (1.43% with the slice's) | sign-off `ir` in the release runs, check-targets |
| Requests per 1,000 cycles, two-slice A4 B4 traffic | >= 1000 | | 1000 | bench workload run |
| Lines per 1,000 cycles | >= 500 | | 500 | bench workload run |
| GONE latency, max and spread over slices | <= 11, 0 | | 8, 0 | bench latency run |
| Cells, synthesized (locked limit twice the planned estimate of 22,000 and 15,000) | <= 44,000 / 30,000 | 9,627 (patched RTL) | 14,900 | sign-off `size` |
| Coverage of lines and branches | >= 90% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| Mutants caught (all, control) | >= 85%, 70% | 96.7%, 100% | 100%, 95% | sign-off `mutants` |

The slice's planned estimate of 22,000 cells was high: with `BUSY_DEPTH`
at 48, the top of its accepted range, synthesis gives 9,583 (9,627 with the
ageing). The top's 15,000 was close.

Power on the bench's workload: 23.5 mW per slice and 115.2 mW for the
whole block (sign-off `power` in the release runs, each SRAM at its
Liberty figure plus the specification's 3 mW or 6 mW). The SRAM abstracts have typical-only timing
views and no layout, so every figure that involves an SRAM is an estimate.

## Status

Both levels are built to GDS and hand-off views by `make views` from a clean
checkout, and they rebuild byte for byte (two clones and the working
build, `runs/top_repeatability.rst`, and every release run's clone). The
hand-off set of release 1.4 is `build/grade_1100/ulysses_slice_r14/views/`
and `build/grade_1100/ulysses_dir_r14/views/` (`doc/integration.rst`);
those of releases 1.0 to 1.3 are built beside it.

Closed:

- Release 1.4, commit `9511966`: spare cells in both levels of the 1.1 GHz
  grade, by a stage on release 1.3's routed databases, on the same RTL,
  pins and outlines. One `make signoff SIGNOFF_FLAGS=--release` on a clean
  clone (release14-1) rebuilt releases 1.0 to 1.3 byte for byte and gave
  SIGNOFF PASS for both release 1.4 levels, with `frozen` (placement, logic
  and clock tree of release 1.3 kept but the spares) and `levels`, then
  passed flat timing, check-targets, the floorplan check with its spare
  items, the scan shift and the four-state check (`runs/spare_cells.rst`).
  The review's DR-46 to DR-52 are fixed or stated.
- Release 1.3, commit `53b6050`: the 1.1 GHz grade of release 1.2, on the
  same pins and outline. One `make signoff SIGNOFF_FLAGS=--release` on a
  clean clone (release13-1) rebuilt releases 1.0 to 1.2 byte for byte,
  built the grade and gave SIGNOFF PASS for the grade slice
  (slice-1100-release-2) and the grade top (top-1100-release-2, `frozen`
  and `levels` among its checks), then passed flat timing, check-targets
  (17 of 17), the scan shift through all 21 chains and the four-state check
  on the grade (`runs/speed_grade_1100.rst`).
- Release 1.2: reservation ageing (DR-25) as a functional ECO on the
  released slice. The specification derives the period of 2,048 cycles
  from an honest round trip of 2,000 cycles and restates the progress
  guarantees with the DR-25 case among them. The messages model proves that
  some STORE_COND can win with a node that gives up, and fails without
  ageing; its counterexample is a bench case. Five new bench runs cover the
  DR-25 case before and after the period, an honest holder at its edge, a
  main reset in mid-age, the counter's wraps and the model's case; all
  fail on the release 1.1 RTL. A fifth review round found DR-31 to DR-36,
  all fixed or stated (`doc/design_review.rst`). The ECO stage places 120
  cells in slice-final-8 and makes 667 smaller, utilization 53.990% of 54%
  (`runs/slice_ageing_eco.rst`). The release 1.2 top's `frozen` table
  starts from top-eco-1's netlist: its DEF is top-eco-1's, byte for byte,
  and the sign-off command refuses a start that equals the final layout.
- The flat run takes the top's port reference from the top's own registers,
  so a change inside a slice cannot move it (`runs/flat_reference.rst`,
  integration notes, "Flat timing"). The `scan_out` hold margins of
  `u_slice0` read 20.6 ps again, not 84.4 ps.
- A legible picture of the whole strip, 2,022 pixels wide, drawn by
  `make strip-picture` (above).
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
  +4.8 ps hold, +12.0 ps setup in flat-eco-1), and one `make signoff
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

- Release 1.4's margins are thin: the slice's setup at sign-off +4.9 ps,
  the top's hold +3.2 ps, flat hold at FF +4.2 ps and the least budget hold
  margin 4.9 ps, and the slice's utilization is at its limit, 54.000%
  (release14-1). The top's setup at sign-off fell from +21.6 to +19.6 ps,
  since sign-off's reference register for input delays moved with the
  spare flops on the tree.
- The spares have never been used: no metal-only fix has been made on this
  base, so the reach and wire costs in the specification are estimates.
  A fix in front of a register with less than about 80 ps of setup slack
  cannot be made in metal at 909 ps; the spare stage lists 34 such
  registers in the slice's focus units and 144 in the top's data-buffer
  control (`1_spare.tight.txt`).
- Two spare flops sit behind the clock gate of one table entry
  (`spare_spread1` in the slice, `spare_spread2` at the top), where no
  other leaf lies within reach; a fix that uses them in another enable
  must move their clock pins, which changes a clock wire.

- DR-27: the messages model does not cover a list member's request while
  the other node's STORE_COND or member request is open, nor the
  three-node case that `doc/models.rst` describes.
- Two reset-value mutants survive (`wr_go`, `bus_req_credit`); the
  specification's main reset section shows why neither can reach a port.
  The ageing logic's own reset of the age bits cannot be seen at the ports
  either, since every insert clears them too.
- Release 1.2's margins are small in places: the flat run's setup at SS is +2.4 ps on
  the DRAM port's `mem_rsp_beat` input, the least slice budget margins are
  10.7 ps (setup) and 5.5 ps (hold), the slice's sign-off hold is +7.1 ps,
  and the slice's utilization is 53.990% of its 54%.
- After an aged entry is taken, the replacement pointer has not moved, so
  a later replacement can fall on another entry than in release 1.1
  (DR-34); the specification states it.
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
| `eco/` | the budget ECO on the released top (release 1.1), in `eco/ageing/` the ageing ECO on the released slice (release 1.2): patches, ECO logic, stages and make rules, in `eco/grade_1100/` the grade's ECO stages, and in `eco/spare/` the spare stage of release 1.4 with each level's spare plan |
| `scripts/` | the project's own checks: floorplan and scan targets, flat timing, targets that sign-off does not measure |
| `signoff/` | sign-off configuration per level, the specification's locked limits, pending items, report excerpts |
| `doc/` | specification (`plan.rst`), interface, design review, protocol models, bus plan, integration notes, pictures |
| `runs/` | table of layout and sign-off runs, and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Building and testing

The test command of every landing is `make ci`, which `.ci/run` calls. It
runs the sign-off command's lock, design, bench and mutant checks at both
levels and on release 1.2's patched slice, the slice through global placement with its equivalence proof, the
floorplan and scan checks, the scan shift and four-state reset
simulations, the top through placement on abstracts of the placed slice
(`SLICE_VIEW_KIND=placed`), and the sign-off command's early run on both
placed levels, for the 1.1 GHz grade the lock, design and bench checks
of both levels and both levels through placement, and for release 1.4 the
spare stage of both levels (which builds the grade's routed layouts it
starts from) and the floorplan check's spare items with their bad case.
It took 14 minutes here on a clean clone of c73ae97 with an empty HOME (21
of 21 steps), and as long on 9511966 beside the release run.

`make` (or `make views`) builds every release to GDS and its hand-off
views (GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF, SDC of both
modes): the slice and the top of release 1.0 under `build/ulysses_slice/`
and `build/ulysses_dir/`, the budget ECO on that top (release 1.1) under
`build/ulysses_dir_eco/`, and the ageing ECO on the slice with the release
1.2 top under `build/ulysses_slice_eco/` and `build/ulysses_dir_r12/`, and
the 1.1 GHz grade (release 1.3) under `build/grade_1100/`, whose hand-off
set is `build/grade_1100/ulysses_slice/views/` and
`build/grade_1100/ulysses_dir_eco/views/` (integration notes, "Speed grade
1.1 GHz (release 1.3)"), and release 1.4 beside it, whose hand-off set is
`build/grade_1100/ulysses_slice_r14/views/` and
`build/grade_1100/ulysses_dir_r14/views/` (integration notes, "Spare cells
(release 1.4)"). The grade is the released flow called again with
the grade's constraints and settings in that folder: `make grade-TARGET`
makes any stage target of it, such as `grade-slice-place` or
`grade-top-final`. The patched RTL and bench of release 1.2 are made under
`build/ageing/src/` (`make ageing-sources`); the grade's design
descriptions, with `clk` at 909 ps, under `build/grade_1100/src/`. Release
1.4's stages are targets of the grade's make: `grade-r14-slice-spare`,
`grade-r14-top-spare` and their final stages, reports and views, which
`make spare-views` calls in order. A build of every release from an empty folder took 5 minutes in the release
1.4 run (release14-1, `make -j 3 views` inside `make signoff`). The
2 h 45 min once recorded for views-1100-1 is not given here: it was taken
at `87dc278`, whose grade targets still ran three makes of one build folder
side by side (fixed in `53b6050`), and it was never broken down. Each release is
signed off by its own target, which builds all first:

| Release | Command | Sign-off configurations | Project's checks on |
|---|---|---|---|
| 1.4 (1.1 GHz grade with spares) | `make signoff` | `ulysses_slice_r14.toml`, `ulysses_dir_r14.toml` | `spare-checks` (flat timing and check-targets), `spare-scan-check`, `grade-xcheck`, `spare-floorplan-checks` |
| 1.3 (1.1 GHz grade) | `make signoff-1.3` | `ulysses_slice_1100.toml`, `ulysses_dir_1100.toml` | `grade-checks` (flat timing and check-targets on the grade), `grade-scan-check`, `grade-xcheck` |
| 1.2 | `make signoff-1.2` | `ulysses_slice_eco.toml`, `ulysses_dir_r12.toml` | `FLAT_INPUTS=ageing_eco`, `ageing-scan-check`, `ageing-xcheck` |
| 1.1 | `make signoff-1.1` | `ulysses_slice.toml`, `ulysses_dir_eco.toml` | `FLAT_INPUTS=budget_eco`, `scan-check-final`, `xcheck` |
| 1.0 | `make signoff-1.0` | `ulysses_slice.toml`, `ulysses_dir.toml` | `FLAT_INPUTS=final`, `scan-check-final` on the release 1.0 top, `xcheck` |

Each runs the sign-off command on the slice and on the top, followed by the
project's own checks on the same layouts: flat timing of both levels, the
targets that sign-off does not measure (slice port budgets and the slice's
utilization included), the scan shift through every chain and the
four-state check. `SIGNOFF_FLAGS=--record` writes the figures to
`runs/signoff.csv` after a change that moves them, and
`SIGNOFF_FLAGS=--release` applies the release bars. The slice's sign-off
takes about 6 minutes and the top's about 28 here. The whole `make -j 3 signoff SIGNOFF_FLAGS=--release` of
release 1.4 took 39 minutes on a clean clone.

Other targets: `make bench` (every bench run in the simulator),
`make ageing-bench` (the same on the patched RTL and bench),
`make bench-verilator`, `make model` (protocol models, outside CI, about
15 minutes), `make flat-timing`, `make check-targets`, `make bus-plan`,
`make scan-check-final`, `make output-hold-probe`, `make strip-picture`,
`make top-region-picture`, `make clock-trunk-picture`, `make eco-picture`,
and the stage targets `slice-synth` to `slice-final`, `top-synth` to
`top-final`, `eco-budget` and `eco-final`, `ageing-synth`, `ageing-eco` and
`ageing-final`, `r12-final`, and for release 1.4 `spare-picture` (the
slice with its spares marked) and the floorplan check's spare targets
`r14-slice-spare-check`, `r14-top-spare-check` and `r14-spare-check-bad`. `FLAT_INPUTS` points flat timing,
check-targets and the bus plan at a release's layouts.

The project needs these tools: the sign-off command `signoff` (the
project's sign-off; only SIGNOFF PASS is signed off), the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD for pictures and the project's checks, Verilator, and rumur for
the protocol models (installed by `make model` from Debian's packages).
The ASAP7 platform of the installed OpenROAD flow scripts provides the
cells and the SRAM abstracts.
