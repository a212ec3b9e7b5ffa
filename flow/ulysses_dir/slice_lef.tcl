# Slice abstract for the top: outline, west-edge pins and blocked layers
source flow/lib.tcl

read_kit
read_db $::env(VIEW_SOURCE)

# Every layer the slice uses (M1 to M5) is blocked over its whole outline,
# so the top can route only M6 and M7 across it.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUTPUT)
