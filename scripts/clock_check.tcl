proc setting {name default} { expr {[info exists ::env($name)] ? $::env($name) : $default} }

set database [setting CLOCK_DB $::env(FLOW_DIR)/final.odb]
set insertion_limit [setting CLOCK_INSERTION_PS 350]
set skew_limit [setting CLOCK_SKEW_PS 80]
set slew_limit [setting CLOCK_SLEW_PS 60]
set tap_limit [setting CLOCK_TAP_SPREAD_PS 15]
set report_file [setting CLOCK_REPORT $::env(FLOW_DIR)/reports/clock_check.txt]

# DESIGN
foreach file $::env(FLOW_LIBS) { read_liberty $file }
read_db $database
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_PLATFORM)/setRC.tcl
set_wire_rc -clock -layer M5

# PARASITICS
# A routed database is extracted, and a placed one is estimated as the flow does.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}

# TREE WALK
# From the clk port through buffers, inverters and clock gates down to register and macro clock pins.
# Every pin on the way is held to the slew limit.
proc slew {pin} {
    tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]
}

set sinks {}
set slews {}
set cells 0
set pending [list [list [get_nets -of_objects [get_ports clk]] "" 0 0]]
set seen {}
set parent {}
set depth {}
set leaves {}
while {[llength $pending]} {
    lassign [lindex $pending 0] net driver gated level
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} continue
        lappend slews [list [slew $pin] [get_full_name $pin]]
        if {[get_property $pin is_register_clock]} {
            lappend sinks $pin
            set macro [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]
            if {!$gated && !$macro && $driver ne ""} { dict set leaves $driver 1 }
            continue
        }
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        dict set parent $name $driver
        dict set depth $name [expr {$level + 1}]
        incr cells
        set behind [expr {$gated || [llength [get_pins -of_objects $inst -filter "direction == input"]] > 1}]
        foreach out [get_pins -of_objects $inst -filter "direction == output"] {
            lappend slews [list [slew $out] [get_full_name $out]]
            set next [get_nets -quiet -of_objects $out]
            if {[llength $next]} { lappend pending [list $next $name $behind [expr {$level + 1}]] }
        }
    }
}

# TAPS
# A leaf drives flop clock pins, outside the gated branch. A tap drives leaves and is not itself below
# a tap: the bottom of the symmetric tree, whose inputs must see the same arrival.
set tap_names {}
dict for {leaf flag} $leaves {
    set tap [dict get $parent $leaf]
    if {$tap ne ""} { dict set tap_names $tap 1 }
}
set tap_arrivals {}
foreach tap [dict keys $tap_names] {
    set above [dict get $parent $tap]
    if {$above ne "" && [dict exists $tap_names $above]} continue
    set pin [get_pins -of_objects [get_cells $tap] -filter "direction == input"]
    lappend tap_arrivals [list [get_property $pin arrival_max_rise] $tap [dict get $depth $tap]]
}
set tap_arrivals [lsort -real -index 0 $tap_arrivals]
set tap_spread [expr {[llength $tap_arrivals] ? [lindex $tap_arrivals end 0] - [lindex $tap_arrivals 0 0] : 0.0}]
set tap_depths [lsort -integer -unique [lmap item $tap_arrivals { lindex $item 2 }]]

# INSERTION AND SKEW
# Late arrivals of the rising edge, derates included, at every flop and macro clock pin.
set arrivals {}
set macro_arrivals {}
set flop_arrivals {}
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals [list $arrival [get_full_name $pin]]
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        lappend macro_arrivals $arrival
    } else {
        lappend flop_arrivals $arrival
    }
}
set register_count [llength [all_registers -clock_pins]]
set arrivals [lsort -real -index 0 $arrivals]
set slews [lsort -real -decreasing -index 0 $slews]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]
set worst_slew [lindex $slews 0 0]
set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals { lindex $item 0 }]] / [llength $arrivals]}]

set failures {}
if {[llength $tap_arrivals] < 2 || $tap_spread > $tap_limit} { lappend failures taps }
if {$latest > $insertion_limit} { lappend failures insertion }
if {$skew > $skew_limit} { lappend failures skew }
if {$worst_slew > $slew_limit} { lappend failures slew }
if {[llength $sinks] != $register_count} { lappend failures coverage }

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "database  $database ([expr {$routed ? "extracted" : "placement estimate"}], SS)"
puts $report [format "sinks     %d of %d register and macro clock pins, %d tree cells" [llength $sinks] $register_count $cells]
puts $report [format "insertion %.1f ps latest at %s (limit %s)" $latest $latest_pin $insertion_limit]
puts $report [format "earliest  %.1f ps at %s, mean %.1f ps" $earliest $earliest_pin $mean]
foreach {name group} [list flops $flop_arrivals macros $macro_arrivals] {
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
puts $report [format "slew      %.1f ps worst of %d clock pins (limit %s)" $worst_slew [llength $slews] $slew_limit]
foreach item [lrange $slews 0 4] { puts $report [format "          %6.1f ps %s" {*}$item] }
foreach item [lrange $arrivals end-4 end] { puts $report [format "late      %6.1f ps %s" {*}$item] }
puts $report [expr {[llength $failures] ? "FAIL [join $failures {, }]" : "pass"}]
close $report
puts [exec cat $report_file]
exit [expr {[llength $failures] ? 1 : 0}]
