read_db $::env(CONGESTION_DB)
set out_dir $::env(CONGESTION_OUT)
file mkdir $out_dir
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { format %.3f [expr {$value / double($::dbu)}] }

# GCELL GRID
# The router keeps each gcell's capacity and usage per layer in the database. Signals use M2 to M7.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "$::env(CONGESTION_DB) has no gcell grid; it was not globally routed" }
set xs [$grid getGridX]
set ys [$grid getGridY]
set map [open $out_dir/gcells.txt w]
puts $map "grid [join [lmap x $xs { microns $x }] ,] [join [lmap y $ys { microns $y }] ,]"
set core [$block getCoreArea]
set die [$block getDieArea]
puts $map "core [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]"
puts $map "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $map "macro [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}
foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    for {set y 0} {$y < [llength $ys]} {incr y} {
        set capacity {}
        set usage {}
        for {set x 0} {$x < [llength $xs]} {incr x} {
            lappend capacity [expr {round([$grid getCapacity $layer $x $y])}]
            lappend usage [expr {round([$grid getUsage $layer $x $y])}]
        }
        puts $map "layer $name [string tolower [$layer getDirection]] $y [join $capacity ,] [join $usage ,]"
    }
}
close $map

# HOT SPOT
# Cells placed in the box, and the nets whose route guides cross it, grouped by the macro pins they
# reach, with their guides per layer.
lassign $::env(CONGESTION_BOX) x0 y0 x1 y1
set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
proc inside {rect} {
    lassign $::box x0 y0 x1 y1
    expr {[$rect xMin] < $x1 && [$rect xMax] > $x0 && [$rect yMin] < $y1 && [$rect yMax] > $y0}
}

set spot [open $out_dir/hotspot.txt w]
puts $spot "box $x0 $y0 $x1 $y1 um in $::env(CONGESTION_DB)"
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER)} $master] || ![inside [$inst getBBox]]} continue
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isOutputSignal]} { lappend loads [[$load getInst] getName]/[[$load getMTerm] getName] }
        }
    }
    puts $spot "cell [$inst getName] $master loads [llength $loads] [lrange $loads 0 3]"
}
set groups [dict create]
set layers [dict create]
foreach net [$block getNets] {
    set crossing 0
    foreach guide [$net getGuides] {
        if {[inside [$guide getBox]]} {
            set crossing 1
            dict incr layers [[$guide getLayer] getName]
        }
    }
    if {!$crossing} continue
    set group logic
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            regsub {\[.*} [[$iterm getMTerm] getName] {} pin
            set group [[$iterm getInst] getName]/$pin
        }
    }
    if {[$net getSigType] eq "CLOCK"} { set group clock }
    dict lappend groups $group [$net getName]
}
dict for {group nets} $groups { puts $spot "nets $group [llength $nets] [lrange $nets 0 5]" }
dict for {layer count} $layers { puts $spot "guides $layer $count" }
close $spot
