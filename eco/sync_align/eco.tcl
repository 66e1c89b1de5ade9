read_db $::env(STAGE_INPUT)
source $::env(TXDFE_ROOT)/flow/txdfe/libraries.tcl
source $::env(TXDFE_ROOT)/flow/txdfe/outline.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(TXDFE_ROOT)/eco/sync_align/patch.tcl
source $::env(TXDFE_ROOT)/flow/route_markers.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(STAGE_REPORTS)
set patch [patch_read $::env(SYNC_ALIGN_PATCH)]

# cells as they stand, to tell the patch's cells from the 1.0 ones
remove_fillers
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

# every signal net's pins as they stand, to find the nets that the patch changes
proc net_pins {net} {
  set pins [lmap term [$net getITerms] {list [[$term getInst] getName] [[$term getMTerm] getName]}]
  lappend pins {*}[lmap term [$net getBTerms] {$term getName}]
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}
global_route -start_incremental

# new logic cells
dict for {name cell} [dict get $patch cells] {
  set inst [odb::dbInst_create $block [patch_master [dict get $cell type]] sync_align_$name]
  patch_connect $patch $inst $cell
}
puts "eco: [dict size [dict get $patch cells]] logic cells added"

# new registers, as the scan flip-flop of the same drive and flavour under the synthesized name
# each is clocked from the clock net of the 1.0 register nearest its data source, and later placed beside it
set registers {}
set register_names {}
dict for {name cell} [dict get $patch registers] {
  set type [dict get $cell type]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $type -> drive flavour]} { error "eco: $name ($type) has no scan equivalent" }
  set inst [odb::dbInst_create $block [patch_master SDFHx${drive}_ASAP7_75t_$flavour] [patch_instance_name $name]]
  dict set cell connections [dict remove [dict get $cell connections] CLK]
  patch_connect $patch $inst $cell
  lappend registers $inst
  dict set register_names [$inst getName] $name
}

# the rewired pins of 1.0 cells, register inputs and tile pins among them, move to the patch's cones
set moved {}
foreach rewire [dict get $patch rewires] {
  set name [patch_instance_name [dict get $rewire instance]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: [dict get $rewire instance] is not in the database" }
  set term [$inst findITerm [dict get $rewire pin]]
  if {$term eq "NULL"} { error "eco: [dict get $rewire instance] has no pin [dict get $rewire pin]" }
  $term disconnect
  $term connect [patch_net $patch [dict get $rewire net]]
  lappend moved $term
}
puts "eco: [llength $moved] pins of 1.0 cells moved to the new cones"

# the old cones' cells that nothing reads any more
puts "eco: [patch_sweep] cells without a load removed"

# the 1.0 register nearest each new register's data input, on the same clock, as its place and clock reference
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
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc reference_register {inst clock} {
  global block before
  set unit [lindex [split [$inst getName] .] 0]
  set found {}
  set seen {}
  set queue [list [[$inst findITerm D] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    if {[string match SDFH* [[$source getMaster] getName]]} {
      if {[dict exists $before [$source getName]] && [clock_port $source] eq $clock} {
        if {[lindex [split [$source getName] .] 0] eq $unit} { return $source }
        lappend found $source
      }
      continue
    }
    foreach term [$source getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend queue [$term getNet] }
    }
  }
  if {[llength $found]} { return [lindex $found 0] }
  error "eco: no 1.0 register on $clock feeds [$inst getName]"
}

# the clock tap above a leaf net: the first buffer upstream that the tree builder did not add
proc clock_tap {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set source [$driver getInst]
    if {![string match clkbuf_* [$source getName]]} { return [$source getName] }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

# whether a net is the scan enable port's, directly or through buffers alone
proc from_scan_enable {net} {
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] { if {[$port getName] eq "scan_en"} { return 1 } }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set source [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$source getMaster] getName]]} { return 0 }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# the nets of one pin of the 1.0 flip-flops within reach of a register, and how many pins each has
proc nets_near {reference pin reach} {
  global block before
  set nets {}
  lassign [$reference getLocation] x y
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] ix iy
    if {abs($ix - $x) + abs($iy - $y) > $reach} continue
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { dict set nets [$net getName] [llength [$net getITerms]] }
  }
  return $nets
}

