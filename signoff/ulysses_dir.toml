# Ulysses-DIR top level with four hardened slices, release 1.0 (top-final-5)
include = ["signoff/ulysses_dir.limits.toml", "signoff/ulysses_dir.common.toml"]
design = "design.json"

[files]
synth = "build/ulysses_dir/synth.v"
def = "build/ulysses_dir/final/final.def"
gds = "build/ulysses_dir/final/final.gds"

# the released slice (release 1.0)
[[macro]]
name = "ulysses_slice"
lef = "build/ulysses_slice/views/ulysses_slice.lef"
gds = "build/ulysses_slice/final/final.gds"
lib = { slow = "build/ulysses_slice/views/ulysses_slice_SS.lib", fast = "build/ulysses_slice/views/ulysses_slice_FF.lib", typical = "build/ulysses_slice/views/ulysses_slice_TT.lib" }

