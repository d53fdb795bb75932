# clk_core
set period 8.333
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test inputs
# scan enable and test mode are held low in functional operation, so the scan
# inputs of the flops, the stop gate's test enable and the reset bypass are
# not timed in this mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets
# every port but ctl_clk_en is a flop beside its pin and the top joins the
# pins with wire and repeaters only, so the top takes 55% of the cycle for its
# own register, the repeated wire across a quadrant's height and the skew
# between the levels
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set outside_max [expr {0.55 * $period}]

# hit buses and credits
set_input_delay {*}$outside -max $outside_max [get_ports {ev_valid[*] ev_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {ev_valid[*] ev_data[*]}]
set_output_delay {*}$outside -max $outside_max [get_ports {ev_taken[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {ev_taken[*]}]

# active configuration sets
set_input_delay {*}$outside -max $outside_max [get_ports {cfg_even[*] cfg_odd[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_even[*] cfg_odd[*]}]

# result port
set_input_delay {*}$outside -max $outside_max [get_ports {res_ack[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {res_ack[*]}]
set_output_delay {*}$outside -max $outside_max [get_ports {res_count[*] res_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {res_count[*] res_data[*]}]

# control outputs
set_output_delay {*}$outside -max $outside_max [get_ports {ctl_ready ctl_done[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {ctl_ready ctl_done[*]}]

# stop gate enable
# ctl_clk_en comes from a top register on ungated clk_core and drives the
# stop gate directly, whose setup and hold arcs check it against clk_core
set_input_delay {*}$outside -max $outside_max [get_ports ctl_clk_en]
set_input_delay {*}$outside -min 0.0 [get_ports ctl_clk_en]

# test ports
set_input_delay {*}$outside -max $outside_max [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max $outside_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# reset
set_input_delay {*}$outside -max $outside_max [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
# rst_n is asserted asynchronously and released through the synchronizer, so
# it is bounded to one cycle from the pin and has no removal check
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period
set_false_path -hold -from [get_ports rst_n]
