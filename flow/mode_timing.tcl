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

# TIMING BY MODE AND CORNER
set summary [open $reports/timing.txt w]
puts $summary [format "%-6s %-6s %10s %12s %10s %10s" mode corner setup_wns setup_tns hold_wns hold_tns]
foreach mode $modes {
    set_mode $mode
    foreach corner $corners {
        set scene [sta::find_scene ${mode}_$corner]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
        puts $summary [format "%-6s %-6s %10.1f %12.1f %10.1f %10.1f" $mode $corner $setup $tns $hold $hold_tns]
        report_checks -scenes ${mode}_$corner -path_delay max -group_path_count 3 -endpoint_path_count 1 \
            -fields {slew capacitance fanout} -digits 1 > $reports/setup_${mode}_$corner.txt
        report_checks -scenes ${mode}_$corner -path_delay min -group_path_count 3 -endpoint_path_count 1 \
            -digits 1 > $reports/hold_${mode}_$corner.txt
    }
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt
puts [exec cat $reports/timing.txt]
