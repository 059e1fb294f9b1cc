set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set chains 12

proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc mean_point {members} {
    set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
    list $x $y
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# LEAVES
# The clock is propagated for the arrivals alone. Repair below reads the constraints again.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaves {}
set arrivals {}
set total 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $scan} continue
    # An unused spare flop has its clock on its cluster's tie net and stays off the chains.
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [string match spare_*_tie0 [$clock getName]]} continue
    set driver [net_driver $clock]
    if {$driver eq ""} { error "scan_restitch: [$inst getName] has no clock driver" }
    set leaf [[$driver getInst] getName]
    if {![dict exists $arrivals $leaf]} {
        dict set arrivals $leaf [get_property [sta::db_to_sta_pin $driver] arrival_max_rise]
    }
    dict lappend leaves $leaf [list {*}[box_centre [$inst getBBox]] $inst]
    incr total
}

# PINS
set inputs {}
set outputs {}
for {set index 0} {$index < $chains} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$block findInst scan_out_buffer_$index] eq "NULL"} {
        error "scan_restitch: chain $index has no scan_in, scan_out or scan_out_buffer_$index"
    }
    lappend inputs [box_centre [$scan_in getBBox]]
    lappend outputs [box_centre [$scan_out getBBox]]
}

# WEDGES
# The scan_in pins sit together in the southwest corner and the scan_out pins near the middle of the
# south edge, so the leaves are cut into wedges around the point midway between the two groups and
# each chain runs out along its wedge and back. The leaf where two wedges meet is divided between
# them, which keeps the chains within one flop of each other.
lassign [mean_point [concat $inputs $outputs]] apex_x apex_y
proc bearing {x y} { expr {atan2($y - $::apex_y, $x - $::apex_x)} }

set order {}
dict for {leaf members} $leaves {
    lappend order [list [bearing {*}[mean_point $members]] $leaf]
}
set pieces [lrepeat $chains {}]
set chain 0
set room [expr {$total / $chains}]
foreach item [lsort -real -decreasing -index 0 $order] {
    set leaf [lindex $item 1]
    set members [lsort -real -decreasing -index 3 [lmap member [dict get $leaves $leaf] {
        list {*}$member [bearing [lindex $member 0] [lindex $member 1]]
    }]]
    while {[llength $members]} {
        if {$room == 0} {
            incr chain
            set room [expr {($chain + 1) * $total / $chains - $chain * $total / $chains}]
        }
        set taken [lrange $members 0 $room-1]
        lset pieces $chain [linsert [lindex $pieces $chain] end [list $leaf $taken]]
        incr room -[llength $taken]
        set members [lrange $members [llength $taken] end]
    }
}
if {$chain != $chains - 1 || $room != 0} { error "scan_restitch: $total flops do not fill $chains chains" }

# Wedges take the scan_in pins from west to east, as the strips of the first stitch do.
set ports {}
for {set index 0} {$index < $chains} {incr index} { lappend ports [list $index [lindex $inputs $index 0]] }
set ports [lmap item [lsort -real -index 1 $ports] { lindex $item 0 }]

# PATHS
# A point is {x y key arrival}, and the first and last points of a path stay in place. A link into
# a leaf that the clock reaches later than the leaf before it costs 5 um for each ps of skew, since
# only that direction can need a hold buffer. At that price the leaf order gave up no wire.
set skew_price 5.0

proc link_cost {from to} {
    lassign $from x0 y0 - early
    lassign $to x1 y1 - late
    set cost [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$early ne "" && $late ne "" && $late > $early} { set cost [expr {$cost + $::skew_price * ($late - $early)}] }
    return $cost
}

# 2-opt on wire alone
proc shorten {points} {
    set last [expr {[llength $points] - 1}]
    set again 1
    while {$again} {
        set again 0
        for {set i 1} {$i < $last - 1} {incr i} {
            lassign [lindex $points $i-1] ax ay
            lassign [lindex $points $i] bx by
            for {set j [expr {$i + 1}]} {$j < $last} {incr j} {
                lassign [lindex $points $j] cx cy
                lassign [lindex $points $j+1] dx dy
                if {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy) <
                        abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy) - 1e-6} {
                    set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
                    lassign [lindex $points $i] bx by
                    set again 1
                }
            }
        }
    }
    return $points
}

# Single points to their cheapest place
proc relocate {points} {
    for {set round 0} {$round < 20} {incr round} {
        set moved 0
        for {set i 1} {$i < [llength $points] - 1} {incr i} {
            set point [lindex $points $i]
            set saving [expr {[link_cost [lindex $points $i-1] $point] + [link_cost $point [lindex $points $i+1]] -
                [link_cost [lindex $points $i-1] [lindex $points $i+1]]}]
            set rest [lreplace $points $i $i]
            set best ""
            for {set j 0} {$j < [llength $rest] - 1} {incr j} {
                set left [lindex $rest $j]
                set right [lindex $rest $j+1]
                set added [expr {[link_cost $left $point] + [link_cost $point $right] - [link_cost $left $right]}]
                if {$added < $saving - 1e-6 && ($best eq "" || $added < [lindex $best 0])} { set best [list $added $j] }
            }
            if {$best ne ""} {
                set points [linsert $rest [lindex $best 1]+1 $point]
                set moved 1
            }
        }
        if {!$moved} break
    }
    return $points
}

