set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
set macro_libs [lsearch -all -inline $::env(FLOW_LIBS) *fakeram*]

# DESIGN
# One corner's libraries a session, so each view takes that corner's delays alone.
set libraries [expr {$corner eq "ff" ? [concat $::env(FLOW_FAST_LIBS) $macro_libs] : $::env(FLOW_LIBS)}]
foreach file $libraries { read_liberty $file }
read_db $::env(FLOW_DIR)/final.odb
set ::clock_tree_built 1

if {$corner eq "views"} {
    # NETLIST, ABSTRACT AND CONSTRAINTS
    write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER*} $handoff/bigfork_ilf.v
    write_abstract_lef -bloat_occupied_layers $handoff/bigfork_ilf.lef
    foreach mode {func bist shift} {
        set_mode $mode
        read_sdc constraints/$mode.sdc
        set_propagated_clock [all_clocks]
        write_sdc -mode $mode -digits 4 $handoff/bigfork_ilf_$mode.sdc
    }

    # PARASITICS
    # ASAP7 has one set of extraction rules, so both corners get the same parasitics under their own names.
    define_scene ss -mode func -liberty $::env(FLOW_LIBS)
    extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
    foreach name {ss ff} { write_spef $handoff/bigfork_ilf_$name.spef }
    exit
}

# TIMING VIEW
# The view is timed from a copy of the mode's constraints without set_driving_cell, which would
# otherwise count the clock port's driver into every arc. The functional view serves func and bist,
# which time the same ports; the shift view gives the scan ports' arcs for test.
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
set view [expr {$mode eq "func" ? "bigfork_ilf_$corner" : "bigfork_ilf_${mode}_$corner"}]
set source [open constraints/$mode.sdc]
set text [read $source]
close $source
set copy [open $handoff/${view}_for_view.sdc w]
puts $copy [join [lsearch -all -inline -not [split $text \n] set_driving_cell*] \n]
close $copy
read_sdc $handoff/${view}_for_view.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules -for_timing
write_timing_model -library_name $view -cell_name bigfork_ilf $handoff/$view.lib
