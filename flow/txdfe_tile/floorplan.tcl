source $::env(TXDFE_ROOT)/flow/txdfe_tile/outline.tcl
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# outline and rows
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $tile_width $tile_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$tile_width - $core_margin_x}] [expr {$tile_height - $core_margin_y}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# well taps and end caps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# pins
# each edge takes its ports in the listed order from west to east, spread evenly on M5 tracks, in the order of
# the top strip above and the DAC slices below, so the top's wires into the tile do not cross
proc edge_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL"} {
        regexp {\[(\d+)\]$} $name -> bit
        lappend matched [list $name [expr {[info exists bit] ? $bit : 0}]]
        unset -nocomplain bit
      }
    }
    if {![llength $matched]} { error "no port matches $pattern" }
    foreach entry [lsort -integer -index 1 $matched] { lappend names [lindex $entry 0] }
  }
  return $names
}

proc place_edge {names y} {
  global tile_width pin_layer pin_pitch pin_offset pin_length pin_width
  set step [expr {($tile_width - 2.0) / [llength $names]}]
  set x 1.0
  foreach name $names {
    set track [expr {$pin_offset + round(($x + $step / 2 - $pin_offset) / $pin_pitch) * $pin_pitch}]
    place_pin -pin_name $name -layer $pin_layer -location [list $track $y] -pin_size [list $pin_width $pin_length] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

set north [edge_ports {scan_in* in_valid in_data* cfg_write cfg_swap cfg_addr* cfg_data* cap_enable cap_data* scan_en test_mode scan_out*}]
set south [edge_ports {tx_enable {dac_code\[[0-4]\]} clk {dac_code\[[5-9]\]} rst_n}]
place_edge $north $tile_height
place_edge $south 0

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni [concat $north $south]} {
    error "port [$bterm getName] has no edge"
  }
}

write_db $::env(STAGE_OUTPUT)
