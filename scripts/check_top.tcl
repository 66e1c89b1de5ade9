read_db $::env(DESIGN_ODB)
source $::env(TXDFE_ROOT)/flow/txdfe/libraries.tcl
source $::env(TXDFE_ROOT)/flow/txdfe/outline.tcl
set mode $::env(CHECK_MODE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures {}

proc verdict {name ok detail} {
  global failures
  puts [format "%-14s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} { lappend failures $name }
}

proc um {value} {
  global micron
  return [expr {double($value) / $micron}]
}

# targets
set aspect_band {2.9 3.1}
set channel_limit 12.0
set signal_top_layer M7
set supply_layers {M8 M9}
set corner_reach 10.0

# constraints
# every warning while the SDC is read is a name that matched nothing or a command that failed
sta::redirect_string_begin
set read_error [catch {read_sdc $::env(TXDFE_ROOT)/constraints/txdfe_$mode.sdc} message]
set sdc_output [sta::redirect_string_end]
if {$read_error} { append sdc_output $message }
verdict sdc [expr {[string trim $sdc_output] eq ""}] "txdfe_$mode.sdc [string trim $sdc_output]"

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_output [sta::redirect_string_end]

# OpenSTA passes no clock edge through an ICG whose test enable is held at 1, so in shift mode the registers
# behind the clock gates are unclocked, and the register, tile and SRAM inputs that they drive read as
# unconstrained, and only those endpoints are counted apart
# the SDFH has only QN, so inverters count as buffers here
proc driver_through_buffers {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "NULL" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

proc gated {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} { return 0 }
  set source [driver_through_buffers [$clock getNet]]
  return [expr {$source ne "NULL" && [string match ICG* [[$source getMaster] getName]]}]
}

proc behind_clock_gate {endpoint} {
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} { return 0 }
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[gated $inst]} { return 1 }
  set source [driver_through_buffers [$iterm getNet]]
  return [expr {$source ne "NULL" && [gated $source]}]
}

set setup_faults {}
set gated 0
set in_endpoints 0
foreach line [split $setup_output "\n"] {
  if {[string trim $line] eq ""} continue
  if {[regexp {unconstrained endpoints} $line]} { set in_endpoints 1; continue }
  if {$in_endpoints && [string match "  *" $line]} {
    set endpoint [string trim $line]
    if {$mode eq "shift" && [behind_clock_gate $endpoint]} { incr gated; continue }
    lappend setup_faults $endpoint
    continue
  }
  set in_endpoints 0
  lappend setup_faults [string trim $line]
}
verdict check_setup [expr {![llength $setup_faults]}] \
  "[llength $setup_faults] problems [lrange $setup_faults 0 5], $gated gated registers left to sign-off"

# outline
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$width / $height}]
lassign $aspect_band low high
verdict aspect [expr {$aspect >= $low && $aspect <= $high}] \
  [format "die %.3f um x %.3f um, %.3f to 1, band %.1f to %.1f" $width $height $aspect $low $high]

# placement
set placement_error [catch {check_placement -verbose} message]
verdict placement [expr {!$placement_error}] $message

set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
}
verdict placed [expr {![llength $unplaced]}] "[llength $unplaced] unplaced [lrange $unplaced 0 4]"

# macros
# tile k is the k-th from the west, all in one row, and SRAM k stands above it with its pin edge toward the
# middle of the die, which the west four reach mirrored
set tiles {}
set srams {}
set macro_faults {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend macro_faults "[$inst getName] unfixed or outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % 1 || $y % 1} { lappend macro_faults "[$inst getName] off the grid" }
  if {$master eq "txdfe_tile" && [regexp {^g_tile\\?\[(\d)\\?\]\.u_tile$} [$inst getName] -> k]} { dict set tiles $k $inst }
  if {$master eq "fakeram_256x64" && [regexp {g_sram\\?\[(\d)\\?\]\.u_sram$} [$inst getName] -> k]} { dict set srams $k $inst }
}
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend macro_faults "[$first getName] overlaps [$second getName]"
    }
  }
}
set complete [expr {[dict size $tiles] == $tile_count && [dict size $srams] == $tile_count}]
if {!$complete} { lappend macro_faults "[dict size $tiles] tiles and [dict size $srams] SRAMs" }
set channels {}
set middle_x [expr {[$die xMax] / 2.0}]
for {set k 0} {$k < $tile_count && $complete} {incr k} {
  set tile [dict get $tiles $k]
  set box [$tile getBBox]
  if {[$tile getOrient] ne "R0"} { lappend macro_faults "[$tile getName] [$tile getOrient]" }
  if {$k > 0} {
    set west [[dict get $tiles [expr {$k - 1}]] getBBox]
    if {[$west yMin] != [$box yMin]} { lappend macro_faults "[$tile getName] out of the row" }
    lappend channels [um [expr {[$box xMin] - [$west xMax]}]]
  }
  set sram [dict get $srams $k]
  set want [expr {$k < $tile_count / 2 ? "MY" : "R0"}]
  if {[$sram getOrient] ne $want} { lappend macro_faults "[$sram getName] [$sram getOrient], planned $want" }
  set sram_box [$sram getBBox]
  set span_west [expr {$k == 0 ? [$die xMin] : [$box xMin] - $channel_limit * $micron}]
  set span_east [expr {$k == $tile_count - 1 ? [$die xMax] : [$box xMax] + $channel_limit * $micron}]
  if {[$sram_box yMin] < [$box yMax] || [$sram_box xMin] < $span_west || [$sram_box xMax] > $span_east} {
    lappend macro_faults "[$sram getName] not above [$tile getName]"
  }
  set pin_x [[$sram findITerm "addr_in\[0\]"] getBBox]
  set pin_centre [expr {([$pin_x xMin] + [$pin_x xMax]) / 2.0}]
  set sram_centre [expr {([$sram_box xMin] + [$sram_box xMax]) / 2.0}]
  if {($pin_centre - $sram_centre) * ($middle_x - $sram_centre) <= 0} {
    lappend macro_faults "[$sram getName] pins face away from the middle"
  }
}
verdict macros [expr {![llength $macro_faults]}] "[llength $macro_faults] faults [lrange $macro_faults 0 4]"

