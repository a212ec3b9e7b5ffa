# Every failing endpoint of a timing run, after the run's own script
foreach name {ENDPOINT_SCRIPT ENDPOINT_OUTPUT ENDPOINT_PATHS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL inputs: $name is not set"
        exit 1
    }
}

# The flow's timing script, as it stands, leaves the design timed.
source $::env(ENDPOINT_SCRIPT)

proc reference {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    get_property [get_cells -of_objects $pin] ref_name
}

proc clock_name {clock} {
    expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}
}

# A register's name without its bit and the synthesis suffix, and the
# module path above it, so that one bus counts once
proc register {name} {
    regsub {/[^/]+$} $name {} name
    regsub {\$_[A-Z0-9_]+_$} $name {} name
    regsub -all {\[[0-9]+\]} $name {} name
    return $name
}

proc module {name} {
    set name [register $name]
    if {[string first / $name] < 0 && [string first . $name] < 0} {
        return port
    }
    regsub {\.[^./]+$} $name {} name
    return $name
}

# One line per failing endpoint, and the worst path in full for each new
# pair of start register and end module
set listing [open $::env(ENDPOINT_OUTPUT) w]
file delete $::env(ENDPOINT_PATHS)
puts $listing "script $::env(ENDPOINT_SCRIPT)"

# The failing endpoints found must number exactly what the timer counts,
# or the list is cut short.
set limit 1000000
foreach delay {max min} {
    set check [dict get {max setup min hold} $delay]
    set expected [sta::endpoint_violation_count $delay]
    set found [dict create]
    set pairs [dict create]
    foreach path_end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count $limit \
            -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
        set slack [get_property $path_end slack]
        if {$slack >= 0} continue
        set start [get_property $path_end startpoint]
        set end [get_property $path_end endpoint]
        set end_name [get_full_name $end]
        if {[dict exists $found $end_name]} continue
        dict set found $end_name 1
        set start_name [get_full_name $start]
        puts $listing [format "endpoint %s %.2f %s %s %s %s %s %s" $check $slack \
            $start_name [reference $start] $end_name [reference $end] \
            [clock_name [get_property $path_end startpoint_clock]] \
            [clock_name [get_property $path_end endpoint_clock]]]
        set pair "[register $start_name] [module $end_name]"
        if {[dict exists $pairs $pair]} continue
        dict set pairs $pair 1
        set channel [open $::env(ENDPOINT_PATHS) a]
        puts $channel "\npath $check $pair"
        close $channel
        report_checks -path_delay $delay -to $end -format full_clock_expanded \
            -fields {capacitance slew fanout} -digits 1 >> $::env(ENDPOINT_PATHS)
    }
    puts $listing "count $check [dict size $found] timer $expected"
    puts "failing endpoints, $check: [dict size $found] listed, $expected counted by the timer"
}
close $listing
