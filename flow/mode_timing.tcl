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

# CLOCK GATES AND SCAN ENABLE
# The gates' own setup and hold checks, worst per scene: at ENA in func and bist, and at the test pin
# SE in shift, where scan_en is free and ENA only matters in capture. Paths from scan_en exist only
# in shift, since the other modes hold it at 0.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
set gate_pins [dict create \
    ENA [get_pins -quiet -of_objects $gates -filter "name == ENA"] \
    SE [get_pins -quiet -of_objects $gates -filter "name == SE"]]
proc worst_slack {scene delay args} {
    with_output_to_variable text {report_checks -scenes $scene -path_delay $delay {*}$args -format end \
        -group_path_count 1 -endpoint_path_count 1}
    if {![regexp {(-?[0-9.]+) \((?:VIOLATED|MET)\)} $text -> slack]} { return "-" }
    format %.1f $slack
}

# TIMING BY MODE AND CORNER
set summary [open $reports/timing.txt w]
puts $summary [format "%-6s %-6s %10s %12s %10s %10s %4s %11s %10s %13s %12s" mode corner setup_wns setup_tns \
    hold_wns hold_tns gate gate_setup gate_hold scan_en_setup scan_en_hold]
foreach mode $modes {
    set_mode $mode
    set gate [expr {$mode eq "shift" ? "SE" : "ENA"}]
    set pins [dict get $gate_pins $gate]
    foreach corner $corners {
        set scene [sta::find_scene ${mode}_$corner]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
        set gate_setup [expr {[llength $pins] ? [worst_slack ${mode}_$corner max -to $pins] : "-"}]
        set gate_hold [expr {[llength $pins] ? [worst_slack ${mode}_$corner min -to $pins] : "-"}]
        set scan_setup [worst_slack ${mode}_$corner max -from [get_ports scan_en]]
        set scan_hold [worst_slack ${mode}_$corner min -from [get_ports scan_en]]
        puts $summary [format "%-6s %-6s %10.1f %12.1f %10.1f %10.1f %4s %11s %10s %13s %12s" $mode $corner $setup \
            $tns $hold $hold_tns $gate $gate_setup $gate_hold $scan_setup $scan_hold]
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
