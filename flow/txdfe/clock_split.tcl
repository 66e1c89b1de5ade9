# clock leaf nets whose flip-flops span too far, split in two
# on the fourth routed top, sign-off read 74.0 ps of clock slew at TT against 60 ps on 7 of 2,685 clock pins, all
# on two leaf nets of one BUFx12 each: clknet_leaf_9_clock_north_10 (24 flip-flops, 22 of them at x = 283 to
# 297 um and two at 331 and 349 um) and clknet_2_0_0_clock_south_tap_1 (11 DAC and reset registers along the
# south edge from x = 184 to 251 um, on 72 um of M2); no other leaf net's flip-flops spanned more than 60 um
# each such net is split at the widest gap between its flip-flops along its longer side, and the group farther
# from the leaf buffer gets a buffer of the same cell of its own at its centre, driven from the leaf buffer's
# own input net, so that both groups keep one buffer level below that net; the new buffers are legalized with
# the ECO stage's other new cells, and every net is routed again after it
proc split_clock_leaves {block span_limit} {
  set splits {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend sinks $iterm }
    }
    if {$driver eq "" || [llength $sinks] < 2} continue
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set registers 0
    foreach iterm $sinks { if {[[$iterm getMTerm] getName] eq "CLK"} { incr registers } }
    if {$registers != [llength $sinks]} continue
    set xs [lmap iterm $sinks {lindex [split_location $iterm] 0}]
    set ys [lmap iterm $sinks {lindex [split_location $iterm] 1}]
    set spans [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
      [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set axis [expr {[lindex $spans 0] >= [lindex $spans 1] ? 0 : 1}]
    if {[lindex $spans $axis] <= $span_limit} continue
    lappend splits [list $net $driver $sinks $axis [lindex $spans $axis]]
  }
  set count 0
  foreach split $splits {
    lassign $split net driver sinks axis span
    set ordered [lsort -real -index 1 [lmap iterm $sinks {list $iterm [lindex [split_location $iterm] $axis]}]]
    set gap -1
    set cut 1
    for {set i 1} {$i < [llength $ordered]} {incr i} {
      set width [expr {[lindex $ordered $i 1] - [lindex $ordered [expr {$i - 1}] 1]}]
      if {$width > $gap} {
        set gap $width
        set cut $i
      }
    }
    set groups [list [lmap item [lrange $ordered 0 [expr {$cut - 1}]] {lindex $item 0}] \
      [lmap item [lrange $ordered $cut end] {lindex $item 0}]]
    set leaf [$driver getInst]
    set here [lindex [split_location $driver] $axis]
    set distances {}
    foreach group $groups {
      set total 0.0
      foreach iterm $group { set total [expr {$total + [lindex [split_location $iterm] $axis]}] }
      lappend distances [expr {abs($total / [llength $group] - $here)}]
    }
    set far [lindex $groups [expr {[lindex $distances 1] > [lindex $distances 0] ? 1 : 0}]]
    set x 0.0
    set y 0.0
    foreach iterm $far {
      lassign [split_location $iterm] px py
      set x [expr {$x + $px / [llength $far]}]
      set y [expr {$y + $py / [llength $far]}]
    }
    set name clock_split_[incr count]
    set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
    $buffer setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $output
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $output
    }
    puts "clock_split: [$net getName] ([llength $sinks] flip-flops over [format %.1f $span] um) split at a gap of [format %.1f $gap] um, $name at ([format %.1f $x], [format %.1f $y]) drives [llength $far]"
  }
  puts "clock_split: $count clock nets split"
  return $count
}

proc split_location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
