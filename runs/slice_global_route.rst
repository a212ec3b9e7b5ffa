Slice: global route and detailed route
======================================

The slice routes on M2 to M5 (clocks on M4 and M5). Usage at global route
is about 30%, and what overflowed was a few gcell edges at the top corners
of the way SRAMs, where the wires of the SRAM pins (on M4) turn north into
the logic band. All runs below reached a clean detailed route, so the
settings were judged by the global route's overflow alone.

=================  ================================  ================
Run                adjustments M2, M3, M4, M5        overflow (edges)
=================  ================================  ================
slice-grt-2        0.5, 0.3, 0.3, 0.3                56
slice-grt-3        0.4, 0.2, 0.2, 0.2                9
slice-route-1      0.3, 0.15, 0.15, 0.15             6
slice-route-2      0.4, 0.1, 0, 0.1                  1
slice-final-1      0.4, 0.1, 0, 0.1 (route stage)    3
slice-final-3      0.3, 0.1, 0, 0.1                  0
=================  ================================  ================

The congestion report named horizontal edges such as::

    violation type: Horizontal congestion
        comment: capacity:3 usage:4 congestion:1
        bbox = (27.9300, 41.6100) - (28.5000, 42.1800)

which is the top east corner of ``u_way1``. Only M2 and M4 run across
there, so M4 now keeps all its tracks and M2 keeps 70%.

Two smaller findings came with these runs. The route stage first failed in
fill (DPL-0050, no filler for the LVT rows), so fill now lists both
flavours. A second global route in the repair session starts from the first
one's routes and left an edge over, while a fresh one on the same netlist
did not, so the route stage makes its own guides before fill and detailed
routing. Fill placed before that route cut the capacity at the same
corners, so it now follows the global route.

With timing on, the router reported no violation in any run, and
``check_wiring`` found no fault. ASAP7 has no antenna rules, so the antenna
check counts nothing.
