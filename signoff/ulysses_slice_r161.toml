# Ulysses-DIR slice partition, release 1.6.1: release 1.6's slice, byte for
# byte, signed off again on the release's RTL and bench, in which only the
# top level changed (specification, "Top-level repairs (release 1.6.1)").
# The slice is tested where it stands in the top's bench.
include = ["signoff/ulysses_slice_1100.limits.toml"]
name = "ulysses_slice_r161"
design = "build/repair/src/designs/ulysses_slice.json"

[files]
synth = "build/grade_1100/ulysses_slice_r16/synth/synth.v"
def = "build/grade_1100/ulysses_slice_r16/final/final.def"
gds = "build/grade_1100/ulysses_slice_r16/final/final.gds"

# The layout is release 1.6's, the ECO on release 1.5's slice, so the
# frozen comparison is release 1.6's: ports, pins, pin order and outline
# of the release 1.5 slice.
[frozen]
start = "build/grade_1100/ulysses_slice_r15/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6 is release 1.5's slice with four clock gates in place of four clock buffers, on the same pins and outline, so that a chip can take either release"

# The slice's power at the workload may be no more than release 1.2's
# (23.46 mW at 0.9 GHz), now at 909 ps.
[[goal]]
figure = "power_mw"
max = 23.46

# The shortest ageing window seen at the ports, in ns at 909 ps, must be
# release 1.2's 2,048 cycles of 1.111 ns at least: in the first run that
# prints it, and over every run (release 1.5's goals).
[[goal]]
figure = "age_window_min_ns"
value = "bench_age_window_min_cycles * 0.909"
min = 2275

[[goal]]
figure = "age_window_min_ns_all_runs"
value = "bench_min_age_window_min_cycles * 0.909"
min = 2275

# what the ECO changed, recorded
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "cells_moved"

[[goal]]
figure = "nets_rerouted"

[[mode]]
name = "func"
sdc = ["constraints/ulysses_slice_1100.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulysses_slice_shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.sv"]

# slice budget, the same in all four placements (constraints/ulysses_slice_1100.sdc)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.618]
output_ns = [0.0, 0.618]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# the scan inputs, which cross the strip from the tester's pins
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.636]