# each new register stands beside its reference register and is clocked from a leaf net of the reference's tap,
# and its scan enable comes from a buffered scan enable net of the 1.0 flip-flops there; of the nets within 40 um,
# each register takes the one with the fewest pins, the new ones counted, because the 24 second-stage registers
# all on the two leaf nets of their sync registers raised those leaves' clock slew to 61.9 ps at TT (60 ps
# allowed), and on the port's own scan enable net their SE pins saw 541.7 ps of slew at SS (320 ps allowed), in
# the first sign-off of this stage on the 1.0.1 top
set reach [expr {40 * [$block getDbUnitsPerMicron]}]
set clock_leaves {}
foreach inst $registers {
  set clock [dict get $patch sources [lindex [dict get $patch registers [dict get $register_names [$inst getName]] connections CLK] 0] port]
  set reference [reference_register $inst $clock]
  set tap [clock_tap [[$reference findITerm CLK] getNet]]
  if {$tap eq ""} { error "eco: no clock tap above [$reference getName]" }
  foreach pin {CLK SE} {
    set best ""
    dict for {name count} [nets_near $reference $pin $reach] {
      set net [$block findNet $name]
      if {$pin eq "CLK" && [clock_tap $net] ne $tap} continue
      if {$pin eq "SE" && ![from_scan_enable $net]} continue
      if {$best eq "" || $count < $best_count} {
        set best $net
        set best_count $count
      }
    }
    if {$best eq ""} { error "eco: no $pin net of the 1.0 flip-flops near [$reference getName]" }
    [$inst findITerm $pin] connect $best
  }
  set leaf [[$inst findITerm CLK] getNet]
  dict set clock_leaves [$leaf getName] $leaf
  lassign [$reference getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "eco: [$inst getName] beside [$reference getName], on clock net [$leaf getName] of $tap, scan enable [[[$inst findITerm SE] getNet] getName]"
}

# logic cells at the mean of the cells that they connect to, repeated so that chains of new cells settle
# the bus multiplexers stand at the mean of their drivers alone, the sync register, the second stage and the
# select, in the south strip, since their loads lie on both sides of the tile row
for {set round 0} {$round < 4} {incr round} {
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || [string match SDFH* [[$inst getMaster] getName]]} continue
    set multiplexer [string match sync_align_bus_* [$inst getName]]
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {$multiplexer && ![$term isInputSignal]} continue
      foreach other [$net getITerms] {
        if {$multiplexer && ![$other isOutputSignal]} continue
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [[$neighbour getMaster] isBlock] || [$neighbour getPlacementStatus] eq "NONE"} continue
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
  }
}

# scan
# each new register joins a core chain ahead of that chain's top flip-flop nearest to it, on the chain with the
# fewest top flip-flops among those within reach, so that the chains stay within one flip-flop of each other
proc scan_next {net} {
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set pin [[$term getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} { return $term }
    if {$master eq "txdfe_tile" && [string match scan_in* $pin]} { return $term }
    if {[regexp {^(BUF|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set next [scan_next [$out getNet]]
          if {$next ne ""} { return $next }
        }
      }
    }
  }
  return ""
}

set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set term [scan_next $net]
    if {$term eq ""} break
    set inst [$term getInst]
    if {[[$inst getMaster] getName] eq "txdfe_tile"} {
      set net [[$inst findITerm [string map {scan_in scan_out} [[$term getMTerm] getName]]] getNet]
      continue
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {[llength $flops] > 5000} { error "eco: chain $chain does not end" }
  }
  dict set chains $chain $flops
}
puts "eco: core chains before, top flip-flops [lmap chain [dict keys $chains] {llength [dict get $chains $chain]}]"

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set scan_reach [expr {60 * [$block getDbUnitsPerMicron]}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
  set shortest [tcl::mathfunc::min {*}[lmap chain [dict keys $chains] {llength [dict get $chains $chain]}]]
  set best ""
  set best_distance ""
  foreach pass {near any} {
    dict for {chain flops} $chains {
      if {[llength $flops] != $shortest} continue
      foreach flop $flops {
        set d [distance $inst $flop]
        if {$pass eq "near" && $d > $scan_reach} continue
        if {$best_distance eq "" || $d < $best_distance} {
          set best_distance $d
          set best [list $chain $flop]
        }
      }
    }
    if {$best ne ""} break
  }
  lassign $best chain flop
  set si [$flop findITerm SI]
  set previous [$si getNet]
  $si disconnect
  [$inst findITerm SI] connect $previous
  $si connect [[$inst findITerm QN] getNet]
  set flops [dict get $chains $chain]
  set at [lsearch -exact $flops $flop]
  dict set chains $chain [linsert $flops $at $inst]
  puts "eco: [$inst getName] into chain $chain ahead of [$flop getName], [format %.1f [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]] um away"
}
set lengths [lmap chain [dict keys $chains] {llength [dict get $chains $chain]}]
puts "eco: core chains after, top flip-flops $lengths"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "eco: the core chains differ by more than one flip-flop"
}