proc nearest_first {start members end} {
    set path [list $start]
    while {[llength $members]} {
        lassign [lindex $path end] x y
        set best 0
        set distance Inf
        for {set i 0} {$i < [llength $members]} {incr i} {
            lassign [lindex $members $i] mx my
            set d [expr {abs($mx - $x) + abs($my - $y)}]
            if {$d < $distance} {
                set distance $d
                set best $i
            }
        }
        lappend path [lindex $members $best]
        set members [lreplace $members $best $best]
    }
    lappend path $end
}

# ORDER
# Leaves go out along the western half of the wedge and back along the eastern half before the
# path between the chain's pins is shortened. Flops run from the previous flop toward the next leaf.
set stitched {}
foreach chain_pieces $pieces index $ports {
    set points {}
    set key 0
    foreach piece $chain_pieces {
        lassign $piece leaf members
        lassign [mean_point $members] x y
        lappend points [list $x $y $key [dict get $arrivals $leaf] [expr {hypot($x - $apex_x, $y - $apex_y)}]]
        incr key
    }
    set half [expr {[llength $points] / 2}]
    set out [lsort -real -index 4 [lrange $points 0 $half-1]]
    set back [lsort -real -decreasing -index 4 [lrange $points $half end]]
    set first [concat [lindex $inputs $index] {{} {}}]
    set last [concat [lindex $outputs $index] {{} {}}]
    set points [relocate [shorten [concat [list $first] $out $back [list $last]]]]

    set runs {}
    for {set i 1} {$i < [llength $points] - 1} {incr i} {
        set members [lmap member [lindex $chain_pieces [lindex $points $i 2] 1] { list {*}[lrange $member 0 2] {} }]
        set start [expr {[llength $runs] ? [lindex $runs end end] : [lindex $points 0]}]
        lappend runs [lrange [relocate [shorten [nearest_first $start $members [lindex $points $i+1]]]] 1 end-1]
    }

    # Once more between the flops now on either side
    for {set i 0} {$i < [llength $runs]} {incr i} {
        set start [expr {$i ? [lindex $runs $i-1 end] : [lindex $points 0]}]
        set end [expr {$i < [llength $runs] - 1 ? [lindex $runs $i+1 0] : [lindex $points end]}]
        lset runs $i [lrange [relocate [shorten [list $start {*}[lindex $runs $i] $end]]] 1 end-1]
    }
    dict set stitched $index [lmap flop [concat {*}$runs] { lindex $flop 2 }]
}

# STITCH
# SI takes the previous flop's QN, so the chains still invert at every stage.
set loose {}
foreach inst [concat {*}[dict values $stitched]] {
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] ne "NULL"} { dict set loose [[$iterm getNet] getName] 1 }
    $iterm disconnect
}
for {set index 0} {$index < $chains} {incr index} {
    set iterm [[$block findInst scan_out_buffer_$index] findITerm A]
    if {[$iterm getNet] ne "NULL"} { dict set loose [[$iterm getNet] getName] 1 }
    $iterm disconnect
}
dict for {index insts} $stitched {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $insts {
        [$inst findITerm SI] connect $previous
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} { $qn connect [odb::dbNet_create $block scan_qn_[$inst getId]] }
        set previous [$qn getNet]
    }
    [[$block findInst scan_out_buffer_$index] findITerm A] connect $previous
}

# OLD LINKS
# Repair at placement put buffers and inverters on some of the old links. Each one that now drives
# nothing is removed, and so is whatever fed only it, back to the flop or pin before.
set removed 0
while {[dict size $loose]} {
    set name [lindex [dict keys $loose] 0]
    dict unset loose $name
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver [net_driver $net]
    if {[llength [$net getITerms]] > ($driver ne "")} continue
    if {$driver ne ""} {
        set inst [$driver getInst]
        if {![regexp {^(CK)?(BUF|INV)} [[$inst getMaster] getName]]} continue
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        incr removed
        if {$input ne "NULL"} { dict set loose [$input getName] 1 }
    }
    odb::dbNet_destroy $net
}

# CHAIN FILE
set record [open $::env(FLOW_DIR)/scan_chains.txt w]
set lengths {}
set crossings 0
set later 0
set worst 0.0
set wire 0.0
set far 0.0
set longest 0.0
dict for {index insts} [lsort -stride 2 -integer -index 0 $stitched] {
    puts $record "chain $index [llength $insts] [join [lmap inst $insts { $inst getName }] { }]"
    lappend lengths [llength $insts]
    set point [lindex $inputs $index]
    set leaf ""
    foreach inst $insts {
        lassign [box_centre [$inst getBBox]] x y
        set hop [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        set wire [expr {$wire + $hop}]
        if {$leaf eq ""} { set far [expr {max($far, $hop)}] } else { set longest [expr {max($longest, $hop)}] }
        set next [[net_driver [[$inst findITerm CLK] getNet]] getInst]
        if {$leaf ne "" && $next ne $leaf} {
            incr crossings
            set skew [expr {[dict get $arrivals [$next getName]] - [dict get $arrivals [$leaf getName]]}]
            if {$skew > 5.0} { incr later }
            set worst [expr {max($worst, $skew)}]
        }
        set leaf $next
        set point [list $x $y]
    }
    set hop [expr {abs([lindex $outputs $index 0] - $x) + abs([lindex $outputs $index 1] - $y)}]
    set wire [expr {$wire + $hop}]
    set far [expr {max($far, $hop)}]
}
close $record
puts [format "scan_restitch: chains of %d to %d flops, %d leaf crossings (%d into a leaf over 5 ps later, %.1f ps\
    at most), %.0f um of chain wire, ends within %.0f um of their pins, longest hop %.1f um, %d buffers and inverters\
    removed" [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $crossings $later $worst $wire $far \
    $longest $removed]
