# clk_core
set period 40.0
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test inputs
# shift holds the stop gate open, bypasses the reset synchronizer and selects
# the scan input of every flop
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets
# the tester side takes half of the shift cycle on every port
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set outside_max [expr {0.5 * $period}]

# scan chains
set_input_delay {*}$outside -max $outside_max [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $outside_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# functional ports
set functional_inputs [get_ports {ctl_clk_en ev_valid[*] ev_data[*] cfg_even[*] cfg_odd[*] res_ack[*] test_mode scan_en}]
set functional_outputs [get_ports {ev_taken[*] res_count[*] res_data[*] ctl_ready ctl_done[*]}]
set_input_delay {*}$outside -max $outside_max $functional_inputs
set_input_delay {*}$outside -min 0.0 $functional_inputs
set_output_delay {*}$outside -max $outside_max $functional_outputs
set_output_delay {*}$outside -min 0.0 $functional_outputs

# reset
set_input_delay {*}$outside -max $outside_max [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
# rst_n is asynchronous and reaches every flop through the bypass in test, so
# it is bounded to one shift cycle from the pin and has no removal check
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
set_false_path -hold -from [get_ports rst_n]