# legal placement, with every 1.0 cell held where it is
proc legalize_new {} {
  global block before
  set locked {}
  set new 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      incr new
    }
  }
  puts "eco: $new new or resized cells legalized"
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
legalize_new

# nets of the patch across the tile row
# no row lies under the tile row's 124 um for a repeater, so each new net with pins on both sides of it gets the
# strongest buffer beside its driver, as the 1.0 ECO stage gives every such net; a multiplexer or the SYNC
# register would otherwise drive the whole crossing
set row_low 1e12
set row_high -1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "txdfe_tile"} {
    set box [$inst getBBox]
    set row_low [expr {min($row_low, [$box yMin])}]
    set row_high [expr {max($row_high, [$box yMax])}]
  }
}
set crossing 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $pins_before [$net getName]]} continue
  set low 1e12
  set high -1e12
  foreach term [$net getITerms] {
    set box [$term getBBox]
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
  }
  if {$low >= $row_low || $high <= $row_high} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { error "eco: [$net getName] crosses the tile row without a driver" }
  lassign [[$driver getInst] getLocation] x y
  set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  incr crossing
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -load_pins $loads -buffer_name sync_align_crossing_$crossing \
    -net_name sync_align_crossing_${crossing}_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  puts "eco: [$net getName] crosses the tile row, sync_align_crossing_$crossing beside [[$driver getInst] getName]"
}
puts "eco: $crossing nets across the tile row buffered"
if {$crossing > 0} { legalize_new }

# long new nets
# a new register's scan output may run to a chain's flip-flop up to 240 um away, and a multiplexer (AOI22x1) may
# drive a tile's transmit enable pin across the south strip: in the first sign-off of this stage such nets read up
# to 555 ps of slew at SS (320 ps allowed), so the loads of a new net that lie over 20 um from its driver get the
# strongest buffer beside the driver, as the crossing nets above do
set far [expr {20 * [$block getDbUnitsPerMicron]}]
set long 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $pins_before [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match sync_align_crossing_* [[$driver getInst] getName]]} continue
  lassign [[$driver getInst] getLocation] x y
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set box [$term getBBox]
    set lx [expr {([$box xMin] + [$box xMax]) / 2}]
    set ly [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($lx - $x) + abs($ly - $y) > $far} {
      lappend loads [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    }
  }
  if {![llength $loads]} continue
  incr long
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $loads -buffer_name sync_align_long_$long \
    -net_name sync_align_long_${long}_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  puts "eco: [$net getName] from [[$driver getInst] getName] to [llength $loads] loads over 20 um away, sync_align_long_$long"
}
puts "eco: $long long nets buffered"
if {$long > 0} { legalize_new }
global_connect
check_placement -verbose

# timing on the global routes of the changed nets, with the SDC read once they are estimated (see the 1.0 ECO
# stage, flow/txdfe/eco.tcl, for why the SDC comes last)
global_route -end_incremental -congestion_report_file $reports/sync_align_congestion.rpt
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(TXDFE_ROOT)/constraints/txdfe_func.sdc
set_propagated_clock [all_clocks]
set test_inputs [get_ports {scan_en test_mode}]
unset_case_analysis $test_inputs
set_input_delay {*}[at_mean_arrival clk_core] 0 $test_inputs
set_false_path -setup -from $test_inputs

