source $::env(TXDFE_ROOT)/flow/libraries.tcl

# macros
# the tile by the views of its routed database, slow and fast, and the SRAM by its only, typical view at both corners
set tile_views $::env(TXDFE_ROOT)/build/txdfe_tile/final
read_liberty -corner slow $tile_views/txdfe_tile_ss.lib
read_liberty -corner fast $tile_views/txdfe_tile_ff.lib
foreach corner {slow fast} {
  read_liberty -corner $corner $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
}
