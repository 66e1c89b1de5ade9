read_db $::env(STAGE_INPUT)
source $::env(TXDFE_ROOT)/flow/libraries.tcl
read_sdc $::env(TXDFE_ROOT)/constraints/txdfe_tile_func.sdc

# scan enable left free
# the functional SDC holds scan_en at 0, which hides its net from repair and the scan paths from hold repair,
# so here it is an ordinary input and sign-off holds it by mode
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk_core 0 [get_ports scan_en]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
estimate_parasitics -placement

# port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# slew, capacitance and fanout
repair_design -slew_margin 10 -cap_margin 10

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
set_case_analysis 0 [get_ports scan_en]
set reports $::env(STAGE_REPORTS)
sta::redirect_file_begin $reports/repair_summary.rpt
puts "setup at the slow corner, hold at the fast corner"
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
