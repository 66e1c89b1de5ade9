read_db $::env(STAGE_INPUT)

# filler in every gap
# the taps stay where the floorplan put them, and the fillers are plain ones without decap, which added after
# routing could break spacing to the wires
# every threshold flavour gets its own fillers, because with LVT fillers alone the placer stops on the RVT
# implant (DPL-0050)
set fillers {}
foreach flavour {L R SL} { lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }
filler_placement -prefix FILLER_ $fillers
global_connect
check_placement -verbose

# final database and DEF, written before any extraction
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
