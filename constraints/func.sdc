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

# TEST AND BIST CONTROLS
# Functional use runs with scan shift off.
set_case_analysis 0 [get_ports scan_en]

# test_mode is 1 only through scan test.
set_case_analysis 0 [get_ports test_mode]

# The BIST select register holds 0 outside a memory test, so its QN is 1 and every collar passes the
# functional inputs. The bist mode times the collars with the select free.
set_case_analysis 1 [get_pins {u_bist.sel$*/QN}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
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
set other_inputs [get_ports {rst_n reg_req reg_wr reg_addr* reg_wdata* scan_en test_mode scan_in*}]
set other_outputs [get_ports {reg_ack reg_rdata* scan_out*}]
set_input_delay {*}$outside -max 500 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 500 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
