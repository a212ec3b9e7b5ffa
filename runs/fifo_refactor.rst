One FIFO module for four copies
===============================

``slice_ingress``, ``slice_egress``, ``memory_port`` and ``response_egress``
each wrote out the same FIFO, which passes its input through while empty.
They now instantiate ``pass_fifo`` (``rtl/common/pass_fifo.sv``) with their
width and depth. The copies differed in three ways, and each was kept:

- The slices open the entry clock gates during reset, the top's copies do
  not. The parameter ``RESET_CLOCKS_ENTRIES`` keeps both.
- The top's copies use ``rst_n`` (active low), so they pass ``!rst_n``.
- The egress of the slice has six entries. Its pointers wrap at the last
  entry and its head is picked with a one-hot select. ``pass_fifo`` does
  both at every depth, which at eight and two entries is the same function
  as the indexed read and free wrap of the other copies.

Registers keep the slice's names (``write_ptr``, ``read_ptr``, ``count``,
``g_entry[i].data``), now one level down in ``u_fifo``. At the top,
``count_q`` and ``entry_q`` became ``count`` and ``data``.

Equivalence
-----------

``make rtl-equivalence RTL_BASE=b5ad521`` proves the netlist synthesized
from the new RTL against the RTL before the change, at both levels (the top
with the slice as a black box). The registers moved into ``u_fifo`` and do
not pair by name, so the job names the resets and the proof holds from a
reset onwards, with the registers free::

    ulysses_slice: Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free
      (not paired one to one), assuming inputs held at constants: scan_en=0; the run
      starts from a reset, 4 ticks of clk: rst_n=0
    ulysses_dir: Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free
      (not paired one to one), assuming inputs held at constants: scan_en=0; the run
      starts from a reset, no tick of any clock counted: rst_n=0, cfg_rst_n=0, all at
      once; ... control_rule: off

The target was also seen to fail. Run against the refactor's own commit
after the DR-19 change to the reservation table
(``make rtl-equivalence RTL_BASE=ff2b2f5``), the slice's job stopped after
1,053 s without a proof and named the changed logic::

    diagnosis: suspect: u_reservation.keep_sel_q[0]$_DFF_P_ (DFFHQNx1_ASAP7_75t_R) net at its data
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted ... no-proof no relation between
      the registers was found

Synthesis proved its own steps for both netlists (PROOF-001), and
``make slice-equivalence`` proved the new slice's netlist after global
placement against the new RTL (EQUIVALENT, exit 0). The top's job has
``control_rule: off`` because it has two clocks, so the crossings of the
control port are not judged there.

Bench and synthesis
-------------------

Every run of ``make bench`` passed before and after, and the twelve logs are
identical apart from the path of the package file. ``make bench-verilator``
gave identical logs before and after as well, with ``main_reset`` and
``control_reset`` failing in both. Those two fail on the kit's model of the
reset synchronizer's catch flop under this Verilator (5.046), which lets
the port run on after ``rst_n`` falls. Sign-off's own Verilator build of the
bench models that cell itself and passes all runs, as do ``make xcheck``
and ``signoff run ... --only lock,design,bench`` at both levels.

==========================  ==============  ==============
Figure                      before          after
==========================  ==============  ==============
req_per_kcycle              1000            1000
lines_per_kcycle            500             500
gone_latency_max            8               8
gone_latency_spread         0               0
slice cells (registers)     9,496 (3,519)   9,546 (3,519)
slice area (um2)            3,189.0         3,190.0
top cells (registers)       14,846 (7,319)  14,933 (7,319)
top area (um2)              6,020.6         6,028.2
==========================  ==============  ==============

The cell counts come from the synthesis report (FLOW-040) of the same
tool build. Synthesis maps the one-hot head select and the wrapping
pointers a little differently from the indexed forms, which costs 50 and
87 cells but under 0.2% of area. Both levels still meet the clock in
synthesis's estimate (1 ps to spare, as before at the slice, 2 ps before
at the top). No layout was run on the new RTL beyond the slice's global
placement for ``slice-equivalence``.
