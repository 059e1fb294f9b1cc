# DESIGN
foreach file $::env(FLOW_LIBS) { read_liberty $file }
read_db $::env(ECO_DIR)/final.odb
set stage eco1_paths
set parasitics {read_spef $::env(ECO_DIR)/final.spef}
source flow/mode_timing.tcl

# NEW PATHS
# The worst setup and hold through each net that the change made, in every mode and corner.
set nets [lsort [get_nets -quiet eco1_*]]
if {![llength $nets]} { error "eco1_paths: the database has no eco1_ nets" }
set out [open $reports/new_paths.txt w]
puts $out [format "%-32s %-6s %9s %9s %9s %9s" net mode setup_ss hold_ss setup_ff hold_ff]
foreach net $nets {
    set name [get_full_name $net]
    foreach mode $modes {
        set_mode $mode
        set row {}
        foreach corner $corners {
            lappend row [worst_slack ${mode}_$corner max -through $net] [worst_slack ${mode}_$corner min -through $net]
        }
        puts $out [format "%-32s %-6s %9s %9s %9s %9s" $name $mode {*}$row]
    }
}
close $out
puts [exec cat $reports/new_paths.txt]
