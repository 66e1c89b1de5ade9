# the database of two macros abutted east to west, from the macro's LEF abstract, for sign-off's drc on the pair
#   PAIR_LEFS     the technology LEF and the macro's abstract
#   PAIR_NETLIST  tests/cases/txdfe_pair.v
#   PAIR_ODB      the database written
foreach lef $::env(PAIR_LEFS) { read_lef $lef }
read_verilog $::env(PAIR_NETLIST)
link_design txdfe_pair

set block [ord::get_db_block]
set master [[ord::get_db] findMaster txdfe]
if {$master eq "NULL"} { error "the abstract has no macro txdfe" }
set width [$master getWidth]
set height [$master getHeight]
$block setDieArea [odb::new_Rect 0 0 [expr {2 * $width}] $height]

# the west macro at the origin and the east macro with its west edge on the west macro's east edge,
# both in the same orientation, so that each sync_out pin of the west macro lies on its partner's sync_in pin
foreach {name x} [list west 0 east $width] {
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation $x 0
  $inst setPlacementStatus FIRM
}
puts "PAIR LAYOUT: [expr {2 * $width / 1000.0}] um by [expr {$height / 1000.0}] um"
write_db $::env(PAIR_ODB)
