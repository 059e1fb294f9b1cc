# DESIGN
foreach file $::env(FLOW_LIBS) { read_liberty $file }
read_db $::env(FLOW_DIR)/5_scan_stitch.odb
read_sdc constraints/flow.sdc
source $::env(FLOW_PLATFORM)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_DIR)/reports/5_spares
file mkdir $reports
proc microns {value} { expr {$value / double($::dbu)} }

# CLUSTER
# Type label, cell and count, in the order the cells abut in their row. The tie-low cell drives every
# input of the cluster, and the tie-high output stays open for a later metal change to use.
set mix {
    tielo TIELOx1 1
    inv INVx1 2
    nand2 NAND2x1 2
    nor2 NOR2x1 2
    ao21 AO21x1 1
    ao32 AO32x1 1
    oa21 OA21x2 1
    xor2 XOR2x2 1
    buf BUFx4 1
    sdfh SDFHx1 1
    tiehi TIEHIx1 1
}
set cluster_width 0
set cluster_area 0.0
foreach {type cell count} $mix {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
    set cluster_width [expr {$cluster_width + $count * [$master getWidth]}]
    set cluster_area [expr {$cluster_area + $count * [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# PLACED LOGIC
set logic {}
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set logic_area [expr {$logic_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

# PITCH
# The spares are to take 1.3% of the base's cell area, in the middle of the 1% to 2% allowed. The base
# has release 1.2's logic, 14,446.5 um2 once routed, which the placed netlist here does not show yet,
# since repair grows it by about 5%. The clusters then share the rows that hold the logic.
set share 0.013
set base_area 14446.5
set wanted [expr {$share / (1.0 - $share) * $base_area / $cluster_area}]
set pitch [expr {sqrt($row_area / $wanted)}]
set core [$block getCoreArea]
set columns [expr {max(1, round([microns [$core dx]] / $pitch))}]
set rows [expr {max(1, round([microns [$core dy]] / $pitch))}]
set step_x [expr {[$core dx] / double($columns)}]
set step_y [expr {[$core dy] / double($rows)}]

# A square takes a cluster when it holds logic and rows, and the cluster goes to the middle of its
# rows. Global placement leaves some cells over the macros, which legalization moves to the nearest
# rows, so a square with no rows gets none.
set occupied {}
foreach point $logic {
    lassign $point x y
    set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $step_x)))}]
    set row [expr {min($rows - 1, max(0, int(($y - [$core yMin]) / $step_y)))}]
    dict set occupied $column,$row 1
}
set row_sites {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set row_index [expr {min($rows - 1, int(($y - [$core yMin]) / $step_y))}]
    for {set column 0} {$column < $columns} {incr column} {
        set left [expr {max([$box xMin], [$core xMin] + $column * $step_x)}]
        set right [expr {min([$box xMax], [$core xMin] + ($column + 1) * $step_x)}]
        if {$right <= $left} continue
        set key $column,$row_index
        if {![dict exists $row_sites $key]} { dict set row_sites $key [list 0 0 0 $left $y $right $y] }
        lassign [dict get $row_sites $key] length sum_x sum_y low_x low_y high_x high_y
        dict set row_sites $key [list [expr {$length + $right - $left}] [expr {$sum_x + ($right - $left) * ($left + $right) / 2.0}] \
            [expr {$sum_y + ($right - $left) * $y}] [expr {min($low_x, $left)}] [expr {min($low_y, $y)}] \
            [expr {max($high_x, $right)}] [expr {max($high_y, $y)}]]
    }
}

# FREE SITES
# Rows already stop at the macro halos. Taps, blockages and placed clusters are taken off each row.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set blocked {}
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
}
foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach segment $segments {
        set y [lindex $segment 0]
        if {$y < [$box yMax] && [$box yMin] < $y + $row_height} {
            dict lappend blocked $y [list [$box xMin] [$box xMax]]
        }
    }
}

proc free_gaps {y left right} {
    set gaps {}
    set start $left
    set spans [expr {[dict exists $::blocked $y] ? [lsort -integer -index 0 [dict get $::blocked $y]] : {}}]
    foreach span $spans {
        lassign $span low high
        if {$high <= $start || $low >= $right} continue
        if {$low > $start} { lappend gaps [list $start $low] }
        set start [expr {max($start, $high)}]
    }
    if {$start < $right} { lappend gaps [list $start $right] }
    return $gaps
}

# The cluster's lower-left corner nearest the target, on the row's sites, by the distance of its centre.
proc nearest_place {target_x target_y} {
    set width $::cluster_width
    set best {}
    set best_cost Inf
    foreach segment $::segments {
        lassign $segment y left right orient site
        set dy [expr {abs($y + $::row_height / 2 - $target_y)}]
        if {$dy >= $best_cost} continue
        foreach gap [free_gaps $y $left $right] {
            lassign $gap low high
            if {$high - $low < $width} continue
            set x [expr {$target_x - $width / 2}]
            set x [expr {$left + int(round(($x - $left) / double($site))) * $site}]
            while {$x < $low} { incr x $site }
            while {$x + $width > $high} { incr x -$site }
            if {$x < $low} continue
            set cost [expr {abs($x + $width / 2 - $target_x) + $dy}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $x $y $orient]
            }
        }
    }
    return $best
}

