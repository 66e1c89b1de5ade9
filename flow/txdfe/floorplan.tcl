source $::env(TXDFE_ROOT)/flow/txdfe/outline.tcl
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# outline and rows
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# instances by master, indexed by the chain number in their names (odb keeps the escapes of the brackets)
proc chain_instances {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![regexp $pattern [$inst getName] -> index]} { error "[$inst getName] has no chain number" }
    dict set found $index $inst
  }
  if {[dict size $found] != $::tile_count} { error "[dict size $found] instances of $master" }
  return $found
}

set tiles [chain_instances txdfe_tile {^g_tile\\?\[(\d)\\?\]\.u_tile$}]
set srams [chain_instances fakeram_256x64 {g_sram\\?\[(\d)\\?\]\.u_sram$}]

# tiles
set tile_y $south_strip
for {set k 0} {$k < $tile_count} {incr k} {
  set x [expr {$edge_margin + $k * $tile_pitch}]
  place_macro -macro_name [[dict get $tiles $k] getName] -location [list $x $tile_y] -orientation R0
}

# SRAMs
# each stands at the top of the core above its tile, at the end of the tile's span away from the middle, and the
# west four are mirrored, so that every pin edge faces the middle of the die and the logic of its own chain
set core_top [expr {$die_height - $core_margin}]
set sram_y [expr {$core_margin + floor(($core_top - $sram_height - $core_margin) / 0.27) * 0.27}]
set sram_x {}
for {set k 0} {$k < $tile_count} {incr k} {
  set span [expr {$edge_margin + $k * $tile_pitch}]
  if {$k < $tile_count / 2} {
    set x [expr {$k == 0 ? $core_margin : $span}]
    set orientation MY
  } else {
    set x [expr {$k == $tile_count - 1 ? $die_width - $core_margin - $sram_width : $span + $tile_width - $sram_width}]
    set orientation R0
  }
  place_macro -macro_name [[dict get $srams $k] getName] -location [list $x $sram_y] -orientation $orientation
  set box [[dict get $srams $k] getBBox]
  lappend sram_x [expr {double([$box xMin]) / $micron}] [expr {double([$box xMax]) / $micron}]
}

# rows, well taps and end caps
# rows are cut around every macro with its halo, which leaves standard cells to the two strips
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $row_min_width

# keep-outs
# one blockage over the tile row and its halo covers the channels and the end margins, so the top's cells
# stay in the two strips
set band_bottom [expr {$tile_y - $halo}]
set band_top [expr {$tile_y + $tile_height + $halo}]
create_blockage -region [list $core_margin $band_bottom [expr {$die_width - $core_margin}] $band_top]

# pins
proc track {x pitch offset} {
  return [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
}

proc place_vertical {name x y} {
  global pin_layer pin_pitch pin_offset pin_width pin_length
  place_pin -pin_name $name -layer $pin_layer -location [list [track $x $pin_pitch $pin_offset] $y] \
    -pin_size [list $pin_width $pin_length] -force_to_die_boundary
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL"} {
        set bit 0
        regexp {\[(\d+)\]$} $name -> bit
        lappend matched [list $name $bit]
      }
    }
    if {![llength $matched]} { error "no port matches $pattern" }
    foreach entry [lsort -integer -index 1 $matched] { lappend names [lindex $entry 0] }
  }
  return $names
}

# stream data, chain k above tile k
# the 32 bits of a chain start a short gap from the pin edge of its SRAM and run away from it
set placed {}
set middle_west 0
set middle_east $die_width
for {set k 0} {$k < $tile_count} {incr k} {
  set names {}
  for {set bit [expr {32 * $k}]} {$bit < 32 * ($k + 1)} {incr bit} { lappend names "s_axis_tdata\[$bit\]" }
  if {$k < $tile_count / 2} {
    set x [expr {[lindex $sram_x [expr {2 * $k + 1}]] + $stream_gap}]
  } else {
    set x [expr {[lindex $sram_x [expr {2 * $k}]] - $stream_gap - 31 * $stream_pitch}]
  }
  foreach name $names {
    place_vertical $name $x $die_height
    set x [expr {$x + $stream_pitch}]
  }
  if {$k == $tile_count / 2 - 1} { set middle_west $x }
  if {$k == $tile_count / 2} { set middle_east [expr {[lindex $sram_x [expr {2 * $k}]] - $stream_gap - 32 * $stream_pitch}] }
  lappend placed {*}$names
}

# stream handshake, test and AHB-Lite pins, spread over the middle between the stream bits of chains 3 and 4
set middle [port_names {s_axis_tvalid s_axis_tlast s_axis_tready scan_en test_mode scan_in* scan_out*
  ahb_hclk ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata*
  ahb_hready ahb_hrdata* ahb_hreadyout ahb_hresp}]
set step [expr {($middle_east - $middle_west) / [llength $middle]}]
set x [expr {$middle_west + $step / 2}]
foreach name $middle {
  place_vertical $name $x $die_height
  set x [expr {$x + $step}]
}
lappend placed {*}$middle

# DAC codes, each right under the tile's own pin of the same bit
for {set k 0} {$k < $tile_count} {incr k} {
  set tile [dict get $tiles $k]
  for {set bit 0} {$bit < 10} {incr bit} {
    set box [[$tile findITerm "dac_code\[$bit\]"] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set name "dac_code\[[expr {10 * $k + $bit}]\]"
    place_vertical $name $x 0
    lappend placed $name
  }
}

# clock and reset at the south-west corner
place_vertical core_clk 1.5 0
place_vertical core_rst_n 2.0 0
lappend placed core_clk core_rst_n

# sync bus
# each sync_out pin takes the layer and track of its sync_in partner, so a second macro abuts with no routing
set first [expr {int(ceil(($sync_bottom - $sync_offset) / $sync_pitch))}]
for {set bit 0} {$bit < 24} {incr bit} {
  set y [expr {$sync_offset + ($first + $sync_step * $bit) * $sync_pitch}]
  place_pin -pin_name "sync_in\[$bit\]" -layer $sync_layer -location [list 0 $y] \
    -pin_size [list $pin_length $sync_width] -force_to_die_boundary
  place_pin -pin_name "sync_out\[$bit\]" -layer $sync_layer -location [list $die_width $y] \
    -pin_size [list $pin_length $sync_width] -force_to_die_boundary
  lappend placed "sync_in\[$bit\]" "sync_out\[$bit\]"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $placed} {
    error "port [$bterm getName] has no place"
  }
}

write_db $::env(STAGE_OUTPUT)
