read_db $::env(STAGE_INPUT)
source $::env(TXDFE_ROOT)/flow/txdfe/libraries.tcl
read_sdc $::env(TXDFE_ROOT)/constraints/txdfe_func.sdc

# test inputs left free
# the functional SDC holds scan_en and test_mode at 0, which hides their nets from repair and the scan paths
# from hold repair, so here they are ordinary inputs and sign-off holds them by mode
set test_inputs [get_ports {scan_en test_mode}]
unset_case_analysis $test_inputs
set_input_delay -clock clk_core 0 $test_inputs

# both are static in every mode, and a setup check of their 2,700 loads at the core period would only take
# buffers out of their trees, so their own setup is left unchecked here
set_false_path -setup -from $test_inputs
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
estimate_parasitics -placement

# port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# slew, capacitance and fanout
# repeaters at most 60 um apart, because a longer unbuffered wire in the strips takes 200 ps and more
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 60

# setup at the slow corner, then hold at the fast corner
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10

# legal placement, and supplies for the new buffers
# no optimize_mirroring, which differs from build to build (flow/txdfe/cts.tcl)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# reports, in the functional mode again
set_case_analysis 0 $test_inputs
set reports $::env(STAGE_REPORTS)
sta::redirect_file_begin $reports/repair_summary.rpt
puts "setup at the slow corner, hold at the fast corner, ideal clocks, placement parasitics"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
sta::redirect_file_end
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/repair_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $reports/repair_hold.rpt
sta::redirect_file_begin $reports/repair_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
sta::redirect_file_begin $reports/repair_cells.rpt
report_cell_usage -verbose
sta::redirect_file_end

write_db $::env(STAGE_OUTPUT)
