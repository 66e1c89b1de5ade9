read_db $::env(STAGE_INPUT)
set process $::env(VIEW_PROCESS)
set views $::env(VIEW_DIR)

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

# the copy of the functional SDC without set_driving_cell, because the model would count the clock
# port's driver into every arc
read_sdc $views/txdfe_tile_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name txdfe_tile_[string tolower $process] $views/txdfe_tile_[string tolower $process].lib
if {$process eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/txdfe_tile.lef
}
