# clock leaf nets whose flip-flops span too far, split in two
# on the fourth routed top, sign-off read 74.0 ps of clock slew at TT against 60 ps on 7 of 2,685 clock pins, all
# on two leaf nets of one BUFx12 each: clknet_leaf_9_clock_north_10 (24 flip-flops, 22 of them at x = 283 to
# 297 um and two at 331 and 349 um) and clknet_2_0_0_clock_south_tap_1 (11 DAC and reset registers along the
# south edge from x = 184 to 251 um, on 72 um of M2); no other leaf net's flip-flops spanned more than 60 um
# each such net is split at the widest gap between its flip-flops along its longer side, and the group farther
# from the leaf buffer gets a buffer of the same cell of its own at its centre, driven from the leaf buffer's
# own input net, so that both groups keep one buffer level below that net; the stage's legalization places the
# new buffers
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

# clock leaf buffers that stand far from their flip-flops, moved to them
# the tree builder can hang a leaf of a gate's tree under the node of the other half: in the top's tree of
# u_capture_tree.g_pair[0].node_clk, whose flip-flops stand in two groups at x = 124 to 130 um and 226 to 248 um,
# clkbuf_3_1_0 and clkbuf_3_3_0 stood at x = 172 um under the west node at 156 um and drove 5 flip-flops each at
# x = 226 to 229 um on 53 um of wire, and sign-off read 63.1 ps of clock slew at TT against 60 ps on them, where a
# BUFx16f in their place still gave 61.0 ps; no other leaf buffer stood more than 29 um from its flip-flops
# such a leaf buffer moves to the centre of its flip-flops and takes its input from the buffer nearest that centre
# among its driver and the driver's siblings, so that it keeps its depth below the gate or tap and the long wire
# goes nowhere; the stage's legalization places it
proc move_far_leaves {block distance_limit} {
  set moves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend sinks $iterm }
    }
    if {$driver eq "" || ![llength $sinks]} continue
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set registers 0
    foreach iterm $sinks { if {[[$iterm getMTerm] getName] eq "CLK"} { incr registers } }
    if {$registers != [llength $sinks]} continue
    set distance [box_distance [[$driver getInst] getBBox] [sink_box $sinks]]
    if {$distance <= $distance_limit} continue
    lappend moves [list $net [$driver getInst] $sinks $distance]
  }
  set count 0
  foreach move $moves {
    lassign $move net leaf sinks distance
    set x 0.0
    set y 0.0
    foreach iterm $sinks {
      lassign [split_location $iterm] px py
      set x [expr {$x + $px / [llength $sinks]}]
      set y [expr {$y + $py / [llength $sinks]}]
    }
    set input [[$leaf findITerm A] getNet]
    set parent [[$input getFirstOutput] getInst]
    set chosen $parent
    if {[string match BUF* [[$parent getMaster] getName]]} {
      set best {}
      foreach iterm [[[$parent findITerm A] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set sibling [$iterm getInst]
        if {![string match BUF* [[$sibling getMaster] getName]]} continue
        lassign [split_location [$sibling findITerm A]] sx sy
        set away [expr {abs($sx - $x) + abs($sy - $y)}]
        if {![llength $best] || $away < [lindex $best 0]} { set best [list $away $sibling] }
      }
      set chosen [lindex $best 1]
    }
    if {$chosen ne $parent} {
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect [[$chosen findITerm Y] getNet]
    }
    lassign [$leaf getLocation] old_x old_y
    $leaf setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $leaf setPlacementStatus PLACED
    incr count
    puts "clock_leaves: [$leaf getName] at ([format %.1f [expr {$old_x / 1000.0}]], [format %.1f [expr {$old_y / 1000.0}]]), [format %.1f $distance] um from its [llength $sinks] flip-flops, moved to ([format %.1f $x], [format %.1f $y]) below [$chosen getName]"
  }
  puts "clock_leaves: $count leaf buffers moved"
  return $count
}

proc sink_box {iterms} {
  set boxes [lmap iterm $iterms {[$iterm getInst] getBBox}]
  return [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}

# the gap in um between a cell and a box of sinks, along x plus along y
proc box_distance {box sinks} {
  lassign $sinks x0 y0 x1 y1
  set dx [expr {max(0, max($x0 - [$box xMax], [$box xMin] - $x1))}]
  set dy [expr {max(0, max($y0 - [$box yMax], [$box yMin] - $y1))}]
  return [expr {($dx + $dy) / 1000.0}]
}
