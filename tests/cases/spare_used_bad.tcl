# The release 1.5 slice with its used spares spoiled three ways; the spare
# items must fail on each.
set block [ord::get_db_block]
proc plan_used {plan} {
    source $plan
    return $window(used)
}
set used [plan_used $::env(CHECK_SPARE_USED)]
set gates [lmap name $used {expr {[string match *_ff $name] ? [continue] : $name}}]
set flops [lmap name $used {expr {[string match *_ff $name] ? $name : [continue]}}]
if {![llength $gates] || ![llength $flops]} {
    error "the plan names no used gate or flop"
}

# a used gate's input put back on its group's low net
set gate [$block findInst [lindex $gates 0]]
regexp {^(spare_[a-z]+[0-9]+)_} [$gate getName] -> group
set input [lindex [lmap iterm [$gate getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}] 0]
$input disconnect
$input connect [$block findNet ${group}_low]
puts "tied [$gate getName]/[[$input getMTerm] getName] to ${group}_low"

# a free gate of the same group joined to the used gate's output net
set output [lindex [lmap iterm [$gate getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]}}] 0]
set free [$block findInst ${group}_aoi]
set pin [$free findITerm A1]
$pin disconnect
$pin connect [$output getNet]
puts "joined [$free getName]/A1 to [[$output getNet] getName]"

# the used flop taken off its chain: its scan input back on its low net
set flop [$block findInst [lindex $flops 0]]
regexp {^(spare_[a-z]+[0-9]+)_} [$flop getName] -> group
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect [$block findNet ${group}_low]
puts "tied [$flop getName]/SI to ${group}_low"
