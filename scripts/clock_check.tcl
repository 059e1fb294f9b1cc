proc setting {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }

set database [setting CLOCK_DB $::env(FLOW_DIR)/final.odb]
set insertion_limit [setting CLOCK_INSERTION_PS 350]
set skew_limit [setting CLOCK_SKEW_PS 80]
set slew_limit [setting CLOCK_SLEW_PS 60]
set gate_slew_limit [setting CLOCK_GATE_SLEW_PS $slew_limit]
set fast_slew_limit [setting CLOCK_FAST_SLEW_PS $slew_limit]
set tap_limit [setting CLOCK_TAP_SPREAD_PS 15]
set report_file [setting CLOCK_REPORT $::env(FLOW_DIR)/reports/clock_check.txt]

# DESIGN
# The typical libraries lie beside the slow ones, and the fast ones are the flow's hold corner. The
# macros have one view for all three.
foreach file $::env(FLOW_LIBS) { read_liberty $file }
set typical_libs {}
foreach file $::env(FLOW_LIBS) {
    set typical [string map {_SS_ _TT_} $file]
    if {$typical ne $file} { read_liberty $typical }
    lappend typical_libs $typical
}
if {![llength $::env(FLOW_FAST_LIBS)]} { error "FLOW_FAST_LIBS names no library" }
foreach file $::env(FLOW_FAST_LIBS) { read_liberty $file }
set fast_libs [concat $::env(FLOW_FAST_LIBS) [lsearch -all -inline $::env(FLOW_LIBS) *fakeram*]]
read_db $database

# CLOCK_UNTIE_SPARE takes the named spare flop's clock pin off its tie net in this session, so the
# check can be seen to fail on a spare that is neither held nor clocked.
set untie [setting CLOCK_UNTIE_SPARE ""]
if {$untie ne ""} {
    set spare [[ord::get_db_block] findInst $untie]
    if {$spare eq "NULL"} { error "no instance $untie to untie" }
    set clock_pin [$spare findITerm CLK]
    $spare setDoNotTouch 0
    if {[$clock_pin getNet] ne "NULL"} { [$clock_pin getNet] setDoNotTouch 0 }
    $clock_pin disconnect
}
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
define_scene ss -liberty $::env(FLOW_LIBS)
define_scene tt -liberty $typical_libs
define_scene ff -liberty $fast_libs
source $::env(FLOW_PLATFORM)/setRC.tcl
set_wire_rc -clock -layer M5

# PARASITICS
# A routed database is extracted, one with global routes beside it (its .guide file) is estimated from
# them, and a placed one is estimated as the flow does.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
set guides [file rootname $database].guide
if {$routed} {
    extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules -for_timing
    set estimate extracted
} elseif {[file exists $guides]} {
    read_guides $guides
    estimate_parasitics -global_routing
    set estimate "global route estimate"
} else {
    estimate_parasitics -placement
    set estimate "placement estimate"
}

# TREE WALK
# From the clk port through buffers, inverters and clock gates down to register and macro clock pins.
# Arrivals and slews read from the pins are the worst of the scenes, which is always SS. TT and FF are
# read from their own scene.
proc slew {pin} {
    tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]
}

proc scene_slew {scene pin} {
    with_output_to_variable text {report_slews -scenes $scene $pin}
    set values [lmap {match value} [regexp -all -inline {:([0-9.]+)} $text] { set value }]
    if {![llength $values]} { error "no slew at [get_full_name $pin] in $scene" }
    tcl::mathfunc::max {*}$values
}

proc scene_arrival {scene pin} {
    with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "no rising arrival at [get_full_name $pin] in $scene"
    }
    return $late
}

