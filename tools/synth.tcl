lassign $argv threads out
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib $platform/lib/NLDM
set lef $platform/lef

set_thread_count $threads

# LIBRARIES
# Flops come from the RVT sequential library alone, so the scan swap finds the SDFHx1_ASAP7_75t_R twin
# of each one. Logic may mix RVT, LVT and SLVT. The macros' typical views go last because the first library
# sets the units (ps, fF).
read_liberty $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach vt {RVT LVT SLVT} {
    foreach group {SIMPLE INVBUF AO OA} {
        read_liberty [glob $lib/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_liberty $lib/$macro.lib
}
read_lef [list $lef/asap7_tech_1x_201209.lef $lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef/asap7sc7p5t_28_L_1x_220121a.lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef $lef/fakeram_256x128.lef $lef/fakeram_256x64.lef \
    $lef/fakeram7_128x64.lef]

# CELL CHOICE
# Every register must land on DFFHQNx1, the one flop with a scan twin of the same footprint family.
# FAx1 is barred because chains of it made ripple carries that missed the clock by 170 ps after placement.
set_dont_use {FAx1* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQNx2* DFFHQNx3* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# REGISTERS
# Registers keep their names and polarity, so the register-level check against the RTL can pair them.
set_reset_inputs rst_n
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The deblocking filter keeps its row history in register arrays of up to 5,120 bits, above the
# default guard of 4,096.
set_memory_limit 16384

# DESIGN
read_rtl -top bigfork_ilf {*}$sources
read_sdc -read_dir /opt/signoff constraints/flow.sdc

# MARGIN
# Synthesis times with a late derate of 10%, twice that of the layout, and at high effort. At 5% and
# normal effort the motion-vector compares of u_bs came out as ripple chains 100 ps short after placement.
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.10 -net_delay

# EQUIVALENCE STAGES
# The inner stages guide the equivalence check of the netlists against the RTL. They leave the netlist
# unchanged, byte for byte.
set stages $out/synth_stages
file delete -force $stages

synthesize -effort high -stages $stages
report_results > $out/synth_results.rpt
report_cell_usage > $out/synth_cells.rpt
report_estimate > $out/synth_estimate.rpt
write_netlist $out/synth.v

# CELL COUNTS
set counts [dict create total 0 flops 0 macros 0 R 0 L 0 SL 0]
set usage [open $out/synth_cells.rpt]
foreach line [split [read $usage] \n] {
    if {![regexp {^\s+(\d+)\s+[\d.]+\s+(\S+)$} $line -> number cell] || $cell eq "cells"} continue
    if {[string match fakeram* $cell]} {
        dict incr counts macros $number
        continue
    }
    dict incr counts total $number
    if {[string match DFF* $cell]} { dict incr counts flops $number }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} { dict incr counts $vt $number }
}
close $usage
set report [open $out/synth_counts.rpt w]
dict for {name number} $counts { puts $report [format "%-8s %8d" $name $number] }
close $report
