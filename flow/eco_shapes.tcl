# Every rectangle of wire and every via of the named nets, one a line, regular and special wiring
# alike, so that the held wiring can be compared with the wiring that it stands for.
proc write_net_shapes {block names path} {
    set out [open $path w]
    set shape [odb::dbShape]
    set itr [odb::dbWireShapeItr]
    foreach name $names {
        set net [$block findNet $name]
        set boxes {}
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $itr begin $wire
            while {[$itr next $shape]} {
                set kind [expr {[$shape isVia] ? [[$shape getTechVia] getName] : [[$shape getTechLayer] getName]}]
                puts $out "$name $kind [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set kind [expr {[$box isVia] ? [[$box getTechVia] getName] : [[$box getTechLayer] getName]}]
                puts $out "$name $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    close $out
}
