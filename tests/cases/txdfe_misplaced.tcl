# a placed top with three floorplan faults, on which scripts/check_top.tcl must fail (macros, pins and keepout):
#   DESIGN_ODB=build/txdfe/repair.odb BAD_ODB=build/txdfe/misplaced.odb openroad -exit tests/cases/txdfe_misplaced.tcl
#   DESIGN_ODB=build/txdfe/misplaced.odb CHECK_MODE=func openroad -exit scripts/check_top.tcl
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]

# SRAM 0 unmirrored, so its pins face the west edge
foreach inst [$block getInsts] {
  if {[string match {*g_sram\\\[0\\\]*} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

# sync_out[5] one M6 track above its sync_in partner
set bpin [lindex [[$block findBTerm "sync_out\[5\]"] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shift 64
set moved [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer {*}$moved

# one flip-flop in the channel east of tile 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {65 * 1000}] [expr {60 * 1000}]
    break
  }
}

write_db $::env(BAD_ODB)
