read_db $::env(STAGE_INPUT)
source $::env(TXDFE_ROOT)/flow/libraries.tcl
read_sdc $::env(TXDFE_ROOT)/constraints/txdfe_tile_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# clock wires
# the platform's clock estimate of 51 ohm/um overstates the tree, which the router puts on M4 to M6, so the
# tree is built and timed with the M5 figures (19 ohm/um)
set_wire_rc -clock -layer M5

# clock tree
# LVT buffers throughout, because RVT would take the tile's whole 250 ps share of the insertion budget, and
# the tree's root nets keep default rules, since their double spacing stops repair after the tree (ODB-0445)
# no dummy loads, because the tree builder stops when it adds them (CTS-0118 finds no physical master for
# CKINVDCx11_ASAP7_75t_SL, although the database holds that cell)
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load
detailed_placement

# port budgets against the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TXDFE_ROOT)/constraints/txdfe_tile_func.sdc
set_propagated_clock [all_clocks]

# scan enable left free, as in the repair after placement, and timed from the mean clock arrival like
# every other input, since from the bare clock edge it would meet every flip-flop a whole insertion early
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] 0 [get_ports scan_en]

# repair after the tree
# hold carries 15 ps beyond the SDC's 8 ps, because flat timing of the macro sees hold inside the tile up to 6 ps
# worse than the tile alone and routed parasitics move it again
# no net drives more than 32 pins, because the scan enable's buffer tree ended in a BUFx24 on 151 pins over
# 24 um, whose routed slew at SS was 0.52 ns against the SE pin's 0.32 ns while the placement estimate passed
set_max_fanout 32 [current_design]
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 15

# legal placement
# no optimize_mirroring, which differs from build to build (flow/txdfe/cts.tcl)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# reports, in the functional mode again
set_case_analysis 0 [get_ports scan_en]
set reports $::env(STAGE_REPORTS)
sta::redirect_file_begin $reports/cts_summary.rpt
puts "propagated clocks, setup at the slow corner, hold at the fast corner"
puts "mean arrival at the flip-flops: slow [mean_clock_arrival clk_core slow], fast [mean_clock_arrival clk_core fast]"
report_clock_latency -scenes slow -digits 1
report_clock_latency -scenes fast -digits 1
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
sta::redirect_file_end
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/cts_hold.rpt
sta::redirect_file_begin $reports/cts_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
sta::redirect_file_begin $reports/cts_cells.rpt
report_cell_usage -verbose
sta::redirect_file_end

write_db $::env(STAGE_OUTPUT)
