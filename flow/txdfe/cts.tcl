source $::env(TXDFE_ROOT)/flow/txdfe/outline.tcl
read_db $::env(STAGE_INPUT)
source $::env(TXDFE_ROOT)/flow/txdfe/libraries.tcl
read_sdc $::env(TXDFE_ROOT)/constraints/txdfe_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# clock wires
# the tree is timed with the M6 figures (11.9 ohm/um), because the router keeps the top's clock nets on M5 to M7,
# so that every east to west run is on M6, and the trunk and the tiles' tree carry a double-width rule on top
# (the platform's clock estimate of 51 ohm/um overstates every wire)
set_wire_rc -clock -layer M6

# placed clock buffers
# each stands on the row nearest the point given and drives a net of its own name
set tree_buffer [$db findMaster BUFx16f_ASAP7_75t_L]
set delay_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set site_width 0.054

proc place_buffer {name master x y input} {
  global block micron site_width
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set inside [expr {min(max($x * $micron, [$box xMin]), [$box xMax] - 2 * $site_width * $micron)}]
    set distance [expr {abs($inside - $x * $micron) + abs([$box yMin] - $y * $micron)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $row $inside] }
  }
  lassign $best distance row inside
  set x [expr {round($inside / $micron / $site_width) * $site_width}]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {round($x * $micron)}] [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
  return $net
}

# tile clock pins, on the south edge of each tile
set tile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "txdfe_tile"} continue
  regexp {\[(\d)\\?\]} [$inst getName] -> chain
  dict set tile_pins $chain [$inst findITerm clk]
}
set pin_box [[dict get $tile_pins 0] getBBox]
set first_pin [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $micron}]
proc pin_x {k} { global first_pin tile_pitch; return [expr {$first_pin + $k * $tile_pitch}] }

