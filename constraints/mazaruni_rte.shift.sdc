# clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_tdc -period 40.0 [get_ports clk_tdc]
create_clock -name clk_out -period 40.0 [get_ports clk_out]

# clk_cfg is defined on the output of the divider's clock gate, which
# test_mode holds open in shift (edges 1, 2 and 3 of clk_core). The gate has no
# arc from its enable, so its latency comes through the clock pin alone.
set cfg_gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *clk_div*]
if {[llength $cfg_gate] != 1} {
  error "clk_cfg needs exactly one clock gate in the divider, found [llength $cfg_gate]"
}
create_generated_clock -name clk_cfg -source [get_ports clk_core] -edges {1 2 3} \
  [get_pins -of_objects $cfg_gate -filter "direction == output"]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift holds both test inputs high, which opens every clock gate, passes
# every reset pin straight through its synchronizer and selects every scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets from the mean clock arrival, half a shift period
source /opt/signoff/sdc.tcl
set half_shift 20.0

# lanes
set tdc [at_mean_arrival clk_tdc]
set_input_delay {*}$tdc -max $half_shift [get_ports {tdc_valid[*] tdc_data[*]}]
set_input_delay {*}$tdc -min 0.0 [get_ports {tdc_valid[*] tdc_data[*]}]
set_output_delay {*}$tdc -max $half_shift [get_ports {tdc_ready[*]}]
set_output_delay {*}$tdc -min 0.0 [get_ports {tdc_ready[*]}]

# result stream
set stream [at_mean_arrival clk_out]
set_input_delay {*}$stream -max $half_shift [get_ports out_ready]
set_input_delay {*}$stream -min 0.0 [get_ports out_ready]
set_output_delay {*}$stream -max $half_shift [get_ports {out_valid out_data[*]}]
set_output_delay {*}$stream -min 0.0 [get_ports {out_valid out_data[*]}]

# configuration port
set axi [at_mean_arrival clk_cfg]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
  s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
  s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi -max $half_shift $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max $half_shift $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# core status
set core [at_mean_arrival clk_core]
set_output_delay {*}$core -max $half_shift [get_ports {cfg_phase quad_running[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {cfg_phase quad_running[*]}]

# scan: the top's chains 0 to 16 each run on one clock, as the flow stitches
# them (SCAN_CHAIN_CLOCKS), and the quadrants' chains on clk_core; each port
# has half its chain clock's period
set half_periods {clk_cfg 20.0 clk_core 20.0 clk_out 20.0 clk_tdc 20.0}
set chain_clocks {clk_cfg clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_out clk_tdc clk_tdc clk_tdc clk_tdc clk_tdc clk_tdc clk_tdc clk_tdc}
for {set chain 0} {$chain < [llength [get_ports {scan_in[*]}]]} {incr chain} {
  set clock [expr {$chain < [llength $chain_clocks] ? [lindex $chain_clocks $chain] : "clk_core"}]
  set scan [at_mean_arrival $clock]
  set half_scan [dict get $half_periods $clock]
  set_input_delay {*}$scan -max $half_scan [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$scan -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$scan -max $half_scan [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$scan -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# asynchronous inputs
set async_inputs [get_ports {rst_n rst_quad_n[*] rst_tdc_n rst_out_n quad_stop_req[*]}]
set quad_resets [get_pins u_quad_*/rst_n]

# with test_mode high the resets reach every flop's reset pin directly. They
# are held to one shift period, and hold is not checked, so the test program
# must change them only while the clocks are stopped.
set_max_delay 40.0 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# a quadrant's reset pin takes rst_n AND rst_quad_n straight from the ports,
# so it gets the same bound and no hold check
set_max_delay 40.0 -ignore_clock_latency -to $quad_resets
set_false_path -hold -to $quad_resets

# clock domain crossings
set first_stages [get_pins -hierarchical *.stage1*/D]
if {![llength $first_stages]} { error "no synchronizer first stage found" }
set lane_entries [get_cells -hierarchical *.u_fifo.store*]
if {![llength $lane_entries]} { error "no lane FIFO entry found" }

# Gray pointers between clk_tdc and clk_core, and between clk_out and
# clk_core, enter only the first stage of a two-flop synchronizer. The
# functional crossings keep their bound of one period in shift, and an
# asynchronous capture has no hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_tdc] -to $first_stages
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_core] -to $first_stages
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_out] -to $first_stages
set_false_path -hold -from [get_clocks {clk_tdc clk_core clk_out}] -to $first_stages

# a lane FIFO entry written on clk_tdc is read on clk_core only after its write
# pointer has passed the synchronizer, so the read path is bounded by one
# period and has no hold check
set_max_delay 40.0 -ignore_clock_latency -from $lane_entries -to [get_clocks clk_core]
set_false_path -hold -from $lane_entries -to [get_clocks clk_core]
