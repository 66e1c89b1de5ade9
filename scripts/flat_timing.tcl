set mode $::env(FLAT_MODE)
set process $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set run ${mode}_$process
file mkdir $out

set failure "FLAT FAIL ($run)"
source $::env(TXDFE_ROOT)/scripts/routed_top.tcl

# an unannotated driver counts only where its net has a load, because unread inputs and spare tie cells have none
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
  if {![string match " *" $line]} continue
  set name [string trim $line]
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    lappend unannotated $name
    continue
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
puts "annotation: [llength $unannotated] loaded nets without parasitics [lrange $unannotated 0 5]"

# the hand-off SDC of this mode and corner: its port delays count from the clock pin, with the mean clock
# arrival at the top's own registers that the top's sign-off measured added to each budget
# the macro's own SDC takes that mean in the session that reads it, and here, with the tiles read as netlists, it
# would be the mean over all 33,531 flip-flops, whose earlier tile flip-flops put the port reference earlier at FF
# than sign-off's and read input hold of -15.4 ps where sign-off read +1.8 ps on the same path
if {![file exists $::env(FLAT_SDC)]} {
  puts "$failure: no hand-off SDC $::env(FLAT_SDC)"
  exit 1
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# paths between the levels pass a tile pin other than its clock
set boundary {}
foreach pin [get_pins -of_objects $tiles] {
  if {![string match */clk [get_full_name $pin]]} { lappend boundary $pin }
}

proc worst_ns {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} { return "" }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[$end slack] < [$worst slack]} { set worst $end }
  }
  return [format %.4f [expr {[$worst slack] * 1e9}]]
}

set figures [dict create]
dict set figures setup [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]]
dict set figures hold [format %.4f [expr {[sta::worst_slack_cmd min] * 1e9}]]
dict set figures setup_tns [format %.4f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
dict set figures hold_tns [format %.4f [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
dict set figures cross_setup [worst_ns -path_delay max -through $boundary]
dict set figures cross_hold [worst_ns -path_delay min -through $boundary]

# worst paths, across the tiles' pins as well
sta::redirect_file_begin $out/$run.rpt
puts "flat timing of txdfe, mode $mode, corner $process"
puts "constraints: $::env(FLAT_SDC)"
puts "top: $::env(TOP_NETLIST) $::env(TOP_SPEF)"
puts "tile: $::env(TILE_NETLIST) $::env(TILE_SPEF)"
report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 1
puts "\npaths between the levels"
report_checks -path_delay max -through $boundary -group_path_count 3 -fields {slew cap} -digits 1
report_checks -path_delay min -through $boundary -group_path_count 3 -fields {slew cap} -digits 1
sta::redirect_file_end

# clock arrival at every register clock pin and at each tile's first clock cells
if {$mode eq "func"} {
  set channel [open $out/${run}_clock.tsv w]
  puts $channel "# written by scripts/flat_timing.tcl: kind, level, pin, late and early arrival of the rising core clock in ps"
  foreach tile $tiles {
    foreach pin [get_pins -of_objects [get_nets [get_full_name $tile]/clk]] {
      puts $channel [join [list boundary [get_full_name $tile] [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] "\t"]
    }
  }
  set tile_names [lmap tile $tiles {get_full_name $tile}]
  foreach pin [all_registers -clock_pins -clock clk_core] {
    set name [get_full_name $pin]
    set level top
    foreach tile_name $tile_names {
      if {[string first $tile_name/ $name] == 0} { set level $tile_name }
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set kind [expr {[string match fakeram* $cell] ? "sram" : "flop"}]
    puts $channel [join [list $kind $level $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] "\t"]
  }
  close $channel
}

set failures {}
if {[llength $unannotated]} { lappend failures annotation }
dict for {name value} $figures {
  puts "FIGURE flat_${name}_ns_$run $value"
  if {$value eq ""} {
    lappend failures "$name has no path"
  } elseif {$value < 0} {
    lappend failures $name
  }
}
if {[llength $failures]} {
  puts "FLAT FAIL ($run): $failures"
  exit 1
}
puts "FLAT PASS ($run)"