# the patch's endpoints: the new registers' data and scan inputs, the moved register inputs and tile pins, and
# the scan inputs that now follow a new register
set endpoints {}
foreach inst $registers {
  foreach pin {D SI} { lappend endpoints [get_pins "[$inst getName]/$pin"] }
  foreach term [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$term getMTerm] getName] eq "SI"} { lappend endpoints [get_pins "[[$term getInst] getName]/SI"] }
  }
}
foreach term $moved {
  lappend endpoints [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}
set endpoints [lsort -unique $endpoints]

# and the scan inputs of the 1.0 flip-flops on the leaf nets that took new registers, whose clock arrives later
# with the added load: in the first sign-off of this stage, u_sync_bus.sync_out[9]/SI missed hold by 8.7 ps at FF
# that way; their own wires are not routed again, so they are held to a margin of 5 ps alone
# their data inputs are left out: the sync registers' come from the sync_in pins, whose input delay counts from
# the mean clock arrival on this session's estimated clock wires, and the session read them 43 to 50 ps short at
# FF where the 1.0 sign-off found no miss, so that the repair put 133 buffers on them in a trial
set register_set [lmap inst $registers {$inst getName}]
set leaf_endpoints {}
dict for {name leaf} $clock_leaves {
  foreach term [$leaf getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal] || [$inst getName] in $register_set} continue
    if {[$inst findITerm SI] ne "NULL"} { lappend leaf_endpoints [get_pins "[$inst getName]/SI"] }
  }
}
set leaf_endpoints [lsort -unique $leaf_endpoints]
puts "eco: [llength $endpoints] endpoints of the patch and [llength $leaf_endpoints] of 1.0 flip-flops on its clock leaves"
sta::redirect_file_begin $reports/sync_align_before.rpt
report_checks -path_delay min -scenes fast -through $endpoints -group_path_count 10 -format full_clock_expanded -digits 1
report_checks -path_delay max -scenes slow -through $endpoints -group_path_count 10 -format full_clock_expanded -digits 1
sta::redirect_file_end

# hold at the patch's endpoints to 15 ps beyond the SDC's uncertainty, as in the 1.0 ECO stage, one buffer in
# front of each short endpoint a round
set hold_margin 15
set leaf_hold_margin 5
set added 0
for {set round 1} {$round <= 6} {incr round} {
  set short {}
  foreach pins [list $endpoints $leaf_endpoints] margin [list $hold_margin $leaf_hold_margin] {
    foreach pin $pins {
      if {[lsearch -exact $endpoints $pin] >= 0 && $margin != $hold_margin} continue
      set path [find_timing_paths -path_delay min -scenes fast -to $pin -slack_max $margin]
      if {[llength $path]} { lappend short [list $pin [get_property [lindex $path 0] slack]] }
    }
  }
  if {![llength $short]} break
  global_route -start_incremental
  foreach entry $short {
    lassign $entry pin slack
    set iterm [sta::sta_to_db_pin $pin]
    set location [[$iterm getInst] getLocation]
    incr added
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] -buffer_name sync_align_hold_$added \
      -net_name sync_align_hold_${added}_net -location [list [ord::dbu_to_microns [lindex $location 0]] \
      [ord::dbu_to_microns [lindex $location 1]]]
    puts "eco: hold round $round, [get_full_name $pin] at [format %.1f $slack] ps, sync_align_hold_$added"
  }
  legalize_new
  global_route -end_incremental
  estimate_parasitics -global_routing
}
puts "eco: $added hold buffers"

sta::redirect_file_begin $reports/sync_align_repaired.rpt
report_checks -path_delay min -scenes fast -through $endpoints -group_path_count 10 -format full_clock_expanded -digits 1
report_checks -path_delay max -scenes slow -through $endpoints -group_path_count 10 -format full_clock_expanded -digits 1
sta::redirect_file_end

# routing of the changed nets alone, every other wire kept
set changed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr changed_nets
}
puts "eco: $changed_nets nets routed again"
detailed_route -output_drc $reports/sync_align_drc.rpt -output_maze $reports/sync_align_maze.log -verbose 1

# nets at any marker that the router left lose their wires and are routed once more, and a marker after that
# stops the stage, as in the 1.0 ECO stage
set markers [read_route_markers $reports/sync_align_drc.rpt]
puts "eco: [llength $markers] markers after detailed routing"
if {[llength $markers] > 0} {
  set nets [marker_nets $block $markers]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: [llength $nets] nets at the markers routed again"
  detailed_route -output_drc $reports/sync_align_drc_again.rpt -output_maze $reports/sync_align_maze_again.log -verbose 1
  set markers [read_route_markers $reports/sync_align_drc_again.rpt]
}
if {[llength $markers] > 0 || ![design_is_routed]} {
  error "eco: [llength $markers] markers remain after the nets at them were routed again"
}
global_connect
write_db $::env(STAGE_OUTPUT)

# the result on extracted wires, with nets named apart from instances, as in the 1.0 ECO stage
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { $net rename "[$net getName]_net" }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $reports/sync_align_after.spef
foreach corner {slow fast} { read_spef -corner $corner $reports/sync_align_after.spef }
sta::redirect_file_begin $reports/sync_align_after.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -scenes fast -through $endpoints -group_path_count 10 -format full_clock_expanded -digits 1
report_checks -path_delay max -scenes slow -through $endpoints -group_path_count 10 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end
