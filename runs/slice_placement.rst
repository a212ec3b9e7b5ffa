Slice: first placements
=======================

The slice was placed at full size from its first synthesis, with scan
flops swapped in after the floorplan, chains stitched by location after
global placement, clock gates, 5% derates and 33 ps of uncertainty, and
ideal clocks.

Run slice-place-1 used BUSY_DEPTH 32 and a 62.1 um outline. Setup met with
+79.5 ps at SS. The worst path ran from ``u_pipeline.wr_entry[11]`` to
``u_pipeline.wr_entry[33]`` over 17 logic levels, the read-data to
write-register path that the plan fixes to one cycle.

Trial synthesis gave 6,100, 7,800 and 9,600 cells per slice at depths 16,
32 and 48, all far under the 22,000 that the specification estimates, so
BUSY_DEPTH went to 48, the nearest allowed depth, and the outline to
71.8 um (run slice-place-2). Setup then read +34.1 ps at SS and hold
+10.1 ps, and the floorplan check read 49.2% utilization as the plan
defines it.

==================  ==============  ==============
Figure              slice-place-1   slice-place-2
==================  ==============  ==============
BUSY_DEPTH          32              48
outline (um)        62.1 x 79.92    71.82 x 79.92
setup WNS, SS (ps)  +79.5           +34.1
TNS (ps)            0               0
utilization         49.6%           49.2%
==================  ==============  ==============
