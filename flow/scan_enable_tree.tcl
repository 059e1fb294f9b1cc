set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm scan_en]
set port_net [$port getNet]

# LEVELS
# Sizes are from placement estimates at SS. A BUFx16f leaf of 40 flops gave 69 ps at the SE pins, where
# BUFx12f gave 82 ps and BUFx8 113 ps. A BUFx12f branch of 12 leaves over 60 um gave 77 ps at the
# leaves, and BUFx8 101 ps.
set leaf_load 40
set leaf_span 30.0
set leaf_cell BUFx16f_ASAP7_75t_R
set inverter_cell INVx4_ASAP7_75t_R
set branch_load 12
set branch_span 60.0
set branch_cell BUFx12f_ASAP7_75t_R
set trunk_load 6
set trunk_span 150.0
set trunk_cell BUFx12f_ASAP7_75t_R
set halo 2.0

set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

proc group_centre {group} {
    set x 0.0
    set y 0.0
    foreach sink $group {
        set x [expr {$x + [lindex $sink 1] / [llength $group]}]
        set y [expr {$y + [lindex $sink 2] / [llength $group]}]
    }
    list $x $y
}

# Groups around a macro can have their centre inside it or its halo, so such a cell goes to the nearest
# side of the halo instead of being left for the legalizer to push out.
proc clear_of_macros {x y} {
    set margin [expr {$::halo + 1.0}]
    foreach box $::keepouts {
        lassign $box left bottom right top
        if {$x <= $left - $margin || $x >= $right + $margin || $y <= $bottom - $margin || $y >= $top + $margin} continue
        set moves [list [list [expr {$x - $left + $margin}] [expr {$left - $margin}] $y] \
            [list [expr {$right + $margin - $x}] [expr {$right + $margin}] $y] \
            [list [expr {$y - $bottom + $margin}] $x [expr {$bottom - $margin}]] \
            [list [expr {$top + $margin - $y}] $x [expr {$top + $margin}]]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    list $x $y
}

proc bisect {group parts} {
    if {$parts <= 1} { return [list $group] }
    set xs [lmap sink $group { lindex $sink 1 }]
    set ys [lmap sink $group { lindex $sink 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $group]
    set first [expr {$parts / 2}]
    set cut [expr {round([llength $sorted] * $first / double($parts))}]
    concat [bisect [lrange $sorted 0 $cut-1] $first] [bisect [lrange $sorted $cut end] [expr {$parts - $first}]]
}

# Sinks are {iterm x y}. A group is cut into as many equal parts as its load needs, then halved along
# its longer side while its half perimeter is over the span.
proc split_sinks {group load span_limit} {
    set xs [lmap sink $group { lindex $sink 1 }]
    set ys [lmap sink $group { lindex $sink 2 }]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set parts [expr {int(ceil([llength $group] / double($load)))}]
    if {$parts > 1} { return [concat {*}[lmap part [bisect $group $parts] { split_sinks $part $load $span_limit }]] }
    if {[llength $group] == 1 || $span <= $span_limit} { return [list $group] }
    concat {*}[lmap half [bisect $group 2] { split_sinks $half $load $span_limit }]
}

# Each group gets one cell at its centre, and the cells' inputs are the sinks of the level above. A net
# takes its cell's name with net added: a net named exactly like an instance is read back from a SPEF
# file as that instance's pins, and its parasitics are lost.
proc drive_groups {groups cell name} {
    set master [[ord::get_db] findMaster $cell]
    set inputs {}
    foreach group $groups {
        set inst [odb::dbInst_create $::block $master ${name}_[expr {[incr ::tree_index($name)] - 1}]_]
        set net [odb::dbNet_create $::block [$inst getName]net]
        [$inst findITerm Y] connect $net
        foreach sink $group { [lindex $sink 0] connect $net }
        lassign [clear_of_macros {*}[group_centre $group]] x y
        $inst setLocation [expr {round($x * $::dbu - [$master getWidth] / 2)}] [expr {round($y * $::dbu - [$master getHeight] / 2)}]
        $inst setPlacementStatus PLACED
        lappend inputs [list [$inst findITerm A] $x $y]
    }
    return $inputs
}

# LOADS
# The placer has buffered the port net already (about 1,300 cells). Those buffers and inverters go, and
# each load keeps its polarity: the SE pins take scan_en itself, the bank muxes its inverse, as synthesis
# left them.
set loads {}
set inverted {}
set old {}
set pending [list [list $port_net 0]]
while {[llength $pending]} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            lappend old $inst
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend pending [list $output [expr {[string match INV* $master] ? 1 - $parity : $parity}]] }
        } elseif {$parity} {
            lappend inverted $iterm
        } else {
            lappend loads $iterm
        }
    }
}
foreach iterm [concat $loads $inverted] { $iterm disconnect }
foreach inst $old {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    odb::dbInst_destroy $inst
}

