# times in ps, capacitances in fF

# core clock
create_clock -name clk_core -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33.3 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# functional mode
# the top ties both test inputs low in operation, so the scan muxes and clock gate test enables stay out of the timed paths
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

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# stream input from the transport register directly above the tile
# it keeps 500 ps outside for its clock-to-output, about 60 um of wire and the 50 ps skew between the levels
set stream_inputs [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core -max 500 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs

# broadcast inputs from the middle of the die
# the configuration bus, capture enable and transmit enable come from registers beside the middle channel,
# up to 240 um from the outer tiles, so they keep 700 ps outside and the tile registers them at the pin
set broadcast_inputs [get_ports {cfg_write cfg_addr[*] cfg_data[*] cfg_swap cap_enable tx_enable}]
set_input_delay {*}$core -max 700 $broadcast_inputs
set_input_delay {*}$core -min 0 $broadcast_inputs

# synchronous reset
# the top keeps one reset register for each tile beside its rst_n pin, so the reset keeps 300 ps outside
# and leaves the rest of the cycle to the tile's own fan-out to every register that it clears
set_input_delay {*}$core -max 300 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# DAC codes to the DAC output registers in the south strip
set_output_delay {*}$core -max 500 [get_ports {dac_code[*]}]
set_output_delay {*}$core -min 0 [get_ports {dac_code[*]}]

# capture word to the OR tree register in the north strip
set_output_delay {*}$core -max 500 [get_ports {cap_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {cap_data[*]}]

# scan chain ends
# in operation the chains only link to the neighbouring top registers
set_input_delay {*}$core -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
