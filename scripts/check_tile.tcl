read_db $::env(DESIGN_ODB)
source $::env(TXDFE_ROOT)/flow/libraries.tcl
set mode $::env(CHECK_MODE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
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
# the outline puts the scan-inserted tile with its taps at 52% of the core and keeps 12% for the clock tree and
# repair, so a placed and repaired tile lies between 50% and 60%, and the final tile reaches about 58%
set utilization_band {50.0 60.0}
set top_layer M6
set slvt_share_limit 35.0
set north_ports {scan_in* in_valid in_data* cfg_* cap_enable cap_data* scan_en test_mode scan_out*}
set south_ports {clk rst_n tx_enable dac_code*}
set unscanned_pattern {sync.*stage1}

# constraints
# every warning while the SDC is read is a name that matched nothing or a command that failed
sta::redirect_string_begin
set read_error [catch {read_sdc $::env(TXDFE_ROOT)/constraints/txdfe_tile_$mode.sdc} message]
set sdc_output [sta::redirect_string_end]
if {$read_error} { append sdc_output $message }
verdict sdc [expr {[string trim $sdc_output] eq ""}] "txdfe_tile_$mode.sdc [string trim $sdc_output]"

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_output [sta::redirect_string_end]

# OpenSTA passes no clock edge through an ICG whose test enable is held at 1, so in shift mode the registers
# behind the clock gates are unclocked and the scan inputs that they drive read as unconstrained, and only
# those endpoints are counted apart
proc driver_through_buffers {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "NULL" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return $inst }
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
  if {[[$iterm getMTerm] getName] ne "SI"} { return 0 }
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

# placement
set placement_error [catch {check_placement -verbose} message]
verdict placement [expr {!$placement_error}] $message

set unplaced {}
set macros_bad {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set die [$block getDieArea]
    if {![$inst isFixed] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend macros_bad [$inst getName]
    }
  }
}
verdict placed [expr {![llength $unplaced]}] "[llength $unplaced] unplaced [lrange $unplaced 0 4]"
verdict macros [expr {![llength $macros_bad]}] "[llength $macros_bad] macros unfixed or outside the die [lrange $macros_bad 0 4]"

# utilization over the core, taps included
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL ENDCAP BLOCK}} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
lassign $utilization_band low high
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of %.0f um2 core, band %.0f to %.0f%%" $utilization $core_area $low $high]

# keep-outs
# the margin between core and die stays free of cells, so the top reaches the pins and tiles abut cleanly
set outside {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
set die [$block getDieArea]
verdict keepout [expr {![llength $outside] && [$core xMin] > [$die xMin] && [$core yMin] > [$die yMin]}] \
  [format "%d cells in the %.2f um margin %s" [llength $outside] [um [expr {[$core xMin] - [$die xMin]}]] [lrange $outside 0 4]]

# pin sides
set wrong_side {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set want ""
  foreach pattern $north_ports { if {[string match $pattern $name]} { set want north } }
  foreach pattern $south_ports { if {[string match $pattern $name]} { set want south } }
  set box [$bterm getBBox]
  set side ""
  if {[$box yMax] == [$die yMax]} { set side north }
  if {[$box yMin] == [$die yMin]} { set side south }
  if {$want eq "" || $side ne $want} { lappend wrong_side "$name:$side" }
}
verdict pins [expr {![llength $wrong_side] && $signal_pins > 0}] \
  "$signal_pins signal pins, [llength $wrong_side] off their edge [lrange $wrong_side 0 5]"

# routing layers
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_shapes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high_shapes [$bterm getName] }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} { lappend high_shapes [$net getName] }
    }
  }
}
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend supply_pins [[$box getTechLayer] getName] }
  }
}
set settings_high {}
foreach script [glob $::env(TXDFE_ROOT)/flow/txdfe_tile/*.tcl] {
  set handle [open $script]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {set_routing_layers.*-(?:signal|clock)\s+M\d-M(\d)} $line -> highest] && $highest > [string index $top_layer 1]} {
      lappend settings_high "[file tail $script]: [string trim $line]"
    }
  }
  close $handle
}
set supply_layers [lsort -unique $supply_pins]
verdict layers [expr {![llength $high_shapes] && ![llength $settings_high] && $supply_layers eq [list $top_layer]}] \
  "top layer $top_layer, shapes above it [lsort -unique $high_shapes], settings above it $settings_high, supply pins on $supply_layers"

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

# threshold flavours
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name]} continue
  incr cells
  if {[string match *_SL $name]} { incr slvt }
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
verdict slvt [expr {$share <= $slvt_share_limit}] [format "%.1f%% of %d cells, limit %.0f%%" $share $cells $slvt_share_limit]

# scan chains
# each chain is traced from scan_in through SI and QN, across any buffers that repair added, to scan_out
proc scan_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend sinks $inst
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

set chained {}
set lengths {}
set chain_faults {}
foreach chain {0 1} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] > 1} { lappend chain_faults "chain $chain forks after $length"; break }
    if {![llength $sinks]} {
      if {![reaches_port $net "scan_out\[$chain\]"]} { lappend chain_faults "chain $chain ends after $length away from scan_out" }
      break
    }
    set flop [lindex $sinks 0]
    if {[dict exists $chained [$flop getName]]} { lappend chain_faults "chain $chain loops at [$flop getName]"; break }
    dict set chained [$flop getName] $chain
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  lappend lengths $length
}

set missing {}
set wrongly_chained {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} continue
  set first_stage [regexp $unscanned_pattern [$inst getName]]
  set in_chain [dict exists $chained [$inst getName]]
  if {$first_stage && $in_chain} { lappend wrongly_chained [$inst getName] }
  if {!$first_stage && !$in_chain} { lappend missing "[$inst getName] ($master)" }
}
lassign $lengths first second
verdict scan [expr {![llength $chain_faults] && ![llength $missing] && ![llength $wrongly_chained] && abs($first - $second) <= 1 && $first > 0}] \
  "lengths $lengths, [llength $missing] flip-flops outside the chains [lrange $missing 0 3], [llength $wrongly_chained] synchronizer first stages inside, $chain_faults"

if {[llength $failures]} {
  puts "CHECK FAIL ($mode): $failures"
  exit 1
}
puts "CHECK PASS ($mode)"