set sinks {}
set clock_pins {}
set cells 0
set pending [list [list [get_nets -of_objects [get_ports clk]] "" 0]]
set seen {}
set cell_of {}
set entry {}
set parent {}
set depth {}
set driver_of {}
while {[llength $pending]} {
    lassign [lindex $pending 0] net driver level
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} continue
        lappend clock_pins $pin
        if {[get_property $pin is_register_clock]} {
            lappend sinks $pin
            dict set driver_of [get_full_name $pin] $driver
            continue
        }
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        dict set cell_of $name $inst
        dict set entry $name $pin
        dict set parent $name $driver
        dict set depth $name [expr {$level + 1}]
        incr cells
        foreach out [get_pins -of_objects $inst -filter "direction == output"] {
            lappend clock_pins $out
            set next [get_nets -quiet -of_objects $out]
            if {[llength $next]} { lappend pending [list $next $name [expr {$level + 1}]] }
        }
    }
}

# LEVELS
# Every clock pin hangs from a leaf, every leaf from a clock gate or its stand-in buffer, and every
# gate or stand-in from a tap, the bottom of the symmetric tree. Sinks at other depths, or a leaf that
# is itself a gate, break that order.
set leaves {}
set gate_level {}
set sink_depths {}
foreach pin $sinks {
    set leaf [dict get $driver_of [get_full_name $pin]]
    if {$leaf eq ""} { dict incr sink_depths 0; continue }
    dict incr sink_depths [expr {[dict get $depth $leaf] + 1}]
    dict set leaves $leaf 1
}
foreach leaf [dict keys $leaves] {
    set above [dict get $parent $leaf]
    if {$above ne ""} { dict set gate_level $above 1 }
}
set gates {}
set standins {}
set misplaced 0
foreach name [dict keys $gate_level] {
    set master [get_property [dict get $cell_of $name] ref_name]
    if {[string match ICG* $master]} {
        lappend gates $name
    } elseif {[string match BUF* $master]} {
        lappend standins $name
    } else {
        incr misplaced
    }
}
foreach leaf [dict keys $leaves] {
    if {[string match ICG* [get_property [dict get $cell_of $leaf] ref_name]]} { incr misplaced }
}
set all_gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
set stray_gates [expr {[llength $all_gates] - [llength $gates]}]

# TAPS
set tap_names {}
foreach name [dict keys $gate_level] {
    set tap [dict get $parent $name]
    if {$tap ne ""} { dict set tap_names $tap 1 }
}
set tap_arrivals {}
foreach tap [dict keys $tap_names] {
    lappend tap_arrivals [list [get_property [dict get $entry $tap] arrival_max_rise] $tap [dict get $depth $tap]]
}
set tap_arrivals [lsort -real -index 0 $tap_arrivals]
set tap_spread [expr {[llength $tap_arrivals] ? [lindex $tap_arrivals end 0] - [lindex $tap_arrivals 0 0] : 0.0}]
set tap_depths [lsort -integer -unique [lmap item $tap_arrivals { lindex $item 2 }]]

# GATES AND STAND-INS
# Load is the total capacitance on the output net at SS, wire included.
proc output_pin {name} { get_pins -of_objects [dict get $::cell_of $name] -filter "direction == output" }
set gate_loads {}
set gate_sizes {}
set gate_slews {}
foreach name $gates {
    with_output_to_variable text {report_net -scene ss [get_full_name [output_pin $name]]}
    regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high
    lappend gate_loads [expr {$high eq "" ? $low : $high}]
    dict incr gate_sizes [get_property [dict get $cell_of $name] ref_name]
    lappend gate_slews [list [slew [output_pin $name]] $name]
}
set gate_slews [lsort -real -decreasing -index 0 $gate_slews]
set standin_sizes {}
foreach name $standins { dict incr standin_sizes [get_property [dict get $cell_of $name] ref_name] }

