# times in ps, capacitances in fF

# core clock
create_clock -name clk_core -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33.3 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# fabric clock
create_clock -name clk_fabric -period 3333 [get_ports ahb_hclk]
set_clock_uncertainty -setup 100 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# functional mode
# the chip ties both test inputs low in operation, so the scan muxes, clock gate test enables and reset bypasses stay out of the timed paths
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# stream
set_input_delay {*}$core -max 445 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core -min 0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$core -max 445 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# sync bus
set_input_delay {*}$core -max 610 [get_ports {sync_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {sync_in[*]}]
set_output_delay {*}$core -max 610 [get_ports {sync_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {sync_out[*]}]

# DAC codes
set_output_delay {*}$core -max 500 [get_ports {dac_code[*]}]
set_output_delay {*}$core -min 0 [get_ports {dac_code[*]}]

# AHB-Lite
# ahb_hresetn is released in step with HCLK and is the fabric domain's synchronous reset, so it is timed as an
# ordinary AHB input
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 1500 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1500 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan chain ends
# chains 0 to 15 run on the core clock and chain 16 on the fabric clock, and in operation they carry no data
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 445 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 445 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 1500 [get_ports {scan_in[16]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric -max 1500 [get_ports {scan_out[16]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[16]}]

# asynchronous core reset
# core_rst_n reaches the asynchronous clears of the two reset synchronizers that take it and, through their cleared
# second stages, the data inputs of the registers behind them: on the core clock the distributed reset registers and
# the TREADY register, on the fabric clock the one register that gives the AHB slave the core's reset state; each of
# these samples a level that falls at any instant, and a sample split by a fall inside their setup window is harmless
# (the reasons are at the registers in the reset block), so its delay is referred to the core clock, bounded to one
# core period and kept out of hold, because the pin has no phase
set_input_delay -clock clk_core 0 [get_ports core_rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# fabric to core crossings
# the request, address, command and write data are held stable while the request passes a two-stage synchronizer,
# and the fabric reset reaches the core through its own synchronizer, so a bound of one core period on every such
# path keeps the held data ahead of the synchronized request, and the asynchronous clocks leave no hold to check
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# ahb_hresetn also clears the core's copy of the fabric reset directly, and through that copy's cleared second stage
# reaches the control unit's state register and acknowledge, whose split sample is harmless (the reason is at the
# synchronizer in the reset block); its 1.5 ns outside the macro comes on top of the one core period inside
set_max_delay 2611 -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_clocks clk_core]

# core to fabric crossings
# the acknowledge and the core reset state pass two-stage synchronizers, and the response and read data are held
# until the acknowledge is seen, so the same one core period bound applies
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
