read_db $::env(STAGE_INPUT)

# filler in every gap
# plain fillers without decap, since decap added after routing can break spacing to the wires, and one pair for
# each threshold flavour, because the placer fills a gap with the flavour of its neighbours
set fillers {}
foreach flavour {L R SL} { lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }
filler_placement -prefix FILLER_ $fillers
global_connect
check_placement -verbose

# final database and DEF, written before any extraction
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