# CLUSTERS
# Each at the nearest free place in a row. Every cell is fixed, so detailed placement moves the logic
# around them.
set record [open $::env(FLOW_DIR)/spares.txt w]
set count 0
set cells 0
set moved 0.0
set placed_clusters {}
proc add_cluster {key} {
    global block cluster_width row_height mix record count cells moved blocked placed_clusters
    lassign [dict get $::row_sites $key] length sum_x sum_y
    set target_x [expr {round($sum_x / $length)}]
    set target_y [expr {round($sum_y / $length)}]
    set place [nearest_place $target_x $target_y]
    if {![llength $place]} { error "spares: no free row place for the square $key" }
    lassign $place x y orient
    set moved [expr {max($moved, [microns [expr {abs($x + $cluster_width / 2 - $target_x) + abs($y + $row_height / 2 - $target_y)}]])}]
    dict lappend blocked $y [list $x [expr {$x + $cluster_width}]]
    lappend placed_clusters [list $x [expr {$x + $cluster_width}] [expr {$y + $row_height / 2}]]

    set cluster [format %03d $count]
    set tie [odb::dbNet_create $block spare_${cluster}_tie0]
    foreach {type cell number} $mix {
        for {set index 1} {$index <= $number} {incr index} {
            set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_R]
            set inst [odb::dbInst_create $block $master spare_${cluster}_${type}_$index]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                if {[$iterm isInputSignal] || $type eq "tielo"} { $iterm connect $tie }
            }
            # A fixed flop stops the tree builder, so the spare flops are fixed behind the tree stage.
            if {$type ne "sdfh"} { $inst setDoNotTouch 1 }
            puts $record [format "%s %s %s %.3f %.3f" [$inst getName] [$master getName] $cluster [microns $x] [microns $y]]
            set x [expr {$x + [$master getWidth]}]
            incr cells
        }
    }
    $tie setDoNotTouch 1
    incr count
}

# Manhattan distance from a point to the nearest cell centre of any cluster so far, in um
proc reach {x y} {
    set best Inf
    foreach cluster $::placed_clusters {
        lassign $cluster left right centre_y
        set dx [expr {max(0, $left + 81 - $x, $x - ($right - 81))}]
        set best [expr {min($best, $dx + abs($y - $centre_y))}]
    }
    microns $best
}

set logic_squares 0
foreach key [lsort -dictionary [dict keys $occupied]] {
    if {![dict exists $row_sites $key]} continue
    add_cluster $key
    incr logic_squares
}

# Repair, the tree and hold repair put cells into squares that held no logic here (a repair buffer
# landed 106 um from every cluster in the northeast corner). A square with rows and no logic therefore
# gets a cluster too, when a corner of its rows lies beyond the distance rule from every cluster.
set distance_rule 30.0
foreach key [lsort -dictionary [dict keys $row_sites]] {
    if {[dict exists $occupied $key]} continue
    lassign [dict get $row_sites $key] - - - low_x low_y high_x high_y
    set far 0.0
    foreach {x y} [list $low_x $low_y $low_x $high_y $high_x $low_y $high_x $high_y] {
        set far [expr {max($far, [reach $x $y])}]
    }
    if {$far > $distance_rule} { add_cluster $key }
}
close $record
global_connect

# FIGURES
set figures [open $reports/spares.txt w]
puts $figures [format "placed logic  %d cells, %.1f um2, in %.1f um2 of rows" [llength $logic] $logic_area $row_area]
puts $figures [format "cluster       %d cells, %.3f um wide, %.3f um2" [expr {$cells / max($count, 1)}] [microns $cluster_width] $cluster_area]
puts $figures [format "pitch         %.2f um for %.1f clusters at %.1f%% of %.1f um2; grid %d x %d of %.2f x %.2f um" \
    $pitch $wanted [expr {100 * $share}] $base_area $columns $rows [microns $step_x] [microns $step_y]]
puts $figures [format "clusters      %d, %d of them in squares with logic, %d squares in all"  $count $logic_squares [expr {$columns * $rows}]]
puts $figures [format "spare cells   %d, %.1f um2 (%.2f%% of the placed cells and spares)" \
    $cells [expr {$count * $cluster_area}] \
    [expr {100 * $count * $cluster_area / ($logic_area + $count * $cluster_area)}]]
puts $figures [format "displacement  %.2f um at most from the middle of a square's rows" $moved]
close $figures
puts [exec cat $reports/spares.txt]

write_db $::env(FLOW_DIR)/5_spares.odb
write_def $::env(FLOW_DIR)/5_spares.def