set widest [expr {[llength $channels] ? [tcl::mathfunc::max {*}$channels] : 0}]
verdict channels [expr {[llength $channels] == $tile_count - 1 && $widest <= $channel_limit}] \
  [format "%d channels, widest %.3f um, limit %.0f um" [llength $channels] $widest $channel_limit]

# keep-outs
# no standard cell may lie at the height of the tile row, which covers the channels, the end margins and the
# tiles' halos
if {[dict size $tiles] > 0} {
  set row_box [[dict get $tiles 0] getBBox]
  set row_bottom [$row_box yMin]
  set row_top [$row_box yMax]
  set in_row {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] > $row_bottom && [$box yMin] < $row_top} { lappend in_row [$inst getName] }
  }
  verdict keepout [expr {![llength $in_row]}] \
    [format "%d cells beside the tiles, between %.2f um and %.2f um %s" [llength $in_row] [um $row_bottom] [um $row_top] [lrange $in_row 0 4]]
} else {
  verdict keepout 0 "no tiles"
}

# pin sides
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

proc pin_layer {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
  }
  return [lsort -unique $layers]
}

set pin_faults {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set side [pin_side $bterm]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set bit -1
  regexp {\[(\d+)\]$} $name -> bit
  switch -glob $name {
    s_axis_tdata* {
      set tile [dict get $tiles [expr {$bit / 32}]]
      set tile_box [$tile getBBox]
      if {$side ne "north" || $x < [$tile_box xMin] || $x > [$tile_box xMax]} { lappend pin_faults "$name:$side not above its tile" }
    }
    dac_code* {
      set tile [dict get $tiles [expr {$bit / 10}]]
      set tile_box [$tile getBBox]
      if {$side ne "south" || $x < [$tile_box xMin] || $x > [$tile_box xMax]} { lappend pin_faults "$name:$side not under its tile" }
      if {$bit % 10} {
        set west [[$block findBTerm "dac_code\[[expr {$bit - 1}]\]"] getBBox]
        if {[$west xMax] >= [$box xMin]} { lappend pin_faults "$name out of chain order" }
      }
    }
    core_clk - core_rst_n {
      if {$side ne "south" || [um [$box xMax]] > $corner_reach} { lappend pin_faults "$name:$side not at the south-west corner" }
    }
    sync_in* {
      set partner [$block findBTerm "sync_out\[$bit\]"]
      set partner_box [$partner getBBox]
      if {$side ne "west" || [pin_side $partner] ne "east" || [pin_layer $bterm] ne [pin_layer $partner] ||
          [$box yMin] != [$partner_box yMin] || [$box yMax] != [$partner_box yMax]} {
        lappend pin_faults "$name:$side [pin_layer $bterm] apart from sync_out\[$bit\]:[pin_side $partner] [pin_layer $partner]"
      }
    }
    sync_out* {
      if {$side ne "east"} { lappend pin_faults "$name:$side" }
    }
    ahb_* - scan_* - test_mode - s_axis_tvalid - s_axis_tlast - s_axis_tready {
      set third [expr {[$die dx] / 3}]
      if {$side ne "north" || $x < $third || $x > 2 * $third} { lappend pin_faults "$name:$side not in the north middle" }
    }
    default { lappend pin_faults "$name has no planned edge" }
  }
}
verdict pins [expr {![llength $pin_faults] && $signal_pins > 0}] \
  "$signal_pins signal pins, [llength $pin_faults] off plan [lrange $pin_faults 0 5]"

