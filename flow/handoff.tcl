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
# otherwise count the clock port's driver into every arc.
set mode $::env(HANDOFF_MODE)
set view bigfork_ilf_${mode}_$corner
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

# OPERATING CONDITIONS
# The written view has the corner's nominal process, voltage and temperature but no operating
# conditions, so the group of the corner's first cell library is copied in after nom_voltage.
set source [open [lindex $libraries 0]]
set cells [read $source]
close $source
if {![regexp {\n\s*(operating_conditions\s*\(\s*"?(\w+)"?\s*\)\s*\{[^\}]*\})} $cells -> group conditions]} {
    error "no operating_conditions in [lindex $libraries 0]"
}
set source [open $handoff/$view.lib]
set text [read $source]
close $source
if {![regexp -indices {\n\s*nom_voltage[^\n]*\n} $text place]} { error "no nom_voltage in $handoff/$view.lib" }
set at [expr {[lindex $place 1] + 1}]
set insert "  $group\n  default_operating_conditions : $conditions;\n"
set view_file [open $handoff/$view.lib w]
puts -nonewline $view_file [string range $text 0 $at-1]$insert[string range $text $at end]
close $view_file
