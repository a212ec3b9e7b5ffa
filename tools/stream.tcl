# GDS of a routed database, with the kit's cell layouts copied in unchanged
read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_db $::env(STREAM_DATABASE)

write_gds -tech $::env(STREAM_TECH) -cells $::env(STREAM_CELLS) -allow_empty $::env(STREAM_EMPTY) \
    $::env(STREAM_GDS)
