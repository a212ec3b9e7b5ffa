# Ulysses-DIR slice partition, tested where it stands in the top's bench
include = "signoff/ulysses_slice.limits.toml"
design = "designs/ulysses_slice.json"

[files]
synth = "build/ulysses_slice/synth/synth.v"
def = "build/ulysses_slice/final/final.def"
gds = "build/ulysses_slice/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ulysses_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulysses_slice_shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.sv"]

# slice budget: 70% of the period outside the slice, the same in all four placements
[[timing.port]]
name = ["bus_*", "slice_*"]
modes = ["func"]
input_ns = [0.0, 0.778]
output_ns = [0.0, 0.778]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# the top's RTL around the slice in the bench
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]
