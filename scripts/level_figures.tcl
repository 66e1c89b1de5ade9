set level $::env(LEVEL)
set design $::env(LEVEL_DB)
if {![file readable $design]} {
  puts "LEVEL FAIL ($level): $design is missing"
  exit 1
}
read_db $design
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures {}

# targets
# a placed tile is held between 50% and 60%, and the routed tile keeps that band around its 58% target
set utilization_band [split [expr {[info exists ::env(UTILIZATION_BAND)] ? $::env(UTILIZATION_BAND) : "50 60"}]]
set channel_limit [expr {[info exists ::env(CHANNEL_LIMIT)] ? $::env(CHANNEL_LIMIT) : 12.0}]
set slvt_limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 35.0}]

proc figure {name value unit bound ok} {
  global failures level
  puts [format "FIGURE %s_%s %s  (%s, %s) %s" $name $level $value $unit $bound [expr {$ok ? "pass" : "FAIL"}]]
  if {!$ok} { lappend failures $name }
}

proc um2 {box} {
  global micron
  return [expr {double([$box dx]) * [$box dy] / $micron / $micron}]
}

# threshold flavours of the logic cells, without taps, fillers and decaps
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
figure slvt_pct [format %.1f $share] "$slvt of $cells cells" "at most $slvt_limit" [expr {$cells > 0 && $share <= $slvt_limit}]

if {$level eq "tile"} {
  # utilization over the core, taps included and fillers left out
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL ENDCAP BLOCK}} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    }
  }
  set core_area [um2 [$block getCoreArea]]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  lassign $utilization_band low high
  figure utilization_pct [format %.1f $utilization] [format "%.0f of %.0f um2" $cell_area $core_area] \
    "band $low to $high, target 58" [expr {$utilization >= $low && $utilization <= $high}]
} else {
  # channels between neighbouring tiles, and any standard cell at the height of the tile row inside one
  set tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "txdfe_tile" ? $inst : [continue]}}]]
  if {[llength $tiles] != 8} {
    puts "LEVEL FAIL ($level): [llength $tiles] tiles"
    exit 1
  }
  set widths {}
  set intruders {}
  for {set k 1} {$k < [llength $tiles]} {incr k} {
    set west [[lindex $tiles [expr {$k - 1}]] getBBox]
    set east [[lindex $tiles $k] getBBox]
    lappend widths [format %.3f [expr {double([$east xMin] - [$west xMax]) / $micron}]]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {[$box xMax] > [$west xMax] && [$box xMin] < [$east xMin] && [$box yMax] > [$west yMin] && [$box yMin] < [$west yMax]} {
        lappend intruders [$inst getName]
      }
    }
  }
  puts "channel widths in um, west to east: $widths"
  set widest [tcl::mathfunc::max {*}$widths]
  figure channel_um [format %.3f $widest] "widest of [llength $widths]" "at most $channel_limit" [expr {$widest <= $channel_limit}]
  figure channel_cells [llength $intruders] "cells in the channels [lrange $intruders 0 4]" "none" [expr {![llength $intruders]}]
}

if {[llength $failures]} {
  puts "LEVEL FAIL ($level): $failures"
  exit 1
}
puts "LEVEL PASS ($level)"
