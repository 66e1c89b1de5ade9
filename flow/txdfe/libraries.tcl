source $::env(TXDFE_ROOT)/flow/libraries.tcl

# macros
# the tile by its placed views, slow and fast, and the SRAM by its only, typical view at both corners
set views $::env(TXDFE_ROOT)/build/txdfe_tile/views
read_liberty -corner slow $views/txdfe_tile_ss.lib
read_liberty -corner fast $views/txdfe_tile_ff.lib
foreach corner {slow fast} {
  read_liberty -corner $corner $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
}
