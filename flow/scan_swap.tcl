# DESIGN
foreach file $::env(FLOW_LIBS) { read_liberty $file }
read_db $::env(FLOW_DIR)/2_pdn.odb

# SWAP
# Every flop becomes its scan twin under its own name. SE and SI stay open until the chains are
# stitched. The masters differ in pin count, so each flop is made again rather than swapped.
set db [ord::get_db]
set block [ord::get_db_block]
set plain [$db findMaster DFFHQNx1_ASAP7_75t_R]
set scan [$db findMaster SDFHx1_ASAP7_75t_R]
set swapped 0
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$master eq $plain} {
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block $scan $name]
        foreach {pin net} $nets { [$twin findITerm $pin] connect $net }
        incr swapped
    } elseif {[string match *DFF* [$master getName]] || [string match *DHL* [$master getName]] || [string match *DLL* [$master getName]]} {
        lappend others [$inst getName]
    }
}
if {[llength $others]} { error "flops without a scan twin: [lrange $others 0 9]" }
puts "scan_swap: $swapped flops now SDFHx1_ASAP7_75t_R"
global_connect

write_db $::env(FLOW_DIR)/3_scan_swap.odb
