# Hold slack at every register data pin, macro input and clock-gate pin over the scenes loaded, one
# "pin slack" line each. The stages write one list before and one after their hold repair, so the
# drift of the estimate from stage to stage can be measured (scripts/hold_drift.py).
proc write_hold_slacks {path} {
    set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
    set ends [concat [all_registers -data_pins] [get_pins -quiet -of_objects $gates -filter "name == ENA || name == SE"]]
    set file [open $path w]
    foreach pin $ends {
        set slack [get_property $pin slack_min]
        if {$slack eq "" || abs($slack) > 1e6} continue
        puts $file "[get_full_name $pin] [format %.2f $slack]"
    }
    close $file
}

# HOLD REPAIR
# Only the RVT delay cells serve hold repair. They give 1.4 to 2 times the early delay per area of
# BUFx2 (scripts/hold_cells.py), and on the release 1.1 tree they met a 12 ps margin with 5,210 cells
# of 319 um2 against 5,770 buffers of 438 um2 (run 009). The repair command itself
# comes from the tool hooks (FLOW_HOOKS).
source $::env(FLOW_HOOKS)
proc repair_hold {margin} {
    set buffers [get_lib_cells {*/BUF*}]
    set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
    set_dont_use $buffers
    unset_dont_use $delay_cells
    hold_repair $margin
    unset_dont_use $buffers
    set_dont_use $delay_cells
}
