Top: flat hold after routing
============================

The flat run of both levels (flat-final-1: ``make flat-timing`` on the
routed netlists and SPEFs of top-final-2 and slice-final-4, propagated
clocks) met setup everywhere (+28.9 ps at SS) and missed hold by 1.9 ps at
FF and 0.3 ps at SS::

    u_buffer.u_bank1.u_macro/wd_in[255] (fakeram7_64x256)  327.11  325.22  -1.88 (VIOLATED)
    u_config_regs.protocol_count_q[29]$_DFFE_PP_/SI         343.34  341.96  -1.38 (VIOLATED)

The top's own sign-off reads both met (hold +1.2 ps worst). The first end
is the bank's write data straight from ``mem_rsp_data``. Its input delay
counts from the mean clock arrival at the registers, and in the flat run
that mean takes in the slices' registers too, which the top's tree clocks
earlier than its own (507 to 561 ps at SS against 578 ps, from the bus
plan's clock table), so the budget starts earlier than in the top's run.

Two ECO trials on the routed top (top-eco-3 and top-eco-4) raised the
ECO's hold margin on the top's own extraction from 2 to 5 and 10 ps. They
added 45 and 1,304 buffers, and the flat run still read -1.9 and -1.5 ps on
the same ends, because those ends have more than 10 ps in the top's own
view. Neither was kept, and the layout of top-final-2 was restored.

The cause to work on next is the reference of the port budgets in a flat
run and the slices' clock aim, not the margin: either aim the slices'
trunk so their registers' mean arrival matches the top's, or buffer these
ends against the flat run's own figures in the ECO.

==================  ============  ============  ============
Figure              top-final-2   top-eco-3     top-eco-4
==================  ============  ============  ============
ECO hold margin     2 ps          5 ps          10 ps
hold buffers added  2             45            1,304
flat hold, FF       -1.9 ps       -1.9 ps       -1.5 ps
flat hold, SS       -0.3 ps       -0.3 ps       -0.3 ps
==================  ============  ============  ============

Flat ECO stage
--------------

With the slices aimed at the top's registers (``runs/top_clock_alignment.rst``)
the flat run of top-final-3 before its flat ECO met hold everywhere but at
FF, where 13 outputs of ``rsp_data`` missed by up to 0.4 ps::

    rsp_data[73] (output)                 328.60  328.18   -0.42 (VIOLATED)
    rsp_data[93] (output)                 328.60  328.39   -0.22 (VIOLATED)

The flat run reads the top's constraints unchanged. Their port budgets
count from the register nearest the mean clock arrival over every register
that the timer sees, and in a flat netlist those include the slices'. At FF
that mean lies 5.3 ps after the top's own (298.3 against 293.1 ps), and at
SS 8.8 ps before it, so an output's hold requirement comes 5 ps later than
at the top's own sign-off. The flat run cannot take the top's reference
without a change to the sign-off command's constraint helper, which we
leave as it is. Every flat run now reports the shift (``reference`` in its
figures).

A new stage, ``8_flat``, runs the flat check on the ECO stage's own netlist
and extraction, reads the hold ends it lists within 2 ps, and buffers only
those (a BUFx2 at the pin of an output port, or before the end's pin
otherwise). Ends inside a slice would be reported and left to the slice;
there were none. On top-final-3 it buffered 24 ports of ``rsp_data``.

==================  ===============  ===============
Figure              before 8_flat    flat-final-2
==================  ===============  ===============
hold, func FF       -0.4 ps          +2.0 ps
hold, shift FF      -0.4 ps          +2.0 ps
hold, SS            +9.1 ps          +9.1 ps
setup, func SS      +37.7 ps         +37.7 ps
ECO buffers         none             24
==================  ===============  ===============

A first try buffered the ends under 1 ps (13 ports) and left +0.8 ps at
FF, so the stage takes the 2 ps that the flat run lists.
