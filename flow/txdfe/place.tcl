source $::env(TXDFE_ROOT)/flow/txdfe/outline.tcl
read_db $::env(STAGE_INPUT)
source $::env(TXDFE_ROOT)/flow/txdfe/libraries.tcl
read_sdc $::env(TXDFE_ROOT)/constraints/txdfe_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# sync registers
# the 24 registers sit at mid-width in the south strip, in two columns against the middle channel, so that the
# bus runs about half the width on each side of them, and they stay there through placement and repair
set site_width 0.054
set middle [expr {$edge_margin + ($tile_count / 2) * $tile_pitch - ($tile_pitch - $tile_width) / 2}]
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if {$y < $south_strip * $micron} { dict set rows $y $row }
}
set rows [lmap y [lsort -integer [dict keys $rows]] {dict get $rows $y}]
set sync_registers {}
foreach inst [$block getInsts] {
  if {![regexp {^u_sync_bus\.sync_out\\?\[(\d+)\\?\]} [$inst getName] -> bit]} continue
  set row [lindex $rows [expr {$bit / 2}]]
  set width [expr {double([[$inst getMaster] getWidth]) / $micron}]
  set x [expr {$bit % 2 ? $middle + 0.5 * $site_width : $middle - $width - 0.5 * $site_width}]
  set x [expr {round($x / $site_width) * $site_width}]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {round($x * $micron)}] [lindex [$row getOrigin] 1]
  $inst setPlacementStatus FIRM
  lappend sync_registers $inst
}
if {[llength $sync_registers] != 24} { error "[llength $sync_registers] sync registers" }

# feeder clock gates
# the four entry gates and the read gate of each chain stand side by side in the feeder band, at the middle of
# the chain's stream pins, through global placement: the entry enables are shared by all eight chains and pulled
# the gates of chains 0 to 2 to x = 171 to 174 um, between chains, and with them the entries' end bits, whose
# clock leaves then spanned 150 um
set feeder_row {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  set distance [expr {abs($y - ($south_strip + $tile_height + 4.0) * $micron)}]
  if {![llength $feeder_row] || $distance < [lindex $feeder_row 0]} { set feeder_row [list $distance $row] }
}
set feeder_row [lindex $feeder_row 1]
set feeder_gates {}
for {set chain 0} {$chain < $tile_count} {incr chain} {
  set total 0
  for {set bit [expr {32 * $chain}]} {$bit < 32 * ($chain + 1)} {incr bit} {
    set box [[$block findBTerm "s_axis_tdata\[$bit\]"] getBBox]
    set total [expr {$total + ([$box xMin] + [$box xMax]) / 2}]
  }
  set gates {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp "^u_feeder\\.g_chain\\\[$chain\\\]\\.(g_entry\\\[\\d\\\]\\.u_gate|u_read_gate)\\.gate\$" $name]} { lappend gates $inst }
  }
  if {[llength $gates] != 5} { error "feeder chain $chain has [llength $gates] clock gates" }
  set width [[[lindex $gates 0] getMaster] getWidth]
  set x [expr {round(($total / 32.0 / $micron - 2.5 * $width / $micron) / $site_width) * $site_width}]
  foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    $gate setOrient [$feeder_row getOrient]
    $gate setLocation [expr {round($x * $micron)}] [lindex [$feeder_row getOrigin] 1]
    $gate setPlacementStatus FIRM
    set x [expr {$x + double($width) / $micron}]
    lappend feeder_gates $gate
  }
}

# global placement
global_placement -density $place_density -timing_driven -skip_io