# trunk
# the core clock runs from its pin at the south-west corner east along the south strip to the middle of the die,
# with one repeater halfway, because an LVT buffer at SS takes about 33 ps and a stage is quickest at about 140 um
set core_net [[$block findBTerm core_clk] getNet]
set sinks [lmap iterm [$core_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set trunk_y 5.0
set middle [expr {([pin_x 3] + [pin_x 4]) / 2}]
set net [place_buffer clock_root $tree_buffer 3.0 $trunk_y $core_net]
set trunk [place_buffer clock_trunk $tree_buffer [expr {(3.0 + $middle) / 2}] $trunk_y $net]
set branch [place_buffer clock_branch $tree_buffer $middle $trunk_y $trunk]

# binary tree to the tiles, and the mirrored tree in the top strip
# each level halves the span and doubles the nodes, so every leaf sits at the same wire length from the branch
# the top strip's tree starts from a riser in the middle channel, which the trunk drives beside the branch, because
# the register trees below it are deeper than the tile's own, and its four last nodes are the roots of the
# register trees, with the roots of the clock gates' trees beside them, since a gated flip-flop sits a gate
# further down, while the south tree's last nodes drive the tiles' clock pins and, beside them, the roots of
# the south strip's register trees
set north_y [expr {$south_strip + $tile_height + $halo + 0.3}]
set riser [place_buffer clock_riser $tree_buffer $middle $trunk_y $trunk]
set north_branch [place_buffer clock_north_branch $tree_buffer $middle $north_y $riser]

# the two middle clock gate taps, whose trees hold the feeders' 1,663 gated flip-flops, hang on a branch of their
# own beside the north branch, one stage ahead of the other taps: below the tap their path has two levels to the
# gates, the gate and up to three levels under it, and on the half nodes they came 46 to 63 ps after the tiles'
# flip-flops at SS, so that every tile clock pin took three delay buffers and the top's flip-flops reached 623 ps
set gate_branch [place_buffer clock_gate_branch $tree_buffer $middle [expr {$north_y + 0.6}] $riser]
set south_taps {}
set north_taps {}
set gate_taps {}
foreach {side root y} [list south $branch $trunk_y north $north_branch $north_y] {
  foreach half {0 1} {
    set half_x [expr {($half ? [pin_x 5] + [pin_x 6] : [pin_x 1] + [pin_x 2]) / 2}]
    set half_net [place_buffer clock_${side}_$half $tree_buffer $half_x $y $root]
    foreach quarter {0 1} {
      set pair [expr {4 * $half + 2 * $quarter}]
      set quarter_x [expr {([pin_x $pair] + [pin_x [expr {$pair + 1}]]) / 2}]
      set quarter_net [place_buffer clock_${side}_$half$quarter $tree_buffer $quarter_x $y $half_net]
      if {$side eq "south"} {
        foreach k [list $pair [expr {$pair + 1}]] {
          [dict get $tile_pins $k] disconnect
          [dict get $tile_pins $k] connect $quarter_net
        }
        lappend south_taps [place_buffer clock_south_tap_[expr {$pair / 2}] $tree_buffer $quarter_x $y $half_net]
      } else {
        lappend north_taps $quarter_net
        set gate_root [expr {$pair == 2 || $pair == 4 ? $gate_branch : $half_net}]
        lappend gate_taps [place_buffer clock_gate_tap_[expr {$pair / 2}] $tree_buffer $quarter_x $y $gate_root]
      }
    }
  }
}

# spaced wires for the trunk and the binary trees
# double spacing on the nets from the root to the last taps, which are placed by hand and kept through repair
# the rule keeps the default width, because every metal layer is rectangle-only, and with double width as well
# the top's detailed routing still had 84 rectangle-only violations on M5 and 12 on M4 after 25 passes, where
# the top without the rule had none; the tiles' clock pins come 36 ps later for it (288 ps at SS in the tree
# stage's estimate), within the plan's 300 ps
# the four last nets, clock_south_00 to clock_south_11, end on the tiles' clock pins: with the rule on them,
# global routing of the top found no route that kept it, dropped it on exactly those four (GRT-0273) and took
# 24 min with the retries, so they keep the default rule from the start
create_ndr -name clock_trunk -spacing {*2}
set trunk_nets {clock_root clock_trunk clock_branch clock_riser clock_north_branch clock_gate_branch
  clock_south_0 clock_south_1 clock_north_0 clock_north_1}
foreach name $trunk_nets { [$block findNet $name] setNonDefaultRule [$block findNonDefaultRule clock_trunk] }

# registers on the taps
# every other flip-flop of a strip goes to the tap nearest it, and the SRAMs' clock pins wait until the
# register trees stand, because the tree builder would give them a macro tree of their own
set srams {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "txdfe_tile"} continue
  $iterm disconnect
  if {$master eq "fakeram_256x64"} {
    lappend srams $iterm
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {double($x) / $micron}]
  if {$y < $south_strip * $micron} {
    set tap [expr {min(3, max(0, int(($x - $edge_margin) / (2 * $tile_pitch))))}]
    $iterm connect [lindex $south_taps $tap]
  } else {
    set tap [expr {min(3, max(0, int(($x - $edge_margin + ($tile_pitch - $tile_width) / 2) / (2 * $tile_pitch))))}]
    $iterm connect [lindex [expr {[string match ICG* $master] ? $gate_taps : $north_taps}] $tap]
  }
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# register trees
# LVT buffers throughout, the root nets with default rules, since their double spacing stops repair after the
# tree (ODB-0445), and no dummy loads, because the tree builder stops when it adds them (CTS-0118)
# the nets behind the clock gates are listed too, since the builder leaves them without a tree otherwise, and
# clusters of up to 24 flip-flops within 40 um keep the leaf slew low: within 60 um, leaves of 8 flip-flops
# below the feeders' gates drove up to 30 fF and read 103.7 ps of slew at TT on the routed wires
# the fabric clock gets its own tree
set tree_nets [lmap net [concat $south_taps $north_taps $gate_taps] {$net getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend tree_nets [[[$inst findITerm GCLK] getNet] getName] }
}
lappend tree_nets [[[$block findBTerm ahb_hclk] getNet] getName]
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# leaf buffers more than 40 um from their flip-flops move to them (flow/txdfe/clock_split.tcl), before the
# balance below and the hold repair, which then time them where they stand
source $::env(TXDFE_ROOT)/flow/txdfe/clock_split.tcl
move_far_leaves $block 40.0

# SRAM clock pins
# each SRAM gets a buffer of its own beside its clock pin, driven from the net ahead of the nearest leaf buffer of
# its own tap's tree, so it sits at the level of the flip-flops without loading their leaf net with its pin
proc tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    lappend found $inst {*}[tree_buffers [[$inst findITerm Y] getNet]]
  }
  return $found
}

