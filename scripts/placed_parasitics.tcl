# Wire estimates of a placed level, written as SPEF for flat timing
source flow/lib.tcl
if {![file isfile $::env(PARASITICS_DB)]} {
    puts "FAIL inputs: no placed database $::env(PARASITICS_DB)"
    exit 1
}
read_kit
read_db $::env(PARASITICS_DB)
source $flow(kit)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(PARASITICS_SPEF)