# scan shift at 10 ns, the same split
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# the top's RTL around the slice in the bench
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# Power comes from the top's workload run, with this slice as u_slice0. The
# top feeds the slice's M5 straps through vias from its M6 straps, which
# cross them every 5.4 um (VSS at y = 1.350 um and VDD at 1.734 um in the
# first pair), so those crossings are the sources here.
[power]
mode = "func"
workload = "+test=workload"
sources.VDD = [
    ["M5", 1.692, 1.734], ["M5", 1.692, 7.134], ["M5", 1.692, 12.534], ["M5", 1.692, 17.934], ["M5", 1.692, 23.334], ["M5", 1.692, 28.734], ["M5", 1.692, 34.134], ["M5", 1.692, 39.534], ["M5", 1.692, 44.934], ["M5", 1.692, 50.334], ["M5", 1.692, 55.734], ["M5", 1.692, 61.134], ["M5", 1.692, 66.534], ["M5", 1.692, 71.934], ["M5", 1.692, 77.334],
    ["M5", 4.668, 1.734], ["M5", 4.668, 7.134], ["M5", 4.668, 12.534], ["M5", 4.668, 17.934], ["M5", 4.668, 23.334], ["M5", 4.668, 28.734], ["M5", 4.668, 34.134], ["M5", 4.668, 39.534], ["M5", 4.668, 44.934], ["M5", 4.668, 50.334], ["M5", 4.668, 55.734], ["M5", 4.668, 61.134], ["M5", 4.668, 66.534], ["M5", 4.668, 71.934], ["M5", 4.668, 77.334],
    ["M5", 7.644, 1.734], ["M5", 7.644, 7.134], ["M5", 7.644, 12.534], ["M5", 7.644, 17.934], ["M5", 7.644, 23.334], ["M5", 7.644, 28.734], ["M5", 7.644, 34.134], ["M5", 7.644, 39.534], ["M5", 7.644, 44.934], ["M5", 7.644, 50.334], ["M5", 7.644, 55.734], ["M5", 7.644, 61.134], ["M5", 7.644, 66.534], ["M5", 7.644, 71.934], ["M5", 7.644, 77.334],
    ["M5", 10.620, 1.734], ["M5", 10.620, 7.134], ["M5", 10.620, 12.534], ["M5", 10.620, 17.934], ["M5", 10.620, 23.334], ["M5", 10.620, 28.734], ["M5", 10.620, 34.134], ["M5", 10.620, 39.534], ["M5", 10.620, 44.934], ["M5", 10.620, 50.334], ["M5", 10.620, 55.734], ["M5", 10.620, 61.134], ["M5", 10.620, 66.534], ["M5", 10.620, 71.934], ["M5", 10.620, 77.334],
    ["M5", 13.596, 1.734], ["M5", 13.596, 7.134], ["M5", 13.596, 12.534], ["M5", 13.596, 17.934], ["M5", 13.596, 23.334], ["M5", 13.596, 28.734], ["M5", 13.596, 34.134], ["M5", 13.596, 39.534], ["M5", 13.596, 44.934], ["M5", 13.596, 50.334], ["M5", 13.596, 55.734], ["M5", 13.596, 61.134], ["M5", 13.596, 66.534], ["M5", 13.596, 71.934], ["M5", 13.596, 77.334],
    ["M5", 16.572, 1.734], ["M5", 16.572, 7.134], ["M5", 16.572, 12.534], ["M5", 16.572, 17.934], ["M5", 16.572, 23.334], ["M5", 16.572, 28.734], ["M5", 16.572, 34.134], ["M5", 16.572, 39.534], ["M5", 16.572, 44.934], ["M5", 16.572, 50.334], ["M5", 16.572, 55.734], ["M5", 16.572, 61.134], ["M5", 16.572, 66.534], ["M5", 16.572, 71.934], ["M5", 16.572, 77.334],
    ["M5", 19.548, 1.734], ["M5", 19.548, 7.134], ["M5", 19.548, 12.534], ["M5", 19.548, 17.934], ["M5", 19.548, 23.334], ["M5", 19.548, 28.734], ["M5", 19.548, 34.134], ["M5", 19.548, 39.534], ["M5", 19.548, 44.934], ["M5", 19.548, 50.334], ["M5", 19.548, 55.734], ["M5", 19.548, 61.134], ["M5", 19.548, 66.534], ["M5", 19.548, 71.934], ["M5", 19.548, 77.334],
    ["M5", 22.524, 1.734], ["M5", 22.524, 7.134], ["M5", 22.524, 12.534], ["M5", 22.524, 17.934], ["M5", 22.524, 23.334], ["M5", 22.524, 28.734], ["M5", 22.524, 34.134], ["M5", 22.524, 39.534], ["M5", 22.524, 44.934], ["M5", 22.524, 50.334], ["M5", 22.524, 55.734], ["M5", 22.524, 61.134], ["M5", 22.524, 66.534], ["M5", 22.524, 71.934], ["M5", 22.524, 77.334],
    ["M5", 25.500, 1.734], ["M5", 25.500, 7.134], ["M5", 25.500, 12.534], ["M5", 25.500, 17.934], ["M5", 25.500, 23.334], ["M5", 25.500, 28.734], ["M5", 25.500, 34.134], ["M5", 25.500, 39.534], ["M5", 25.500, 44.934], ["M5", 25.500, 50.334], ["M5", 25.500, 55.734], ["M5", 25.500, 61.134], ["M5", 25.500, 66.534], ["M5", 25.500, 71.934], ["M5", 25.500, 77.334],
    ["M5", 28.476, 1.734], ["M5", 28.476, 7.134], ["M5", 28.476, 12.534], ["M5", 28.476, 17.934], ["M5", 28.476, 23.334], ["M5", 28.476, 28.734], ["M5", 28.476, 34.134], ["M5", 28.476, 39.534], ["M5", 28.476, 44.934], ["M5", 28.476, 50.334], ["M5", 28.476, 55.734], ["M5", 28.476, 61.134], ["M5", 28.476, 66.534], ["M5", 28.476, 71.934], ["M5", 28.476, 77.334],
    ["M5", 31.452, 1.734], ["M5", 31.452, 7.134], ["M5", 31.452, 12.534], ["M5", 31.452, 17.934], ["M5", 31.452, 23.334], ["M5", 31.452, 28.734], ["M5", 31.452, 34.134], ["M5", 31.452, 39.534], ["M5", 31.452, 44.934], ["M5", 31.452, 50.334], ["M5", 31.452, 55.734], ["M5", 31.452, 61.134], ["M5", 31.452, 66.534], ["M5", 31.452, 71.934], ["M5", 31.452, 77.334],
    ["M5", 34.428, 1.734], ["M5", 34.428, 7.134], ["M5", 34.428, 12.534], ["M5", 34.428, 17.934], ["M5", 34.428, 23.334], ["M5", 34.428, 28.734], ["M5", 34.428, 34.134], ["M5", 34.428, 39.534], ["M5", 34.428, 44.934], ["M5", 34.428, 50.334], ["M5", 34.428, 55.734], ["M5", 34.428, 61.134], ["M5", 34.428, 66.534], ["M5", 34.428, 71.934], ["M5", 34.428, 77.334],
    ["M5", 37.404, 1.734], ["M5", 37.404, 7.134], ["M5", 37.404, 12.534], ["M5", 37.404, 17.934], ["M5", 37.404, 23.334], ["M5", 37.404, 28.734], ["M5", 37.404, 34.134], ["M5", 37.404, 39.534], ["M5", 37.404, 44.934], ["M5", 37.404, 50.334], ["M5", 37.404, 55.734], ["M5", 37.404, 61.134], ["M5", 37.404, 66.534], ["M5", 37.404, 71.934], ["M5", 37.404, 77.334],
    ["M5", 40.380, 1.734], ["M5", 40.380, 7.134], ["M5", 40.380, 12.534], ["M5", 40.380, 17.934], ["M5", 40.380, 23.334], ["M5", 40.380, 28.734], ["M5", 40.380, 34.134], ["M5", 40.380, 39.534], ["M5", 40.380, 44.934], ["M5", 40.380, 50.334], ["M5", 40.380, 55.734], ["M5", 40.380, 61.134], ["M5", 40.380, 66.534], ["M5", 40.380, 71.934], ["M5", 40.380, 77.334],
    ["M5", 43.356, 1.734], ["M5", 43.356, 7.134], ["M5", 43.356, 12.534], ["M5", 43.356, 17.934], ["M5", 43.356, 23.334], ["M5", 43.356, 28.734], ["M5", 43.356, 34.134], ["M5", 43.356, 39.534], ["M5", 43.356, 44.934], ["M5", 43.356, 50.334], ["M5", 43.356, 55.734], ["M5", 43.356, 61.134], ["M5", 43.356, 66.534], ["M5", 43.356, 71.934], ["M5", 43.356, 77.334],
    ["M5", 46.332, 1.734], ["M5", 46.332, 7.134], ["M5", 46.332, 12.534], ["M5", 46.332, 17.934], ["M5", 46.332, 23.334], ["M5", 46.332, 28.734], ["M5", 46.332, 34.134], ["M5", 46.332, 39.534], ["M5", 46.332, 44.934], ["M5", 46.332, 50.334], ["M5", 46.332, 55.734], ["M5", 46.332, 61.134], ["M5", 46.332, 66.534], ["M5", 46.332, 71.934], ["M5", 46.332, 77.334],
    ["M5", 49.308, 1.734], ["M5", 49.308, 7.134], ["M5", 49.308, 12.534], ["M5", 49.308, 17.934], ["M5", 49.308, 23.334], ["M5", 49.308, 28.734], ["M5", 49.308, 34.134], ["M5", 49.308, 39.534], ["M5", 49.308, 44.934], ["M5", 49.308, 50.334], ["M5", 49.308, 55.734], ["M5", 49.308, 61.134], ["M5", 49.308, 66.534], ["M5", 49.308, 71.934], ["M5", 49.308, 77.334],
    ["M5", 52.284, 1.734], ["M5", 52.284, 7.134], ["M5", 52.284, 12.534], ["M5", 52.284, 17.934], ["M5", 52.284, 23.334], ["M5", 52.284, 28.734], ["M5", 52.284, 34.134], ["M5", 52.284, 39.534], ["M5", 52.284, 44.934], ["M5", 52.284, 50.334], ["M5", 52.284, 55.734], ["M5", 52.284, 61.134], ["M5", 52.284, 66.534], ["M5", 52.284, 71.934], ["M5", 52.284, 77.334],
    ["M5", 55.260, 1.734], ["M5", 55.260, 7.134], ["M5", 55.260, 12.534], ["M5", 55.260, 17.934], ["M5", 55.260, 23.334], ["M5", 55.260, 28.734], ["M5", 55.260, 34.134], ["M5", 55.260, 39.534], ["M5", 55.260, 44.934], ["M5", 55.260, 50.334], ["M5", 55.260, 55.734], ["M5", 55.260, 61.134], ["M5", 55.260, 66.534], ["M5", 55.260, 71.934], ["M5", 55.260, 77.334],
    ["M5", 58.236, 1.734], ["M5", 58.236, 7.134], ["M5", 58.236, 12.534], ["M5", 58.236, 17.934], ["M5", 58.236, 23.334], ["M5", 58.236, 28.734], ["M5", 58.236, 34.134], ["M5", 58.236, 39.534], ["M5", 58.236, 44.934], ["M5", 58.236, 50.334], ["M5", 58.236, 55.734], ["M5", 58.236, 61.134], ["M5", 58.236, 66.534], ["M5", 58.236, 71.934], ["M5", 58.236, 77.334],
    ["M5", 61.212, 1.734], ["M5", 61.212, 7.134], ["M5", 61.212, 12.534], ["M5", 61.212, 17.934], ["M5", 61.212, 23.334], ["M5", 61.212, 28.734], ["M5", 61.212, 34.134], ["M5", 61.212, 39.534], ["M5", 61.212, 44.934], ["M5", 61.212, 50.334], ["M5", 61.212, 55.734], ["M5", 61.212, 61.134], ["M5", 61.212, 66.534], ["M5", 61.212, 71.934], ["M5", 61.212, 77.334],
    ["M5", 64.188, 1.734], ["M5", 64.188, 7.134], ["M5", 64.188, 12.534], ["M5", 64.188, 17.934], ["M5", 64.188, 23.334], ["M5", 64.188, 28.734], ["M5", 64.188, 34.134], ["M5", 64.188, 39.534], ["M5", 64.188, 44.934], ["M5", 64.188, 50.334], ["M5", 64.188, 55.734], ["M5", 64.188, 61.134], ["M5", 64.188, 66.534], ["M5", 64.188, 71.934], ["M5", 64.188, 77.334],
    ["M5", 67.164, 1.734], ["M5", 67.164, 7.134], ["M5", 67.164, 12.534], ["M5", 67.164, 17.934], ["M5", 67.164, 23.334], ["M5", 67.164, 28.734], ["M5", 67.164, 34.134], ["M5", 67.164, 39.534], ["M5", 67.164, 44.934], ["M5", 67.164, 50.334], ["M5", 67.164, 55.734], ["M5", 67.164, 61.134], ["M5", 67.164, 66.534], ["M5", 67.164, 71.934], ["M5", 67.164, 77.334],
    ["M5", 70.140, 1.734], ["M5", 70.140, 7.134], ["M5", 70.140, 12.534], ["M5", 70.140, 17.934], ["M5", 70.140, 23.334], ["M5", 70.140, 28.734], ["M5", 70.140, 34.134], ["M5", 70.140, 39.534], ["M5", 70.140, 44.934], ["M5", 70.140, 50.334], ["M5", 70.140, 55.734], ["M5", 70.140, 61.134], ["M5", 70.140, 66.534], ["M5", 70.140, 71.934], ["M5", 70.140, 77.334],
]
sources.VSS = [
    ["M5", 1.500, 1.350], ["M5", 1.500, 6.750], ["M5", 1.500, 12.150], ["M5", 1.500, 17.550], ["M5", 1.500, 22.950], ["M5", 1.500, 28.350], ["M5", 1.500, 33.750], ["M5", 1.500, 39.150], ["M5", 1.500, 44.550], ["M5", 1.500, 49.950], ["M5", 1.500, 55.350], ["M5", 1.500, 60.750], ["M5", 1.500, 66.150], ["M5", 1.500, 71.550], ["M5", 1.500, 76.950],
    ["M5", 4.476, 1.350], ["M5", 4.476, 6.750], ["M5", 4.476, 12.150], ["M5", 4.476, 17.550], ["M5", 4.476, 22.950], ["M5", 4.476, 28.350], ["M5", 4.476, 33.750], ["M5", 4.476, 39.150], ["M5", 4.476, 44.550], ["M5", 4.476, 49.950], ["M5", 4.476, 55.350], ["M5", 4.476, 60.750], ["M5", 4.476, 66.150], ["M5", 4.476, 71.550], ["M5", 4.476, 76.950],
    ["M5", 7.452, 1.350], ["M5", 7.452, 6.750], ["M5", 7.452, 12.150], ["M5", 7.452, 17.550], ["M5", 7.452, 22.950], ["M5", 7.452, 28.350], ["M5", 7.452, 33.750], ["M5", 7.452, 39.150], ["M5", 7.452, 44.550], ["M5", 7.452, 49.950], ["M5", 7.452, 55.350], ["M5", 7.452, 60.750], ["M5", 7.452, 66.150], ["M5", 7.452, 71.550], ["M5", 7.452, 76.950],
    ["M5", 10.428, 1.350], ["M5", 10.428, 6.750], ["M5", 10.428, 12.150], ["M5", 10.428, 17.550], ["M5", 10.428, 22.950], ["M5", 10.428, 28.350], ["M5", 10.428, 33.750], ["M5", 10.428, 39.150], ["M5", 10.428, 44.550], ["M5", 10.428, 49.950], ["M5", 10.428, 55.350], ["M5", 10.428, 60.750], ["M5", 10.428, 66.150], ["M5", 10.428, 71.550], ["M5", 10.428, 76.950],
    ["M5", 13.404, 1.350], ["M5", 13.404, 6.750], ["M5", 13.404, 12.150], ["M5", 13.404, 17.550], ["M5", 13.404, 22.950], ["M5", 13.404, 28.350], ["M5", 13.404, 33.750], ["M5", 13.404, 39.150], ["M5", 13.404, 44.550], ["M5", 13.404, 49.950], ["M5", 13.404, 55.350], ["M5", 13.404, 60.750], ["M5", 13.404, 66.150], ["M5", 13.404, 71.550], ["M5", 13.404, 76.950],
    ["M5", 16.380, 1.350], ["M5", 16.380, 6.750], ["M5", 16.380, 12.150], ["M5", 16.380, 17.550], ["M5", 16.380, 22.950], ["M5", 16.380, 28.350], ["M5", 16.380, 33.750], ["M5", 16.380, 39.150], ["M5", 16.380, 44.550], ["M5", 16.380, 49.950], ["M5", 16.380, 55.350], ["M5", 16.380, 60.750], ["M5", 16.380, 66.150], ["M5", 16.380, 71.550], ["M5", 16.380, 76.950],
    ["M5", 19.356, 1.350], ["M5", 19.356, 6.750], ["M5", 19.356, 12.150], ["M5", 19.356, 17.550], ["M5", 19.356, 22.950], ["M5", 19.356, 28.350], ["M5", 19.356, 33.750], ["M5", 19.356, 39.150], ["M5", 19.356, 44.550], ["M5", 19.356, 49.950], ["M5", 19.356, 55.350], ["M5", 19.356, 60.750], ["M5", 19.356, 66.150], ["M5", 19.356, 71.550], ["M5", 19.356, 76.950],
    ["M5", 22.332, 1.350], ["M5", 22.332, 6.750], ["M5", 22.332, 12.150], ["M5", 22.332, 17.550], ["M5", 22.332, 22.950], ["M5", 22.332, 28.350], ["M5", 22.332, 33.750], ["M5", 22.332, 39.150], ["M5", 22.332, 44.550], ["M5", 22.332, 49.950], ["M5", 22.332, 55.350], ["M5", 22.332, 60.750], ["M5", 22.332, 66.150], ["M5", 22.332, 71.550], ["M5", 22.332, 76.950],
    ["M5", 25.308, 1.350], ["M5", 25.308, 6.750], ["M5", 25.308, 12.150], ["M5", 25.308, 17.550], ["M5", 25.308, 22.950], ["M5", 25.308, 28.350], ["M5", 25.308, 33.750], ["M5", 25.308, 39.150], ["M5", 25.308, 44.550], ["M5", 25.308, 49.950], ["M5", 25.308, 55.350], ["M5", 25.308, 60.750], ["M5", 25.308, 66.150], ["M5", 25.308, 71.550], ["M5", 25.308, 76.950],
    ["M5", 28.284, 1.350], ["M5", 28.284, 6.750], ["M5", 28.284, 12.150], ["M5", 28.284, 17.550], ["M5", 28.284, 22.950], ["M5", 28.284, 28.350], ["M5", 28.284, 33.750], ["M5", 28.284, 39.150], ["M5", 28.284, 44.550], ["M5", 28.284, 49.950], ["M5", 28.284, 55.350], ["M5", 28.284, 60.750], ["M5", 28.284, 66.150], ["M5", 28.284, 71.550], ["M5", 28.284, 76.950],
    ["M5", 31.260, 1.350], ["M5", 31.260, 6.750], ["M5", 31.260, 12.150], ["M5", 31.260, 17.550], ["M5", 31.260, 22.950], ["M5", 31.260, 28.350], ["M5", 31.260, 33.750], ["M5", 31.260, 39.150], ["M5", 31.260, 44.550], ["M5", 31.260, 49.950], ["M5", 31.260, 55.350], ["M5", 31.260, 60.750], ["M5", 31.260, 66.150], ["M5", 31.260, 71.550], ["M5", 31.260, 76.950],
    ["M5", 34.236, 1.350], ["M5", 34.236, 6.750], ["M5", 34.236, 12.150], ["M5", 34.236, 17.550], ["M5", 34.236, 22.950], ["M5", 34.236, 28.350], ["M5", 34.236, 33.750], ["M5", 34.236, 39.150], ["M5", 34.236, 44.550], ["M5", 34.236, 49.950], ["M5", 34.236, 55.350], ["M5", 34.236, 60.750], ["M5", 34.236, 66.150], ["M5", 34.236, 71.550], ["M5", 34.236, 76.950],
    ["M5", 37.212, 1.350], ["M5", 37.212, 6.750], ["M5", 37.212, 12.150], ["M5", 37.212, 17.550], ["M5", 37.212, 22.950], ["M5", 37.212, 28.350], ["M5", 37.212, 33.750], ["M5", 37.212, 39.150], ["M5", 37.212, 44.550], ["M5", 37.212, 49.950], ["M5", 37.212, 55.350], ["M5", 37.212, 60.750], ["M5", 37.212, 66.150], ["M5", 37.212, 71.550], ["M5", 37.212, 76.950],
    ["M5", 40.188, 1.350], ["M5", 40.188, 6.750], ["M5", 40.188, 12.150], ["M5", 40.188, 17.550], ["M5", 40.188, 22.950], ["M5", 40.188, 28.350], ["M5", 40.188, 33.750], ["M5", 40.188, 39.150], ["M5", 40.188, 44.550], ["M5", 40.188, 49.950], ["M5", 40.188, 55.350], ["M5", 40.188, 60.750], ["M5", 40.188, 66.150], ["M5", 40.188, 71.550], ["M5", 40.188, 76.950],
    ["M5", 43.164, 1.350], ["M5", 43.164, 6.750], ["M5", 43.164, 12.150], ["M5", 43.164, 17.550], ["M5", 43.164, 22.950], ["M5", 43.164, 28.350], ["M5", 43.164, 33.750], ["M5", 43.164, 39.150], ["M5", 43.164, 44.550], ["M5", 43.164, 49.950], ["M5", 43.164, 55.350], ["M5", 43.164, 60.750], ["M5", 43.164, 66.150], ["M5", 43.164, 71.550], ["M5", 43.164, 76.950],
    ["M5", 46.140, 1.350], ["M5", 46.140, 6.750], ["M5", 46.140, 12.150], ["M5", 46.140, 17.550], ["M5", 46.140, 22.950], ["M5", 46.140, 28.350], ["M5", 46.140, 33.750], ["M5", 46.140, 39.150], ["M5", 46.140, 44.550], ["M5", 46.140, 49.950], ["M5", 46.140, 55.350], ["M5", 46.140, 60.750], ["M5", 46.140, 66.150], ["M5", 46.140, 71.550], ["M5", 46.140, 76.950],
    ["M5", 49.116, 1.350], ["M5", 49.116, 6.750], ["M5", 49.116, 12.150], ["M5", 49.116, 17.550], ["M5", 49.116, 22.950], ["M5", 49.116, 28.350], ["M5", 49.116, 33.750], ["M5", 49.116, 39.150], ["M5", 49.116, 44.550], ["M5", 49.116, 49.950], ["M5", 49.116, 55.350], ["M5", 49.116, 60.750], ["M5", 49.116, 66.150], ["M5", 49.116, 71.550], ["M5", 49.116, 76.950],
    ["M5", 52.092, 1.350], ["M5", 52.092, 6.750], ["M5", 52.092, 12.150], ["M5", 52.092, 17.550], ["M5", 52.092, 22.950], ["M5", 52.092, 28.350], ["M5", 52.092, 33.750], ["M5", 52.092, 39.150], ["M5", 52.092, 44.550], ["M5", 52.092, 49.950], ["M5", 52.092, 55.350], ["M5", 52.092, 60.750], ["M5", 52.092, 66.150], ["M5", 52.092, 71.550], ["M5", 52.092, 76.950],
    ["M5", 55.068, 1.350], ["M5", 55.068, 6.750], ["M5", 55.068, 12.150], ["M5", 55.068, 17.550], ["M5", 55.068, 22.950], ["M5", 55.068, 28.350], ["M5", 55.068, 33.750], ["M5", 55.068, 39.150], ["M5", 55.068, 44.550], ["M5", 55.068, 49.950], ["M5", 55.068, 55.350], ["M5", 55.068, 60.750], ["M5", 55.068, 66.150], ["M5", 55.068, 71.550], ["M5", 55.068, 76.950],
    ["M5", 58.044, 1.350], ["M5", 58.044, 6.750], ["M5", 58.044, 12.150], ["M5", 58.044, 17.550], ["M5", 58.044, 22.950], ["M5", 58.044, 28.350], ["M5", 58.044, 33.750], ["M5", 58.044, 39.150], ["M5", 58.044, 44.550], ["M5", 58.044, 49.950], ["M5", 58.044, 55.350], ["M5", 58.044, 60.750], ["M5", 58.044, 66.150], ["M5", 58.044, 71.550], ["M5", 58.044, 76.950],
    ["M5", 61.020, 1.350], ["M5", 61.020, 6.750], ["M5", 61.020, 12.150], ["M5", 61.020, 17.550], ["M5", 61.020, 22.950], ["M5", 61.020, 28.350], ["M5", 61.020, 33.750], ["M5", 61.020, 39.150], ["M5", 61.020, 44.550], ["M5", 61.020, 49.950], ["M5", 61.020, 55.350], ["M5", 61.020, 60.750], ["M5", 61.020, 66.150], ["M5", 61.020, 71.550], ["M5", 61.020, 76.950],
    ["M5", 63.996, 1.350], ["M5", 63.996, 6.750], ["M5", 63.996, 12.150], ["M5", 63.996, 17.550], ["M5", 63.996, 22.950], ["M5", 63.996, 28.350], ["M5", 63.996, 33.750], ["M5", 63.996, 39.150], ["M5", 63.996, 44.550], ["M5", 63.996, 49.950], ["M5", 63.996, 55.350], ["M5", 63.996, 60.750], ["M5", 63.996, 66.150], ["M5", 63.996, 71.550], ["M5", 63.996, 76.950],
    ["M5", 66.972, 1.350], ["M5", 66.972, 6.750], ["M5", 66.972, 12.150], ["M5", 66.972, 17.550], ["M5", 66.972, 22.950], ["M5", 66.972, 28.350], ["M5", 66.972, 33.750], ["M5", 66.972, 39.150], ["M5", 66.972, 44.550], ["M5", 66.972, 49.950], ["M5", 66.972, 55.350], ["M5", 66.972, 60.750], ["M5", 66.972, 66.150], ["M5", 66.972, 71.550], ["M5", 66.972, 76.950],
    ["M5", 69.948, 1.350], ["M5", 69.948, 6.750], ["M5", 69.948, 12.150], ["M5", 69.948, 17.550], ["M5", 69.948, 22.950], ["M5", 69.948, 28.350], ["M5", 69.948, 33.750], ["M5", 69.948, 39.150], ["M5", 69.948, 44.550], ["M5", 69.948, 49.950], ["M5", 69.948, 55.350], ["M5", 69.948, 60.750], ["M5", 69.948, 66.150], ["M5", 69.948, 71.550], ["M5", 69.948, 76.950],
]