# each feeder gate then moves to the middle of its own flip-flops, which the placer has kept together
foreach gate $feeder_gates {
  set xs {}
  set ys {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {round(([tcl::mathop::+ {*}$xs] / [llength $xs]) / ($site_width * $micron)) * round($site_width * $micron)}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $gate setPlacementStatus PLACED
  $gate setLocation $x [expr {int($y)}]
}

# the gate in front of each sync register and the buffers and inverters from it to its east pin follow the
# register, because the placer pulls them north to the loads of the frame strobe and timestamp, and the bus
# would cross the tile row twice
foreach register $sync_registers {
  lassign [$register getLocation] x y
  set input [[$register findITerm D] getNet]
  if {[llength [$input getITerms]] == 2} { [[$input getFirstOutput] getInst] setLocation $x $y }
  regexp {\[(\d+)\\?\]} [$register getName] -> bit
  set driver [[[$block findBTerm "sync_out\[$bit\]"] getNet] getFirstOutput]
  while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    [$driver getInst] setLocation $x $y
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
}

# clock domain of each scan flip-flop
# the clock pin is traced back through clock gates and buffers to its port
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set core {}
set fabric {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  switch [clock_port $inst] {
    core_clk { lappend core [list $inst $x] }
    ahb_hclk { lappend fabric [list $inst $x] }
    default { error "[$inst getName] has no clock from a port" }
  }
}

# scan chains
# each chain runs from its scan_in pin south through its flip-flops in bands of 5.4 um, taken alternately east
# and west, and so ends in the south strip
set band_height [expr {5.4 * [$block getDbUnitsPerMicron]}]

proc serpentine {flops} {
  global band_height
  set bands {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    dict lappend bands [expr {int($y / $band_height)}] [list $flop $x]
  }
  set order {}
  set eastward 1
  foreach key [lsort -integer -decreasing [dict keys $bands]] {
    set band [lsort -integer -index 1 [dict get $bands $key]]
    if {!$eastward} { set band [lreverse $band] }
    lappend order {*}[lmap entry $band {lindex $entry 0}]
    set eastward [expr {!$eastward}]
  }
  return $order
}

# a core chain leaves its tile's scan output, which the RTL joins straight to the chain's scan_out pin, and runs
# on through the top's flip-flops to that pin; the fabric chain starts at its own scan_in pin and ends on its
# scan_out pin, which the last flip-flop takes over from the tie cell of the RTL
# the tiles' scan inputs stay on the scan_in pins as in the RTL, so the tiles' inputs match the RTL in
# equivalence, and only the scan_out pins, which [[inserted]] names, change their drivers
proc stitch {chain flops tile_output} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie [$port getNet]
  if {$tile_output ne ""} {
    set previous [$tile_output getNet]
    if {$previous eq "NULL"} { error "[[$tile_output getInst] getName]/[[$tile_output getMTerm] getName] is not connected" }
  } else {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$chain"]
      $input connect $previous
    }
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
    }
    set previous [$output getNet]
  }
  $port disconnect
  $port connect $previous

  # a tie cell or port buffer left without loads goes
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
    set loads [lmap iterm [$tie getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $loads]} {
      foreach iterm [$tie getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $tie
    }
  }
  if {$tile_output ne ""} {
    puts "scan chain $chain: [[$tile_output getInst] getName]/[[$tile_output getMTerm] getName], then [llength $flops] top flip-flops"
  } else {
    puts "scan chain $chain: [llength $flops] flip-flops"
  }
}

# core chains
# the core flip-flops are cut by x into 16 segments of equal length, and segment 2k+j follows chain j of tile k
set core [lmap entry [lsort -integer -index 1 $core] {lindex $entry 0}]
set segments [expr {2 * $tile_count}]
for {set chain 0} {$chain < $segments} {incr chain} {
  set first [expr {$chain * [llength $core] / $segments}]
  set last [expr {($chain + 1) * [llength $core] / $segments - 1}]
  set tile [$block findInst "g_tile\\\[[expr {$chain / 2}]\\\].u_tile"]
  stitch $chain [serpentine [lrange $core $first $last]] [$tile findITerm "scan_out\[[expr {$chain % 2}]\]"]
}

# fabric chain
stitch $segments [serpentine [lmap entry $fabric {lindex $entry 0}]] ""

# legal placement
# no optimize_mirroring, which differs from build to build (flow/txdfe/cts.tcl)
detailed_placement
check_placement -verbose

write_db $::env(STAGE_OUTPUT)
