# DESIGN
foreach file $::env(FLOW_LIBS) { read_liberty $file }
read_db $::env(ECO_DIR)/1_edit.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set reports $::env(ECO_DIR)/reports/eco_finish
file mkdir $reports

# NEW WIRING
# The routed nets' DEF statements are encoded into the edited database as the DEF reader would, one
# path a statement, so that every other object stays as the edited database has it.
set source [open $::env(ECO_DIR)/4_routed_nets.def]
set net ""
set wired 0
set encoder [odb::dbWireEncoder]
while {[gets $source line] >= 0} {
    if {[regexp {^    - (\S+)} $line -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco_finish: net $name is not in the edited database" }
        if {[$net getWire] ne "NULL"} { error "eco_finish: net $name still has wiring" }
        set rule [$net getNonDefaultRule]
        $encoder begin [odb::dbWire_create $net]
        incr wired
    }
    if {[regexp {^\s+(?:\+ ROUTED|NEW) (\S+)( TAPER)? \( (-?\d+) (-?\d+) \) (.*?)\s*;?\s*$} $line -> layer_name taper x y rest]} {
        set layer [$tech findLayer $layer_name]
        if {$rule eq "NULL" || $taper ne ""} {
            $encoder newPath $layer ROUTED
        } else {
            $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
        }
        $encoder addPoint $x $y
        if {[regexp {^\( (\*|-?\d+) (\*|-?\d+) \)$} $rest -> x2 y2]} {
            $encoder addPoint [expr {$x2 eq "*" ? $x : $x2}] [expr {$y2 eq "*" ? $y : $y2}]
        } elseif {[regexp {^RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$} $rest -> x1 y1 x2 y2]} {
            $encoder addRect $x1 $y1 $x2 $y2
        } elseif {[regexp {^(VIA\S*)$} $rest -> via_name]} {
            set via [$tech findVia $via_name]
            if {$via eq "NULL"} { error "eco_finish: via $via_name is not in the technology" }
            $encoder addTechVia $via
        } else {
            error "eco_finish: unparsed wiring of [$net getName]: $line"
        }
    } elseif {![regexp {^    - |^      \(|^\s+\+ (?:USE|NONDEFAULTRULE) } $line]} {
        error "eco_finish: unparsed line: $line"
    }
    if {[regexp {;\s*$} $line]} { $encoder end }
}
close $source
puts "eco_finish: $wired nets wired"

# FINAL DATABASE
write_db $::env(ECO_DIR)/final.odb
write_def $::env(ECO_DIR)/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER*} $::env(ECO_DIR)/final.v

# HELD WIRING
source flow/eco_shapes.tcl
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    lappend held [$net getName]
}
write_net_shapes $block $held $reports/final_shapes.txt

# PARASITICS
# Extraction comes after the database is written, since it drops the router's patches from the wires
# in the session.
set stage eco_finish
set parasitics {extract_parasitics -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules -for_timing}
source flow/mode_timing.tcl
write_spef $::env(ECO_DIR)/final.spef
