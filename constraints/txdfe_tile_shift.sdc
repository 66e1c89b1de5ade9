# times in ps, capacitances in fF

# core clock at the shift rate
create_clock -name clk_core -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# shift mode
# scan_en selects the scan inputs of every flip-flop and opens every clock gate, and test_mode is held as the tester holds it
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

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# scan chain ends
set_input_delay {*}$core -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# functional ports
# they still reach flip-flops and pins during shift, so they get the same 30% of the shift period
set functional_inputs [get_ports {rst_n in_valid in_data[*] cfg_write cfg_addr[*] cfg_data[*] cfg_swap cap_enable tx_enable}]
set_input_delay {*}$core -max 3000 $functional_inputs
set_input_delay {*}$core -min 0 $functional_inputs
set_output_delay {*}$core -max 3000 [get_ports {dac_code[*] cap_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {dac_code[*] cap_data[*]}]
