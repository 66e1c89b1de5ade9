# kit cells and the capture SRAM at the one corner of this session
# the SRAM has only a typical view, which the SDC derates
suppress_msg 1111 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
