Slice: output hold budget probe
===============================

Run output-hold-probe-1, ``make output-hold-probe`` on slice-final-8 (the
release 1.0 layout, final database and extraction), functional mode, each
corner in a session of its own. The script ``scripts/output_hold_probe.tcl``
reads the slice's functional constraints with the minimum output delay of
every output changed from 0 to -50 ps, the budget that would cover the
return bus of ``u_slice0`` (48.1 ps short at SS in the bus plan), and lists
the outputs that would fail hold.

======  ==============  ===============  ==================
Corner  Outputs timed   Outputs failing  Worst hold slack
======  ==============  ===============  ==================
SS      71              0                +23.5 ps
FF      71              53               -16.2 ps
======  ==============  ===============  ==================

The failing outputs at FF are 48 bits of ``bus_ret_data``,
``bus_ret_valid``, ``bus_req_credit``, the two error outputs and
``scan_out``; the worst is ``bus_ret_data[58]``. Its flop, behind the
return station's clock gate, is clocked 20.9 ps before the register that
stands for the slice's mean arrival, and its data reaches the pin 53.3 ps
after its own clock edge through an inverter and the port buffer, so it
changes 32.4 ps after the mean where the budget asks 58 ps less 9.4 ps of
common clock path credit.

It decided that DR-28 stays open: at least one delay cell on each of the
50 bus outputs takes at least 2.9 um2, and the slice has at most 2.1 um2
left under its 54% utilization. A swap of the port buffers for delay cells
of like area was not tried, for the drive limits given in the bus plan. The probe was seen to stop on constraints
that lack the budget line it changes (the top's constraints given in their
place) and on a build folder without the slice's database.
