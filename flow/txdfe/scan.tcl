source $::env(TXDFE_ROOT)/flow/txdfe/outline.tcl
read_db $::env(STAGE_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]

# scan flip-flops
# as in the tile, every rising-edge flip-flop is rebuilt as the SDFH of the same drive and flavour under the same
# name, because odb can't swap in a master with two more pins
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF} $master]} continue
  if {[regexp $unscanned_pattern [$inst getName]]} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
    error "[$inst getName] ($master) has no scan equivalent"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flip-flops: $swapped, left out: $kept"

foreach inst [$block getInsts] {
  if {[regexp {^(DHL|DLL)} [[$inst getMaster] getName]]} { error "latch [$inst getName] can't be scanned" }
}

global_connect
write_db $::env(STAGE_OUTPUT)
