Top: port budget reference of the flat run
==========================================

The flat run reads the top's own constraints, and their port budgets count
from the register that the sign-off's SDC helper (``at_mean_arrival``) finds
nearest the mean clock arrival over every register that the timer sees. In
the flat netlist those include the 14,092 registers of the four slices. On
top-final-5 the helper took ``u_merge.g_fifo[0].g_entry[0].entry_q[61]``
(early 550.8, late 640.7 ps at SS). After the budget ECO, which did not touch
the top's tree, it took ``u_slice0/u_busy.g_entry[25].entry_line[24]``
(549.1 and 642.4 ps). The paths from the chains of ``u_slice0`` to the
top's ``scan_out`` ports then shared the slice's clock path with the
reference, whose pessimism was removed, so their hold margins read 60 ps
higher with no change to a wire (run record "Top: slice port budget ECO
(release 1.1)")::

    budget scan_out u_slice0 reference 598.9 setup 186.7 hold 24.3    (flat-final-3)
    budget scan_out u_slice0 reference 598.9 setup 246.8 hold 84.4    (flat-eco-1)

We first restricted the helper's rule to the top's registers. That keeps
the slices out, but the register nearest the mean of the midway times is a
weak choice: many registers sit within 0.01 ps of it, and their early and
late arrival differ from the means by as much as 2.7 ps either way. On
top-final-5 the rule took ``u_buffer.seen0_q[43]``, whose late arrival is
2.3 ps early, and on top-eco-1 ``u_buffer.g_row[33].row_q[14]``, 0.3 ps
late, and the flat setup slack at SS read 4.7 and 2.2 ps for the same path.

Fix
---

``scripts/flat_timing.tcl`` now takes the reference from the top's own tree
(``FLAT_REFERENCE=top``, the default in ``flow/checks.mk``). Once the
constraints have sourced the helper, its ``at_mean_arrival`` is replaced by
one that looks at the top's edge-triggered registers alone, without the
slices' and without the SRAMs, and returns the register whose early and
late arrival both lie nearest their means over those registers. Every flat
run names the register it took (``port_reference`` in its figures). On
top-final-5 and top-eco-1 it is the same register at each corner, with
top-eco-1's figures (ps) below:

=========  ======  ====================================  ==============  ==============
Clock      Corner  Reference register                    Early, late     Means
=========  ======  ====================================  ==============  ==============
clk        SS      ``u_buffer.g_row[31].row_q[21]``      555.8, 644.4    555.8, 644.4
clk        FF      ``u_buffer.g_row[59].row_q[38]``      291.1, 335.3    291.0, 335.3
cfg_clk    SS      ``u_config_bridge.cfg_rdata_q[31]``   119.5, 146.3    120.7, 145.6
cfg_clk    FF      ``u_config_bridge.cfg_rdata_q[21]``   63.2, 76.1      63.6, 75.7
=========  ======  ====================================  ==============  ==============

The top's flat ECO stage (``8_flat``) reads a flat run on the ECO stage's
netlist, and its hold ends were found with the helper's reference. That
input set keeps it (``FLAT_REFERENCE_eco = all``), so the stage decides as
before and releases 1.0 and 1.1 rebuild as they were. Since the stage hashes
``scripts/flat_timing.tcl``, the edit reruns it once. We reran it on a copy
of ``8_eco`` in a scratch folder (flat-eco-stage-1): the four flat runs gave
the same 48 hold ends at FF as before, and ``8_flat.def``, ``.odb``, ``.v``
and ``.spef`` came out byte for byte equal to the build's (DEF checksum
b2cbbb99..., the same as top-final-5's final DEF). The database is
unchanged, so the final stage does not run again. ``FLAT_REFERENCE=all``
on top-eco-1 gives flat-eco-1's figures again (functional mode at SS,
compared line by line).

Results
-------

flat-eco-2 is ``make flat-figures FLAT_INPUTS=budget_eco`` on top-eco-1 and
slice-final-8 with the new reference, and flat-final-5 the same on
top-final-5. Both give the same slacks and ``scan_out`` margins. Against
flat-eco-1::

    port_reference top clk u_buffer.g_row[31].row_q[21]$_DFF_P_/CLK early 555.8 late 644.4 mean_early 555.8 mean_late 644.4 registers 7259
    budget scan_out u_slice0 reference 598.9 setup 191.8 hold 20.6
    PASS budget_func_SS: least setup margin 10.0 ps (scan_in u_slice3), least hold margin 4.8 ps (return u_slice1)

=============================================  ====================  ====================
Figure (top-eco-1 and slice-final-8)           flat-eco-1            flat-eco-2
=============================================  ====================  ====================
setup WNS, functional, SS / FF                 +4.5 / +259.5 ps      +2.4 / +269.7 ps
setup WNS, shift, SS / FF                      +4893.5 / +5148.5 ps  +4891.4 / +5158.7 ps
hold WNS, functional, SS / FF                  +18.3 / +2.1 ps       +18.3 / +5.0 ps
hold WNS, shift, SS / FF                       +18.3 / +2.1 ps       +18.3 / +5.0 ps
``scan_out`` hold margin of ``u_slice0``,      84.4 / 48.5 ps        20.6 / 36.0 ps
SS / FF (least of the four slices)
least budget setup margin (scan inputs of      12.0 ps               10.0 ps
``u_slice3``, functional, SS)
least budget hold margin                       4.8 ps                4.8 ps
=============================================  ====================  ====================

The ``scan_out`` margin of ``u_slice0`` is back near its figure of
flat-final-3. It is 3.7 ps lower than 24.3 ps because the new reference
arrives that much later at SS (644.4 against 640.7 ps). The least setup
slack at SS is still the path from ``mem_rsp_beat`` to
``u_buffer.in_use_q[6]``, 2.1 ps tighter for the same reason. At FF the new
reference is about 9 ps earlier than the helper's, so the router outputs
(``rsp_data[43]``, +2.1 ps) no longer hold the least hold slack, and the
worst hold end is a scan input in the data buffer at +5.0 ps.

targets-eco-2 is ``make check-targets FLAT_INPUTS=budget_eco`` on flat-eco-2:
17 of 17 pass, the four budget items among them. ``make flat-timing-bad``
still fails on its three bad inputs (parasitics, a missing top SPEF, no
output budget). With ideal clocks the new reference gives the clock alone,
as the helper does.

What was not checked
--------------------

The top's own sign-off does not run this script and was not rerun. It
takes the helper's register nearest the mean of the midway times at both
corners (``u_station.g_return[1].ret_data_q[33]``), whose late arrival in
the flat run lies 4.6 ps before the mean, so the flat run now reads the
top's input setup up to that much tighter than the top's own timing. The
bus plan's tables and the flat figures in the README and the integration
notes still come from flat-eco-1 until ``make bus-plan`` and the documents
are brought to flat-eco-2. No ``make signoff`` and no rebuild from a clean
clone was run after the change.
