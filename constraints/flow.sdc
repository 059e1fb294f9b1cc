# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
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

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# scan_en, test_mode and the BIST select stay free here, so the flow times and repairs shift, BIST and
# functional paths together.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reconstruction engine
set_input_delay {*}$outside -max 400 [get_ports {rec_valid rec_data*}]
set_input_delay {*}$outside -min 0 [get_ports {rec_valid rec_data*}]
set_output_delay {*}$outside -max 400 [get_ports rec_ready]
set_output_delay {*}$outside -min 0 [get_ports rec_ready]

# side information
set_input_delay {*}$outside -max 450 [get_ports {side_valid side_data*}]
set_input_delay {*}$outside -min 0 [get_ports {side_valid side_data*}]
set_output_delay {*}$outside -max 450 [get_ports side_ready]
set_output_delay {*}$outside -min 0 [get_ports side_ready]

# frame-store writer
set_input_delay {*}$outside -max 550 [get_ports fsw_ready]
set_input_delay {*}$outside -min 0 [get_ports fsw_ready]
set_output_delay {*}$outside -max 550 [get_ports {fsw_valid fsw_data* fsw_tag*}]
set_output_delay {*}$outside -min 0 [get_ports {fsw_valid fsw_data* fsw_tag*}]

# register port, reset and test pins
set other_inputs [get_ports {rst_n reg_req reg_wr reg_addr* reg_wdata* test_mode scan_in*}]
set other_outputs [get_ports {reg_ack reg_rdata* scan_out*}]
set_input_delay {*}$outside -max 500 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 500 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs

# scan enable
# The tester changes scan_en only on a falling edge of the 10 ns shift clock and reaches the port
# within 4.0 ns, so it arrives 5.0 to 9.0 ns after a rising edge. The delays count from this clock's
# own falling edge at 0.5 ns, so that the latency at the reference register is the one that the
# shift mode uses.
set_input_delay {*}$outside -clock_fall -max 8500 [get_ports scan_en]
set_input_delay {*}$outside -clock_fall -min 4500 [get_ports scan_en]
# The next rising edge of the shift clock captures it, at 10 ns.
set_multicycle_path -setup 10 -from [get_ports scan_en]
# Hold is checked against the rising edge at 0 ns, before the change, as in the shift mode.
set_multicycle_path -hold 9 -from [get_ports scan_en]
