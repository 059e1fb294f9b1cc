# DESIGN
foreach file $::env(FLOW_LIBS) { read_liberty $file }
read_db $::env(FLOW_DIR)/10_finish.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_PLATFORM)/setRC.tcl
set_dont_use {FAx1* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $::env(FLOW_DIR)/reports/11_eco

# Sign-off's extraction reads slews up to 3.4% above the flow's (324.7 against 314.2 ps on a scan_in
# wire that hold repair gave a delay cell, against the 320 ps limit), so the ECO keeps slews 5% under
# the Liberty limit.
set_max_transition 304 [current_design]
file mkdir $reports
set block [ord::get_db_block]

# Each net's pins with their cells' places and masters, to find the nets that the repair touched.
proc net_pins {} {
    set pins {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]"
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# BEFORE
# The finished layout's parasitics are read, not extracted, since extraction drops the router's
# patches from the wires and those would then be written out without them.
read_spef $::env(FLOW_DIR)/10_finish.spef
source flow/hold.tcl
write_hold_slacks $reports/hold_before.txt
set before [open $reports/before.txt w]
puts $before "setup [sta::time_sta_ui [sta::worst_slack_cmd max]] hold [sta::time_sta_ui [sta::worst_slack_cmd min]]"
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts $before $limits
close $before

# REPAIR
# Fillers come out first so that repair has the room, and go back once the nets are routed.
remove_fillers
set old_pins [net_pins]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
# Hold keeps 10 ps in hand: flat timing at the SoC reads hold inside a block up to 6 ps worse, the
# ECO's own estimate moved by up to 2.5 ps once routed, and sign-off read 0.6 ps less than the flow.
repair_hold 10
detailed_placement
write_hold_slacks $reports/hold_after.txt
set touched 0
dict for {name terms} [net_pins] {
    if {[dict exists $old_pins $name] && [dict get $old_pins $name] eq $terms} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
}
puts "eco: $touched nets touched"
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -or_seed 0 -droute_end_iter 64 -droute_time_limit 3600 -verbose 1

# FILL AGAIN
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose -report_file_name $reports/placement.txt

write_db $::env(FLOW_DIR)/11_eco.odb
write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER*} $::env(FLOW_DIR)/final.v

# VIOLATIONS
set markers 0
if {[file exists $reports/drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type:} [exec cat $reports/drc.rpt]]
}
set summary [open $reports/violations.txt w]
puts $summary "nets touched $touched"
puts $summary "router violations $markers"
puts $summary "wiring faults [check_wiring]"
close $summary

# The routed hold, under the flow's own constraint like the lists before it.
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules -for_timing
write_hold_slacks $reports/hold_final.txt

set stage 11_eco
set parasitics {extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules -for_timing}
source flow/mode_timing.tcl