foreach iterm $srams {
  regexp {\[(\d)\\?\]} [[$iterm getInst] getName] -> chain
  set tap [lindex $north_taps [expr {$chain / 2}]]
  set box [$iterm getBBox]
  set best {}
  foreach buffer [tree_buffers $tap] {
    if {![string match clkbuf* [$buffer getName]]} continue
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $buffer] }
  }
  set input [[[lindex $best 1] findITerm A] getNet]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  $iterm connect [place_buffer clock_sram_$chain $tree_buffer $x $y $input]
}
global_connect
detailed_placement

# balance to the tiles
# the tiles' flip-flops see the arrival at the clock pin plus the tile's own insertion, which its Liberty gives
# as the shortest and longest clock tree path, and each tap is delayed by a chain of small buffers ahead of it
# until the mean arrival at its flip-flops meets that sum at both corners as nearly as one chain can, since the
# long wires of the trunk take as long at FF as at SS and the buffers do not
proc tile_insertion {file} {
  set library [read [open $file]]
  regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $library -> shortest
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $library -> longest
  return [list $shortest $longest]
}
set insertion {}
foreach {corner file} [list max $tile_views/txdfe_tile_ss.lib min $tile_views/txdfe_tile_ff.lib] {
  lassign [tile_insertion $file] shortest longest
  dict set insertion $corner [expr {($shortest + $longest) / 2}]
  puts "tile insertion at [dict get {max SS min FF} $corner]: $shortest to $longest ps"
}

proc tap_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend found {*}[tap_registers [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master]} {
      lappend found {*}[tap_registers [[$inst findITerm GCLK] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend found [get_pins "[$inst getName]/CLK"]
    }
  }
  return $found
}

proc mean_arrival {pins {side max}} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_${side}_rise]}] }
  return [expr {$total / [llength $pins]}]
}

proc add_delay {tap} {
  global block delay_buffer
  set buffer [$block findInst [$tap getName]]
  set input [$buffer findITerm A]
  set net [$input getNet]
  $input disconnect
  lassign [$buffer getLocation] x y
  set output [place_buffer [$tap getName]_delay_[incr ::delay_count] $delay_buffer [expr {$x / 1000.0}] [expr {$y / 1000.0 + 0.3}] $net]
  $input connect $output
}

proc remove_delay {tap} {
  global block
  set input [[$block findInst [$tap getName]] findITerm A]
  set net [$input getNet]
  set delay [[$net getFirstOutput] getInst]
  if {![string match *_delay_* [$delay getName]]} return
  set upstream [[$delay findITerm A] getNet]
  $input disconnect
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $net
  $input connect $upstream
}

proc delay_count {tap} {
  global block
  set count 0
  set net [[[$block findInst [$tap getName]] findITerm A] getNet]
  while {[string match *_delay_* [[[$net getFirstOutput] getInst] getName]]} {
    incr count
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  return $count
}

# a tap whose flip-flops come later than the target even with no delay ahead of it moves the target, by the
# same delay ahead of all four nodes that drive the tiles' clock pins
set_propagated_clock [all_clocks]
set taps [concat $south_taps $north_taps $gate_taps]
set tile_nodes [lmap name {clock_south_00 clock_south_01 clock_south_10 clock_south_11} {$block findNet $name}]
set tile_clocks [lmap iterm [dict values $tile_pins] {get_pins "[[$iterm getInst] getName]/clk"}]
set registers {}
foreach tap $taps { dict set registers [$tap getName] [tap_registers $tap] }
set step {max 18.0 min 9.5}
set delay_count 0
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set target {}
  foreach side {max min} {
    dict set target $side [expr {[mean_arrival $tile_clocks $side] + [dict get $insertion $side]}]
  }
  puts "round $round: target at the flip-flops [format %.1f [dict get $target max]] ps at SS, [format %.1f [dict get $target min]] ps at FF"
  set counts {}
  set late 0
  foreach tap $taps {
    set pins [dict get $registers [$tap getName]]
    set error {}
    foreach side {max min} { dict set error $side [expr {[dict get $target $side] - [mean_arrival $pins $side]}] }
    set best {}
    for {set count -30} {$count <= 30} {incr count} {
      set miss 0
      foreach side {max min} {
        set miss [expr {max($miss, abs([dict get $error $side] - $count * [dict get $step $side]))}]
      }
      if {![llength $best] || $miss < [lindex $best 1]} { set best [list $count $miss] }
    }
    set count [lindex $best 0]
    set present [delay_count $tap]
    puts "  [$tap getName]: [llength $pins] flip-flops [format %+.1f [dict get $error max]] ps from the target at SS, [format %+.1f [dict get $error min]] at FF, $present delay buffers, [format %+d $count]"
    dict set counts $tap $count
    set late [expr {max($late, -$count - $present)}]
  }
  if {$late > 0} {
    puts "  tiles' clock pins: [format %+d $late]"
    foreach node $tile_nodes {
      for {set i 0} {$i < $late} {incr i} { add_delay $node }
    }
    continue
  }
  dict for {tap count} $counts {
    for {set i 0} {$i < $count} {incr i} { add_delay $tap }
    for {set i 0} {$i < -$count} {incr i} { remove_delay $tap }
  }
}

