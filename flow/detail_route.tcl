# DESIGN
foreach file $::env(FLOW_LIBS) { read_liberty $file }
read_db $::env(FLOW_DIR)/8_global_route.odb
read_guides $::env(FLOW_DIR)/8_global_route.guide
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_PLATFORM)/setRC.tcl
set reports $::env(FLOW_DIR)/reports/9_detail_route
file mkdir $reports

# ROUTE
# The seed is fixed and the thread count pinned by the caller, so a run repeats. The time limit stops a
# route that does not converge with its violations left for the report.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/drc.rpt -or_seed 0 -droute_end_iter 64 -droute_time_limit 5400 -verbose 1
write_db $::env(FLOW_DIR)/9_detail_route.odb

# VIOLATIONS AND WIRING
set markers 0
if {[file exists $reports/drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type:} [exec cat $reports/drc.rpt]]
}
set faults [check_wiring]
set summary [open $reports/violations.txt w]
puts $summary "router violations $markers"
puts $summary "wiring faults $faults"
close $summary

set stage 9_detail_route
set parasitics {extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules -for_timing}
source flow/mode_timing.tcl