# routing layers
# signals stay on M7 and below, in pins, wires and the flow's settings, and M8 and M9 carry only the supplies,
# whose pins are on M9
set signal_level [[$tech findLayer $signal_top_layer] getRoutingLevel]
set high_signals {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $signal_level} { lappend high_signals [$bterm getName] }
    }
  }
}
set supply_high 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $signal_level} {
        if {$supply} { incr supply_high } else { lappend high_signals [$net getName] }
      }
    }
  }
  if {!$supply && [$net getWire] ne "NULL"} {
    foreach shape [[$net getWire] getShapes] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $signal_level} { lappend high_signals [$net getName] }
    }
  }
}
set settings_high {}
foreach script [glob $::env(TXDFE_ROOT)/flow/txdfe/*.tcl] {
  set handle [open $script]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {set_routing_layers.*-(?:signal|clock)\s+M\d-M(\d)} $line -> highest] && $highest > [string index $signal_top_layer 1]} {
      lappend settings_high "[file tail $script]: [string trim $line]"
    }
  }
  close $handle
}
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  lappend supply_pins {*}[pin_layer $bterm]
}
set supply_pins [lsort -unique $supply_pins]
verdict layers [expr {![llength $high_signals] && ![llength $settings_high] && $supply_high > 0 && $supply_pins eq "M9"}] \
  "signals up to $signal_top_layer, above it [lrange [lsort -unique $high_signals] 0 4] $settings_high, $supply_high supply shapes on M8 and M9, supply pins on $supply_pins"

# supplies
set unpowered {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} { lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
set grid_error [catch {check_power_grid -net VDD; check_power_grid -net VSS} message]
if {!$grid_error} { set message "" }
verdict supply [expr {![llength $unpowered] && !$grid_error}] \
  "[llength $unpowered] supply pins off their net [lrange $unpowered 0 4] $message"

# scan chains
# each chain is traced from scan_in through SI and QN, across any buffers that repair added; a core chain then
# enters its tile's scan input and leaves from the tile's scan output of the same number to scan_out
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

proc scan_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend sinks $iterm
    } elseif {$master eq "txdfe_tile" && [string match scan_in* $pin]} {
      lappend sinks $iterm
    } elseif {[regexp {^(BUF|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend sinks {*}[scan_sinks [$out getNet]] }
      }
    }
  }
  return $sinks
}

proc reaches_port {net port} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} { return 1 }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $port]} { return 1 }
    }
  }
  return 0
}

set chain_count [expr {2 * $tile_count + 1}]
set chained {}
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set want [expr {$chain < 2 * $tile_count ? "core_clk" : "ahb_hclk"}]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  if {$net eq "NULL"} { lappend chain_faults "chain $chain has no input"; lappend lengths 0; continue }
  set length 0
  set through_tile ""
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] > 1} { lappend chain_faults "chain $chain forks after $length"; break }
    if {![llength $sinks]} {
      if {![reaches_port $net "scan_out\[$chain\]"]} { lappend chain_faults "chain $chain ends after $length away from scan_out" }
      break
    }
    set sink [lindex $sinks 0]
    set inst [$sink getInst]
    if {[[$inst getMaster] getName] eq "txdfe_tile"} {
      set pin [[$sink getMTerm] getName]
      if {$inst ne [dict get $tiles [expr {$chain / 2}]] || $pin ne "scan_in\[[expr {$chain % 2}]\]" || $through_tile ne ""} {
        lappend chain_faults "chain $chain enters [$inst getName]/$pin"
        break
      }
      set through_tile [$inst getName]
      set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
      if {$net eq "NULL"} { lappend chain_faults "chain $chain stops in [$inst getName]"; break }
      continue
    }
    if {[dict exists $chained [$inst getName]]} { lappend chain_faults "chain $chain loops at [$inst getName]"; break }
    if {[clock_port $inst] ne $want} { lappend chain_faults "chain $chain crosses to [clock_port $inst] at [$inst getName]" }
    dict set chained [$inst getName] $chain
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {$chain < 2 * $tile_count && $through_tile eq ""} { lappend chain_faults "chain $chain passes no tile" }
  lappend lengths $length
}

set missing {}
set wrongly_chained {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} continue
  set left_out [regexp $unscanned_pattern [$inst getName]]
  set in_chain [dict exists $chained [$inst getName]]
  if {$left_out && $in_chain} { lappend wrongly_chained [$inst getName] }
  if {!$left_out && !$in_chain} { lappend missing "[$inst getName] ($master)" }
}
set core_lengths [lrange $lengths 0 end-1]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
verdict scan [expr {![llength $chain_faults] && ![llength $missing] && ![llength $wrongly_chained] && [llength $lengths] == $chain_count && $spread <= 1}] \
  "top flip-flops by chain $lengths, [llength $missing] flip-flops outside the chains [lrange $missing 0 3], [llength $wrongly_chained] left-out stages inside, [lrange $chain_faults 0 4]"

if {[llength $failures]} {
  puts "CHECK FAIL ($mode): $failures"
  exit 1
}
puts "CHECK PASS ($mode)"
