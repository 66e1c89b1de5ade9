source $::env(TXDFE_ROOT)/flow/txdfe_tile/outline.tcl
read_db $::env(STAGE_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]

# scan flip-flops
# every rising-edge flip-flop becomes the SDFH of the same drive and flavour under the same name, except the first
# stages of synchronizers, so that no chain shifts through them
# the SDFH has two pins more, which odb can't swap in place, so each flip-flop is rebuilt and reconnected
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} continue
  if {[regexp $unscanned_pattern [$inst getName]]} {
    incr kept
    continue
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

# flip-flops that can't be scanned
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master] && ![regexp $unscanned_pattern [$inst getName]]} {
    error "[$inst getName] ($master) has no scan equivalent"
  }
}

global_connect
write_db $::env(STAGE_OUTPUT)
