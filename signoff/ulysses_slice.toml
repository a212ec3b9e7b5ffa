# Ulysses-DIR slice partition, tested where it stands in the top's bench
include = ["signoff/ulysses_slice.limits.toml", "signoff/ulysses_slice.common.toml"]
design = "designs/ulysses_slice.json"

[files]
synth = "build/ulysses_slice/synth.v"
def = "build/ulysses_slice/final/final.def"
gds = "build/ulysses_slice/final/final.gds"
