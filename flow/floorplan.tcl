# DESIGN
foreach file $::env(FLOW_LEFS) { read_lef $file }
foreach file $::env(FLOW_LIBS) { read_liberty $file }
read_verilog $::env(FLOW_DIR)/synth.v
link_design bigfork_ilf
read_sdc constraints/flow.sdc
source $::env(FLOW_PLATFORM)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} { expr {$value / double($::dbu)} }
proc snap {value step} { expr {round(floor($value / $step + 1e-6)) * $step} }

# Macros by wrapper name, whatever separator the netlist uses.
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^(u_\w+)[./]u_macro$} [$inst getName] -> wrapper]} {
        dict set macros $wrapper $inst
    }
}

# CORE SIZE
# The core holds the scan netlist's cells and the macros at 52%, in a 2:1 rectangle. Flops are counted
# at the size of their scan twin, which replaces them after the floorplan.
set halo 2.0
set utilization 0.52
set plain [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
set scan [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set cell_area 0.0
set macro_area 0.0
set halo_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$master eq $plain} { set master $scan }
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $width * $height}]
        set halo_area [expr {$halo_area + ($width + 2 * $halo) * ($height + 2 * $halo) - $width * $height}]
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}
set core_width [expr {sqrt(2 * ($cell_area + $macro_area) / $utilization)}]

# The north row needs nine pairs of line buffers plus rows of at least 15 um at each end, or those
# short rows would get no taps.
set line_buffer [[dict get $macros u_lbuf_luma_0] getMaster]
set buffer_width [microns [$line_buffer getWidth]]
set buffer_height [microns [$line_buffer getHeight]]
set channel 4.0
set pair_width [expr {2 * $buffer_width + $channel}]
set row_width [expr {9 * $pair_width}]
set least_width [expr {$row_width + 2 * 15.0}]
set widened [expr {$core_width < $least_width}]
if {$widened} { set core_width $least_width }

set site_width 0.054
set row_height 0.270
set core_width [snap $core_width $site_width]
set core_height [snap [expr {$core_width / 2}] $row_height]

# The outline came out of this sum at RTL freeze and is fixed since. A later netlist is placed in the
# same core, and the record keeps the sum for comparison.
set computed_width $core_width
set computed_height $core_height
set core_width 402.192
set core_height 200.880
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_PLATFORM)/openRoad/make_tracks.tcl

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# LINE BUFFERS
# Each pair faces its pins into a shared 4 um channel: S on the left, FS on the right, which also brings
# clk, ce, we and addr to the south end. Pairs meet back to back. Chroma takes two pairs at each end.
set order {chroma_0 chroma_1 chroma_2 chroma_3 luma_0 luma_1 luma_2 luma_3 luma_4 luma_5 luma_6 luma_7
           luma_8 luma_9 chroma_4 chroma_5 chroma_6 chroma_7}
set row_left [snap [expr {$core_left + ($core_width - $row_width) / 2}] $site_width]
# The placer snaps each macro onto the M4 tracks of its pins, by up to half a pitch either way, so the
# row starts a little low to stay inside the core.
set row_bottom [expr {$core_top - $buffer_height - 0.05}]
set index 0
foreach name $order {
    set pair [expr {$index / 2}]
    set x [expr {$row_left + $pair * $pair_width}]
    if {$index % 2} {
        set x [expr {$x + $buffer_width + $channel}]
        set orientation MX
    } else {
        set orientation R180
    }
    place_macro -macro_name [[dict get $macros u_lbuf_$name] getName] -location [list $x $row_bottom] -orientation $orientation
    incr index
}

# EDGE PARAMETERS AND COLUMN STORES
# A column in the west of the logic band, east of the input registers, with pins on the east side (MY).
# Neighbours stand two halos apart: abutting, their corner pins on M4 break the spacing rule.
set column_left [snap [expr {$core_left + 25.0}] $site_width]
set column {u_colstore_luma u_edge_params u_colstore_chroma}
set column_gap [expr {2 * $halo}]
set column_height [expr {([llength $column] - 1) * $column_gap}]
foreach name $column {
    set column_height [expr {$column_height + [microns [[[dict get $macros $name] getMaster] getHeight]]}]
}
set band_top [expr {$row_bottom - $halo}]
set y [expr {$core_bottom + ($band_top - $core_bottom + $column_height) / 2 + $column_gap}]
foreach name $column {
    set inst [dict get $macros $name]
    set y [expr {$y - $column_gap - [microns [[$inst getMaster] getHeight]]}]
    place_macro -macro_name [$inst getName] -location [list $column_left [snap $y $row_height]] -orientation MY
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# ROWS AND TAPS
# Rows stop 2 um from every macro, which is the halo. Taps stand 25 um apart, inside the 30 um rule.
tapcell -distance 25 -halo_width_x $halo -halo_width_y $halo \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# PINS
# The sample and side links enter in the west, the frame-store link leaves in the east, and the
# register and test ports use the south edge, east of clk at the southwest corner.
# clk is pushed inside the die edge onto an M5 track. Centred on the edge, half of it would lie outside.
place_pin -pin_name clk -layer M5 -location [list [expr {$core_left + 1.0}] 0] -force_to_die_boundary
set band [expr {round($core_bottom + 2)}]-[expr {round($band_top - 2)}]
set_io_pin_constraint -region left:$band -pin_names [get_ports {rec_* side_*}]
set_io_pin_constraint -region right:$band -pin_names [get_ports {fsw_*}]
set_io_pin_constraint -region bottom:[expr {round($core_left + 4)}]-[expr {round($core_right - 4)}] \
    -pin_names [get_ports {reg_* rst_n scan_* test_mode}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# SETTINGS RECORD
set record [open $::env(FLOW_DIR)/floorplan.json w]
puts $record "{"
foreach {key value} [list \
        cell_area_um2 $cell_area macro_area_um2 $macro_area halo_area_um2 $halo_area \
        utilization_target $utilization halo_um $halo channel_um $channel column_gap_um $column_gap widened $widened \
        computed_width_um $computed_width computed_height_um $computed_height \
        core_width_um $core_width core_height_um $core_height die_width_um $die_width die_height_um $die_height] {
    puts $record "  \"$key\": [format %.4f $value],"
}
puts $record "  \"signal_layers\": \"M2-M7\","
puts $record "  \"clock_layers\": \"M4-M7\""
puts $record "}"
close $record

write_db $::env(FLOW_DIR)/1_floorplan.odb
write_def $::env(FLOW_DIR)/1_floorplan.def