# clock leaf nets spanning more than 60 um get a second buffer (flow/txdfe/clock_split.tcl), here on placement
# parasitics: in the ECO stage, on extracted wires, the split took the parent nets' extracted parasitics away
# and hold repair then ran into its buffer limit (RSZ-0060 after 1,907 buffers)
split_clock_leaves $block 60.0

# the placed tree keeps its cells through every later repair, which would otherwise take out the delay chains to
# gain setup on the paths that they launch, and so move the taps by up to 100 ps
# their supply pins are joined first, because global_connect skips a cell that is marked do not touch
global_connect
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
detailed_placement

# port budgets against the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TXDFE_ROOT)/constraints/txdfe_func.sdc
set_propagated_clock [all_clocks]

# test inputs left free, as in the repair after placement, and timed from the mean clock arrival like every
# other input
set test_inputs [get_ports {scan_en test_mode}]
unset_case_analysis $test_inputs
set_input_delay {*}[at_mean_arrival clk_core] 0 $test_inputs
set_false_path -setup -from $test_inputs

# repair after the tree
# hold carries 10 ps beyond the SDC's 8 ps, as after placement, because the routed parasitics move it again, and
# repair may add buffers up to half the cell count, because every scan path between flip-flops of different gates
# needs some (3,200 buffers, the default limit, left -35 ps)
set_max_fanout 32 [current_design]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 60
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 50

# legal placement
# no optimize_mirroring: it takes nets of equal length in the order of their addresses in memory, so four runs of
# this stage on one repaired top mirrored 7,649, 7,652, 7,654 and 7,655 cells and wrote four different databases
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# reports, in the functional mode again
set_case_analysis 0 $test_inputs
set reports $::env(STAGE_REPORTS)
set flops [lmap pin [dict values $registers] {expr {[llength $pin] ? $pin : [continue]}}]
set flops [concat {*}$flops]
sta::redirect_file_begin $reports/cts_summary.rpt
puts "propagated clocks, placement parasitics, setup at the slow corner, hold at the fast corner"
foreach {side corner} {max SS min FF} {
  set pins [lmap pin $tile_clocks {get_property $pin arrival_${side}_rise}]
  puts "$corner, core_clk to the tiles' clock pins: [join [lmap time $pins {format %.1f $time}] {, }] ps"
  puts "$corner, tile flip-flops at the pin plus [format %.1f [dict get $insertion $side]] ps, [format %.1f [expr {[mean_arrival $tile_clocks $side] + [dict get $insertion $side]}]] ps"
  set times [lmap pin $flops {get_property $pin arrival_${side}_rise}]
  puts "$corner, core_clk to the top's [llength $flops] core flip-flops: [format %.1f [tcl::mathfunc::min {*}$times]] to [format %.1f [tcl::mathfunc::max {*}$times]] ps, mean [format %.1f [mean_arrival $flops $side]] ps"
}
report_clock_latency -scenes slow -digits 1
report_clock_latency -scenes fast -digits 1
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
sta::redirect_file_end
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/cts_hold.rpt
sta::redirect_file_begin $reports/cts_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
sta::redirect_file_begin $reports/cts_cells.rpt
report_cell_usage -verbose
sta::redirect_file_end

write_db $::env(STAGE_OUTPUT)
