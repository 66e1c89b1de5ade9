read_db $::env(STAGE_INPUT)

# filler in every gap
# plain fillers without decap, since decap added after routing can break spacing to the wires, and one pair for
# each threshold flavour, because the placer fills a gap with the flavour of its neighbours
set fillers {}
foreach flavour {L R SL} { lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }
filler_placement -prefix FILLER_ $fillers
global_connect
check_placement -verbose

# nets named apart from instances
# the placed clock tree gives each buffer's output net the buffer's own name, which Yosys refuses in a netlist
# and OpenSTA confuses with the buffer's pins in a SPEF, so those nets take a suffix
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { $net rename "[$net getName]_net" }
}

# final database and DEF, written before any extraction
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
