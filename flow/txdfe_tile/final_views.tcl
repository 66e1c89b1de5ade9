read_db $::env(STAGE_INPUT)
set process $::env(VIEW_PROCESS)
set corner [string tolower $process]
set final $::env(VIEW_DIR)

# one corner a session
# with two corners loaded, every view takes the slow corner's clock-to-output, which hides hold at the top
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
suppress_message STA 1111
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
}

# parasitics of the routed tile
# the platform has one set of extraction rules, so every corner's SPEF is extracted with it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $final/txdfe_tile_$corner.spef
read_spef $final/txdfe_tile_$corner.spef

# constraints of the built tree, from the copy without set_driving_cell and set_load, because the model would count the
# clock port's driver into every arc, and its own load table on top of the SDC's load
set ::clock_tree_built 1
read_sdc $final/txdfe_tile_views.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name txdfe_tile_$corner $final/txdfe_tile_$corner.lib
sta::redirect_file_begin $final/txdfe_tile_$corner.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_latency -digits 1
sta::redirect_file_end

# abstract and netlist, once
if {$process eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $final/txdfe_tile.lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $final/txdfe_tile.v
}
