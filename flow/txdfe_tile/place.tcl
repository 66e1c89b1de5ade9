source $::env(TXDFE_ROOT)/flow/txdfe_tile/outline.tcl
read_db $::env(STAGE_INPUT)
source $::env(TXDFE_ROOT)/flow/libraries.tcl
read_sdc $::env(TXDFE_ROOT)/constraints/txdfe_tile_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]

# global placement
global_placement -density $place_density -timing_driven -skip_io

# scan chains
# the flip-flops are split at the median x into a west and an east chain of equal length, and each chain runs
# south through the west half of its flip-flops and back north through the east half, in bands of 5.4 um taken
# alternately east and west, so that both of its ends stay near the scan pins on the north edge
set band_height [expr {5.4 * [$block getDbUnitsPerMicron]}]

proc serpentine {flops southward} {
  global band_height
  set bands {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    dict lappend bands [expr {int($y / $band_height)}] [list $flop $x]
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$southward} { set keys [lreverse $keys] }
  set order {}
  set eastward 1
  foreach key $keys {
    set band [lsort -integer -index 1 [dict get $bands $key]]
    if {!$eastward} { set band [lreverse $band] }
    lappend order {*}[lmap entry $band {lindex $entry 0}]
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc stitch {chain flops} {
  set block [ord::get_db_block]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $input connect $previous
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
    }
    set previous [$output getNet]
  }

  # the last flip-flop takes over scan_out from the tie cell of the RTL
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
    set loads [lmap iterm [$tie getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $loads]} {
      foreach iterm [$tie getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $tie
    }
  }
  puts "scan chain $chain: [llength $flops] flip-flops"
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x]
  }
}
set flops [lmap entry [lsort -integer -index 1 $flops] {lindex $entry 0}]
set half [expr {([llength $flops] + 1) / 2}]
set chain 0
foreach group [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] {
  set middle [expr {([llength $group] + 1) / 2}]
  stitch $chain [concat [serpentine [lrange $group 0 [expr {$middle - 1}]] 1] [serpentine [lrange $group $middle end] 0]]
  incr chain
}

# legal placement
# no optimize_mirroring, which differs from build to build (flow/txdfe/cts.tcl)
detailed_placement
check_placement -verbose

write_db $::env(STAGE_OUTPUT)