# LEAVES
# The clock gates are placed again at the tree stage, where their test pins move to the nearest leaf.
# They stay out of the groups here, so that no leaf is left without a load then, and join the leaf
# nearest to them.
set flops {}
set gates {}
foreach iterm $loads {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { lappend gates $iterm } else { lappend flops $iterm }
}
set leaves [drive_groups [split_sinks [lmap iterm $flops { list $iterm {*}[pin_xy $iterm] }] $leaf_load $leaf_span] \
    $leaf_cell scan_en_leaf]
foreach iterm $gates {
    lassign [pin_xy $iterm] x y
    set distances [lmap leaf $leaves { list [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}] [lindex $leaf 0] }]
    $iterm connect [[[[lindex [lsort -real -index 0 $distances] 0 1] getInst] findITerm Y] getNet]
}
if {[llength $inverted]} {
    lappend leaves {*}[drive_groups [split_sinks [lmap iterm $inverted { list $iterm {*}[pin_xy $iterm] }] \
        $leaf_load $leaf_span] $inverter_cell scan_en_inverter]
}

# BRANCHES
set level [drive_groups [split_sinks $leaves $branch_load $branch_span] $branch_cell scan_en_branch]

# TRUNK
# Near the top the groups lie further apart than the span, and the split then leaves every sink alone.
# Such a level is halved instead, so the last nets have two loads about 100 um from their driver.
while {[llength $level] > 1} {
    set groups [split_sinks $level $trunk_load $trunk_span]
    if {[llength $groups] == [llength $level]} {
        set groups [expr {[llength $level] > 2 ? [bisect $level 2] : [list $level]}]
    }
    set level [drive_groups $groups $trunk_cell scan_en_trunk]
}

# The port's own buffer stands at the pin on the south edge and drives the root, which the groups put in
# the middle of the band.
set box [$port getBBox]
set pin [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[[$block getCoreArea] yMin] / double($dbu) + 1.0}]]
set level [drive_groups [list [list [list [lindex $level 0 0] {*}$pin]]] $trunk_cell scan_en_trunk]
[lindex $level 0 0] connect $port_net

# KEEP OUT OF REPAIR
# Every cell and net of the tree, the port net too, is fixed, so repair and the placer's buffering in the
# later stages neither resize nor rebuffer it.
set tree [get_cells scan_en_*]
set_dont_touch $tree
set_dont_touch [get_nets -of_objects [get_pins -of_objects $tree -filter "direction == output"]]
set_dont_touch [get_nets scan_en]

set counts {}
foreach cell $tree { dict incr counts "[lindex [split [get_name $cell] _] 2] [get_property $cell ref_name]" }
puts "scan_enable_tree: [llength $old] buffers and inverters removed; [llength $flops] flop and [llength $gates] gate SE pins, [llength $inverted] inverted loads"
puts "scan_enable_tree: [join [lmap {key count} $counts { format "%s %d" $key $count }] {, }]"
