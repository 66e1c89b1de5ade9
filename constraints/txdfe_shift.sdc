# times in ps, capacitances in fF

# both clocks at the shift rate
create_clock -name clk_core -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
create_clock -name clk_fabric -period 10000 [get_ports ahb_hclk]
set_clock_uncertainty -setup 300 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# shift mode
# scan_en selects the scan inputs of every flip-flop and opens every clock gate,
# and test_mode lets the reset pins act directly, as the tester holds them
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the capture SRAMs have a typical view only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# scan chain ends
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 3000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 3000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 3000 [get_ports {scan_in[16]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric -max 3000 [get_ports {scan_out[16]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[16]}]

# functional ports on the core clock
# they still reach flip-flops and pins during shift, so they get the same 30% of the shift period;
# core_rst_n acts directly in test mode, through the synchronizers' bypass to the resets and to the fabric's
# register of the core's reset state, and is driven by the tester like any other input
set core_inputs [get_ports {core_rst_n s_axis_tdata[*] s_axis_tvalid s_axis_tlast sync_in[*]}]
set core_outputs [get_ports {s_axis_tready sync_out[*] dac_code[*]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# functional ports on the fabric clock
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 3000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 3000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# fabric to core crossings
# no scan chain crosses between the clocks, but the functional crossings stay in the netlist and keep the
# one core period bound of the functional mode, and the asynchronous clocks leave no hold to check
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# each reset pin also clears the other domain's copy of its reset directly, and its 3 ns outside the macro
# comes on top of the one core period inside
# the pin's input delay is referred to the mean clock arrival at its own domain's flip-flops, which
# -ignore_clock_latency does not take off, so the bound counts from that arrival too; with several corners
# loaded, as in the flow's checks, the slow corner's arrival is taken
proc shift_reset_bound {clock} {
  if {[catch {mean_clock_arrival $clock} arrival]} { set arrival [mean_clock_arrival $clock slow] }
  return [expr {4111 + $arrival}]
}
set_max_delay [shift_reset_bound clk_fabric] -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_clocks clk_core]
set_max_delay [shift_reset_bound clk_core] -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks clk_fabric]

# core to fabric crossings
# the acknowledge, response and read data keep the same bound, and hold is left out for the same reason
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
