# DESIGN
read_db $::env(ECO_BASE)/final.odb
set block [ord::get_db_block]
set out $::env(ECO_DIR)
set moves [expr {[info exists ::env(ECO_TOY_MOVES)] ? $::env(ECO_TOY_MOVES) : 12}]
file mkdir $out

# AREA
# The edit is centred on the median place of the u_side cells.
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {![string match u_side.* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
}
set cx [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
set cy [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
set reach [expr {15 * [$block getDbUnitsPerMicron]}]
puts "toy edit: centre ($cx, $cy), reach $reach"

# CANDIDATES
# Plain routed signal nets with one driver and at least two loads off the scan pins, all inside the
# reach, nearest to the centre first.
proc plain_net {net} {
    if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} { return 0 }
    if {[$net getNonDefaultRule] ne "NULL" || [$net getWire] eq "NULL" || [llength [$net getBTerms]]} { return 0 }
    return 1
}
set candidates {}
foreach net [$block getNets] {
    if {![plain_net $net]} continue
    set drivers 0
    set loads {}
    set near 1
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $cx) > $reach || abs($y - $cy) > $reach} { set near 0; break }
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE}} {
            lappend loads $iterm
        }
    }
    if {!$near || $drivers != 1 || [llength $loads] < 2} continue
    set box [[$net getWire] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $cx) + abs(([$box yMin] + [$box yMax]) / 2 - $cy)}]
    lappend candidates [list $net $loads $distance]
}
set candidates [lsort -integer -index 2 $candidates]
puts "toy edit: [llength $candidates] candidate nets"

# MOVES
# Each move takes one load of a source net onto the nearest unused candidate that the load's own
# cell does not drive, so every net is touched once.
proc pin_place {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    return [list $x $y]
}
set used {}
set touched {}
foreach entry $candidates {
    if {[llength $touched] >= 2 * $moves} break
    lassign $entry source loads
    if {[dict exists $used [$source getName]]} continue
    set load [lindex $loads end]
    lassign [pin_place $load] lx ly
    set best ""
    set best_distance 0
    foreach other $candidates {
        set target [lindex $other 0]
        if {$target eq $source || [dict exists $used [$target getName]]} continue
        set own 0
        foreach iterm [$target getITerms] {
            if {[$iterm getInst] eq [$load getInst]} { set own 1 }
        }
        if {$own} continue
        set box [[$target getWire] getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $lx) + abs(([$box yMin] + [$box yMax]) / 2 - $ly)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $target
            set best_distance $distance
        }
    }
    if {$best eq ""} continue
    puts "toy edit: [[$load getInst] getName]/[[$load getMTerm] getName] from [$source getName] to [$best getName]"
    $load disconnect
    $load connect $best
    dict set used [$source getName] 1
    dict set used [$best getName] 1
    lappend touched $source $best
}

# WIRES OF THE TOUCHED NETS
foreach net $touched { odb::dbWire_destroy [$net getWire] }
set list [open $out/touched_nets.txt w]
foreach net $touched { puts $list [$net getName] }
close $list
puts "toy edit: [llength $touched] nets touched"

write_db $out/1_edit.odb
write_def $out/1_edit.def