# INSERTION AND SKEW
# Late arrivals of the rising edge, derates included, at every flop and macro clock pin.
set arrivals {}
set groups {gated {} ungated {} macros {}}
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals [list $arrival [get_full_name $pin]]
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        dict lappend groups macros $arrival
        continue
    }
    set leaf [dict get $driver_of [get_full_name $pin]]
    set above [expr {$leaf eq "" ? "" : [dict get $parent $leaf]}]
    dict lappend groups [expr {$above ne "" && [lsearch -exact $gates $above] >= 0 ? "gated" : "ungated"}] $arrival
}
# An unused spare flop has its clock pin on its cluster's tie net. It is held there and is no sink. A
# spare in use hangs on the tree like any flop.
set held {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [regexp {^spare_\d+_tie0$} [$net getName]]} { lappend held [$inst getName]/CLK }
}
set register_count [expr {[llength [all_registers -clock_pins]] - [llength $held]}]
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]
set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals { lindex $item 0 }]] / [llength $arrivals]}]

# The same at TT and FF, for information only.
set corner_arrivals {}
foreach scene {tt ff} {
    set late [lsort -real [lmap pin $sinks { scene_arrival $scene $pin }]]
    dict set corner_arrivals $scene [list [lindex $late end] [lindex $late 0]]
}

# SLEW
# Every pin of the tree at SS, and at TT and FF each from its own scene.
set slews {}
set typical_slews {}
set fast_slews {}
foreach pin $clock_pins {
    lappend slews [list [slew $pin] [get_full_name $pin]]
    lappend typical_slews [list [scene_slew tt $pin] [get_full_name $pin]]
    lappend fast_slews [list [scene_slew ff $pin] [get_full_name $pin]]
}
set gate_typical_slews {}
set gate_fast_slews {}
foreach typical $typical_slews fast $fast_slews {
    set name [lindex $typical 1]
    if {[regexp {^(.*)/GCLK$} $name -> gate] && [lsearch -exact $gates $gate] >= 0} {
        lappend gate_typical_slews $typical
        lappend gate_fast_slews $fast
    }
}
set slews [lsort -real -decreasing -index 0 $slews]
set typical_slews [lsort -real -decreasing -index 0 $typical_slews]
set fast_slews [lsort -real -decreasing -index 0 $fast_slews]
set gate_typical_slews [lsort -real -decreasing -index 0 $gate_typical_slews]
set gate_fast_slews [lsort -real -decreasing -index 0 $gate_fast_slews]
set worst_slew [lindex $slews 0 0]
set worst_typical_slew [lindex $typical_slews 0 0]
set worst_fast_slew [lindex $fast_slews 0 0]

set failures {}
if {[llength $tap_arrivals] < 2 || $tap_spread > $tap_limit || [llength $tap_depths] != 1} { lappend failures taps }
if {[dict size $sink_depths] != 1 || $misplaced || $stray_gates} { lappend failures stages }
if {$latest > $insertion_limit} { lappend failures insertion }
if {$skew > $skew_limit} { lappend failures skew }
if {$worst_slew > $slew_limit} { lappend failures slew }
if {$worst_typical_slew > $slew_limit} { lappend failures "typical slew" }
if {$worst_fast_slew > $fast_slew_limit} { lappend failures "fast slew" }
if {[llength $gate_slews] && ([lindex $gate_slews 0 0] > $gate_slew_limit || [lindex $gate_typical_slews 0 0] > $gate_slew_limit
                              || [lindex $gate_fast_slews 0 0] > $gate_slew_limit)} {
    lappend failures "gate slew"
}
if {[llength $sinks] != $register_count} { lappend failures coverage }

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "database  $database ($estimate, SS unless marked TT or FF)"
puts $report [format "sinks     %d of %d register and macro clock pins, %d tree cells" [llength $sinks] $register_count $cells]
puts $report [format "held      %d spare flop clock pins on their tie nets%s" [llength $held] \
    [expr {[llength $held] ? ", [join [lrange [lsort $held] 0 1] {, }] and more" : ""}]]
puts $report [format "stages    sinks at depth %s, %d leaves, %d gates and %d stand-ins above them, %d cells out of place" \
    [join [lsort -integer [dict keys $sink_depths]] ", "] [dict size $leaves] [llength $gates] [llength $standins] \
    [expr {$misplaced + $stray_gates}]]
