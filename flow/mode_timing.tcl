set reports $::env(FLOW_DIR)/reports/$stage
file mkdir $reports

# SCENES
# Each mode at SS, and at FF where the fast libraries are given. The caller sets stage, and in
# parasitics the command that suits its wires.
set ::clock_tree_built 1
set modes {func bist shift}
set corners ss
set fast_libs {}
if {[info exists ::env(FLOW_FAST_LIBS)] && $::env(FLOW_FAST_LIBS) ne ""} {
    if {![info exists ::fast_libs_read]} {
        foreach file $::env(FLOW_FAST_LIBS) { read_liberty $file }
        set ::fast_libs_read 1
    }
    set fast_libs $::env(FLOW_FAST_LIBS)
    lappend corners ff
}
foreach mode $modes {
    set_mode $mode
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    define_scene ${mode}_ss -mode $mode -liberty $::env(FLOW_LIBS)
    if {[llength $fast_libs]} {
        set macro_libs [lsearch -all -inline $::env(FLOW_LIBS) *fakeram*]
        define_scene ${mode}_ff -mode $mode -liberty [concat $::env(FLOW_FAST_LIBS) $macro_libs]
    }
}
source $::env(FLOW_PLATFORM)/setRC.tcl
set_wire_rc -clock -layer M5
eval $parasitics

# CLOCK GATE ENABLES
# The gates' own setup and hold checks at ENA, worst per scene. In shift the test pin holds every gate
# open, so the enable is not timed there.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
set enables [get_pins -quiet -of_objects $gates -filter "name == ENA"]
proc enable_slack {scene delay} {
    if {![llength $::enables]} { return "-" }
    with_output_to_variable text {report_checks -scenes $scene -to $::enables -path_delay $delay -format end \
        -group_path_count 1 -endpoint_path_count 1}
    if {![regexp {(-?[0-9.]+) \((?:VIOLATED|MET)\)} $text -> slack]} { return "-" }
    format %.1f $slack
}

# TIMING BY MODE AND CORNER
set summary [open $reports/timing.txt w]
puts $summary [format "%-6s %-6s %10s %12s %10s %10s %11s %10s" mode corner setup_wns setup_tns hold_wns hold_tns \
    gate_setup gate_hold]
foreach mode $modes {
    set_mode $mode
    foreach corner $corners {
        set scene [sta::find_scene ${mode}_$corner]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
        set gate_setup [expr {$mode eq "shift" ? "-" : [enable_slack ${mode}_$corner max]}]
        set gate_hold [expr {$mode eq "shift" ? "-" : [enable_slack ${mode}_$corner min]}]
        puts $summary [format "%-6s %-6s %10.1f %12.1f %10.1f %10.1f %11s %10s" $mode $corner $setup $tns $hold $hold_tns \
            $gate_setup $gate_hold]
        report_checks -scenes ${mode}_$corner -path_delay max -group_path_count 3 -endpoint_path_count 1 \
            -fields {slew capacitance fanout} -digits 1 > $reports/setup_${mode}_$corner.txt
        report_checks -scenes ${mode}_$corner -path_delay min -group_path_count 3 -endpoint_path_count 1 \
            -digits 1 > $reports/hold_${mode}_$corner.txt
    }
}
puts $summary "clock gates: [llength $gates]"
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt
puts [exec cat $reports/timing.txt]
