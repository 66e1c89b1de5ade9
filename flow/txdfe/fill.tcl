read_db $::env(STAGE_INPUT)

# filler in every gap
# plain fillers without decap, since decap added after routing can break spacing to the wires, and one pair for
# each threshold flavour, because the placer fills a gap with the flavour of its neighbours
set fillers {}
foreach flavour {L R SL} { lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }
filler_placement -prefix FILLER_ $fillers
check_placement -verbose

# supplies of every cell
# the tree stage marks its placed clock cells as not to be touched before it connects supplies, and global_connect
# skips such cells, which left the delay chains' supply pins on no net, so the mark is cleared here first
set block [ord::get_db_block]
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
global_connect

# nets named apart from instances
# the placed clock tree gives each buffer's output net the buffer's own name, which Yosys refuses in a netlist
# and OpenSTA confuses with the buffer's pins in a SPEF, so those nets take a suffix
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { $net rename "[$net getName]_net" }
}

# nets named like a port that they don't carry
# stitching moves each core chain's scan_out pin from its tile's scan output to the chain's last flip-flop, and
# the tile's net keeps the pin's name, which a netlist reads as a second driver of the pin (16 such nets)
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} { $net rename "[$net getName]_chain" }
}

# final database and DEF, written before any extraction
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
