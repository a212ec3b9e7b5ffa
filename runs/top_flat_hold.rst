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