puts $report [format "insertion %.1f ps latest at %s (limit %s)" $latest $latest_pin $insertion_limit]
puts $report [format "earliest  %.1f ps at %s, mean %.1f ps" $earliest $earliest_pin $mean]
foreach {name group} $groups {
    if {![llength $group]} continue
    puts $report [format "%-9s %.1f to %.1f ps at %d clock pins" $name [tcl::mathfunc::min {*}$group] \
        [tcl::mathfunc::max {*}$group] [llength $group]]
}
puts $report [format "taps      %.1f ps spread over %d taps, %s cells deep (limit %s)" $tap_spread [llength $tap_arrivals] \
    [join $tap_depths " to "] $tap_limit]
foreach item [concat [lrange $tap_arrivals 0 1] [lrange $tap_arrivals end-1 end]] {
    puts $report [format "          %6.1f ps %s" {*}[lrange $item 0 1]]
}
puts $report [format "skew      %.1f ps (limit %s)" $skew $skew_limit]
if {[llength $gates]} {
    puts $report [format "gates     %d, load %.1f to %.1f fF, sizes %s" [llength $gates] [tcl::mathfunc::min {*}$gate_loads] \
        [tcl::mathfunc::max {*}$gate_loads] [join [lmap {cell count} $gate_sizes { format "%s %d" [lindex [split $cell _] 0] $count }] ", "]]
    puts $report [format "          output slew %.1f ps worst at %s, %.1f ps at TT, %.1f ps at FF (limit %s)" \
        {*}[lindex $gate_slews 0] [lindex $gate_typical_slews 0 0] [lindex $gate_fast_slews 0 0] $gate_slew_limit]
}
if {[llength $standins]} {
    puts $report [format "stand-ins %d, sizes %s" [llength $standins] \
        [join [lmap {cell count} $standin_sizes { format "%s %d" [string map {_ASAP7_75t_ _} $cell] $count }] ", "]]
}
puts $report [format "slew      %.1f ps worst of %d clock-tree pins (limit %s)" $worst_slew [llength $slews] $slew_limit]
foreach item [lrange $slews 0 4] { puts $report [format "          %6.1f ps %s" {*}$item] }
puts $report [format "slew TT   %.1f ps worst (limit %s)" $worst_typical_slew $slew_limit]
foreach item [lrange $typical_slews 0 2] { puts $report [format "          %6.1f ps %s" {*}$item] }
puts $report [format "slew FF   %.1f ps worst (limit %s)" $worst_fast_slew $fast_slew_limit]
foreach item [lrange $fast_slews 0 2] { puts $report [format "          %6.1f ps %s" {*}$item] }

# CORNERS
# Insertion and skew are judged at SS only, slew at every corner.
dict set corner_arrivals ss [list $latest $earliest]
set corner_slews [dict create ss [list $worst_slew [lindex $gate_slews 0 0]] \
    tt [list $worst_typical_slew [lindex $gate_typical_slews 0 0]] ff [list $worst_fast_slew [lindex $gate_fast_slews 0 0]]]
puts $report "corner    insertion  skew      slew      gate slew (ps)"
foreach scene {ss tt ff} {
    lassign [dict get $corner_arrivals $scene] corner_latest corner_earliest
    lassign [dict get $corner_slews $scene] corner_slew corner_gate_slew
    puts $report [format "%-9s %-10.1f %-9.1f %-9.1f %s" [string toupper $scene] $corner_latest \
        [expr {$corner_latest - $corner_earliest}] $corner_slew \
        [expr {$corner_gate_slew eq "" ? "none" : [format %.1f $corner_gate_slew]}]]
}
foreach item [lrange $arrivals end-4 end] { puts $report [format "late      %6.1f ps %s" {*}$item] }
puts $report [expr {[llength $failures] ? "FAIL [join $failures {, }]" : "pass"}]
close $report
puts [exec cat $report_file]
exit [expr {[llength $failures] ? 1 : 0}]
