read_db $::env(STAGE_INPUT)
source $::env(TXDFE_ROOT)/flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(TXDFE_ROOT)/constraints/txdfe_tile_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set reports $::env(STAGE_REPORTS)

# global routing
# the tile routes on M1 to M6, with M1 left to pin access and the clock on M4 to M6
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/route_congestion.rpt -verbose

# repair on the global routes
# slew and hold are repaired again with the routes' own parasitics, and only the nets that legalization moved
# are routed again
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] 0 [get_ports scan_en]
set_max_fanout 32 [current_design]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 15
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
set_case_analysis 0 [get_ports scan_en]

# timing on the global routes
estimate_parasitics -global_routing
sta::redirect_file_begin $reports/route_global_timing.rpt
puts "global routes, setup at the slow corner, hold at the fast corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
sta::redirect_file_end

# detailed routing
detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log -verbose 1
if {![design_is_routed]} {
  error "unrouted nets remain"
}

write_db $::env(STAGE_OUTPUT)
