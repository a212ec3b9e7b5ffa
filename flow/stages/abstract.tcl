# LEF abstract of the routed block for the level above
source flow/lib.tcl

read_kit
read_db $flow(results)/final/final.odb

# Every layer that the block uses (M1 to M5) is blocked over its outline,
# so the level above crosses it on M6 and higher only.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUTPUT)
