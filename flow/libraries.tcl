source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# the fast RVT view of the simple cells is a later release than the slow one, and the arcs that only one
# of them has would otherwise be listed cell by cell
suppress_message STA 1111

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set flavours {LVT RVT SLVT}

# slow corner for setup, fast corner for hold
define_corners slow fast
foreach flavour $flavours {
  foreach {corner process} {slow SS fast FF} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${flavour}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${flavour}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
  }
}

# cells the flow must not pick
# DFFHQx4 has no scan twin, and the platform bars the smallest and scan and clock gate cells from mapping
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
