# hold buffers in front of the endpoints that repair_timing -hold leaves short of its margin
# on the routed top, repair_timing -hold stopped with RSZ-0064 and left the scan input of
# u_capture_memory.select[2] at -0.5 ps at FF (tile 3's scan_out[1] behind three hold buffers, with the capture
# register clocked 206 ps after the tile's clock pin), with 836.7 ps of setup slack on the same path at SS;
# each round here puts one buffer in front of every endpoint still under the margin, at the endpoint's cell, and
# the endpoints are read again, up to a fixed number of rounds; whatever remains short is printed
proc hold_fix {margin cell rounds} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { error "hold_fix: no cell $cell" }
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -scenes fast -slack_max $margin -group_path_count 100000 \
      -endpoint_path_count 1]
    if {[llength $ends] == 0} break
    foreach end $ends {
      set pin [get_property $end endpoint]
      set slack [get_property $end slack]
      set name [get_full_name $pin]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        puts "hold_fix: endpoint $name ($slack ps) is not a cell pin, left as it is"
        continue
      }
      set location [[$iterm getInst] getLocation]
      incr added
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name hold_fix_$added \
        -net_name hold_fix_${added}_net -location [list [ord::dbu_to_microns [lindex $location 0]] \
        [ord::dbu_to_microns [lindex $location 1]]]
      puts "hold_fix: round $round, $name at $slack ps, hold_fix_$added"
    }
  }
  set left [find_timing_paths -path_delay min -scenes fast -slack_max $margin -group_path_count 100000 \
    -endpoint_path_count 1]
  foreach end $left {
    puts "hold_fix: [get_full_name [get_property $end endpoint]] still at [get_property $end slack] ps"
  }
  puts "hold_fix: $added buffers, [llength $left] endpoints under $margin ps"
  return [llength $left]
}
