# Ulysses-DIR top level with four hardened slices
include = "signoff/ulysses_dir.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ulysses_dir/synth.v"
def = "build/ulysses_dir/final/final.def"
gds = "build/ulysses_dir/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ulysses_dir.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulysses_dir_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.sv"]

[[macro]]
name = "ulysses_slice"
lef = "build/ulysses_slice/views/ulysses_slice.lef"
gds = "build/ulysses_slice/final/final.gds"
lib = { slow = "build/ulysses_slice/views/ulysses_slice_SS.lib", fast = "build/ulysses_slice/views/ulysses_slice_FF.lib", typical = "build/ulysses_slice/views/ulysses_slice_TT.lib" }

# drivers and loads of the neighbours, every port and both modes
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# the main reset pin, asynchronous, budgeted like the router port it sits with
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.445]

# test ports: the tester's budget, 40% of the clock that times each chain
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# scan shift at 10 ns: the tester takes 45% of the period on every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and caught by reset_sync in their own domain"
