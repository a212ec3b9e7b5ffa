# Ulysses-DIR top level with four hardened slices, release 1.0 (top-final-5)
include = ["signoff/ulysses_dir.limits.toml", "signoff/ulysses_dir.common.toml"]

[files]
synth = "build/ulysses_dir/synth.v"
def = "build/ulysses_dir/final/final.def"
gds = "build/ulysses_dir/final/final.gds"

