# ulysses_dir LEF abstract for the level above
source flow/lib.tcl

read_kit
read_db $flow(results)/final/final.odb

# Every layer that the top uses (M1 to M9) is blocked over its outline.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUTPUT)
