# A slice with spare cells spoiled three ways; the spare items must fail on each.
set block [ord::get_db_block]

set gates [lsort [lmap inst [$block getInsts] {
    expr {[regexp {^spare_[a-z]+[0-9]+_(inv|nand|nor|xor|aoi|oai)[0-9]*$} [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {![llength $gates]} {
    error "no spare gates to spoil"
}

# a gate taken out of the first group
set removed [lindex $gates 0]
regexp {^(spare_[a-z]+[0-9]+)_} $removed -> spoiled
odb::dbInst_destroy [$block findInst $removed]
puts "removed $removed"

# an input of a gate of another group left open
foreach name $gates {
    if {[string match ${spoiled}_* $name]} continue
    regexp {^(spare_[a-z]+[0-9]+)_} $name -> group
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "${group}_low"} {
            $iterm disconnect
            puts "disconnected $name/[[$iterm getMTerm] getName] from ${group}_low"
            break
        }
    }
    break
}

# a spare flop moved onto the leaf of one busy-table entry's clock gate
set flop [$block findInst spare_pipeline0_ff]
set entry [lindex [lsort [lmap inst [$block getInsts] {
    expr {[string match {u_busy.g_entry*entry_line*} [$inst getName]] ? [$inst getName] : [continue]}
}]] 0]
if {$flop eq "NULL" || $entry eq ""} {
    error "no spare flop or busy-table entry to spoil"
}
set leaf [[[$block findInst $entry] findITerm CLK] getNet]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $leaf
puts "moved [$flop getName]/CLK to [$leaf getName], the leaf of $entry"
