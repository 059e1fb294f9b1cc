# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so their arcs get twice the margin, and so does their setup check.
# An early derate on the checks would shrink the hold they ask for, so there is none.
set macros [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros
set_timing_derate -late 1.10 -cell_check $macros

# TEST CONTROLS
# test_mode is 1 throughout scan test.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# The tester reaches every port through the SoC test access, in 40% of the shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} { lappend inputs $port }
}
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# scan_en is free, so shift, the SE pins of flops and gates, and capture with test_mode at 1 are all
# timed here. The tester changes it on the falling edge, half a period ahead of the capture edge.
set_input_delay {*}$outside -clock_fall -max 4000 [get_ports scan_en]
set_input_delay {*}$outside -clock_fall -min 0 [get_ports scan_en]
