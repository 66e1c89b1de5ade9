# die and strips
# from the tile outline of 60.534 um by 124.47 um, eight tiles in one row with seven channels and the two strips:
#   tile x is kept on a 0.432 um grid (8 sites, 9 M5 tracks), so the tiles' M5 pins land on the top's tracks
#   west and east margins, 7 x 0.432                    3.024 um
#   tile pitch, 154 x 0.432                             66.528 um, a channel of 5.994 um
#   width, 2 x 3.024 + 7 x 66.528 + 60.534              532.278 um (9,857 sites)
#   south strip, 23 rows                                6.21 um
#   top strip, 174 rows (42 um SRAM and 18 rows)        46.98 um
#   height, 6.21 + 124.47 + 46.98                       177.66 um (658 rows)
#   aspect, 532.278 / 177.66                            3.00
source $::env(TXDFE_ROOT)/flow/txdfe_tile/outline.tcl
set tile_count 8
set edge_margin 3.024
set tile_pitch 66.528
set south_strip 6.21
set top_strip 46.98
set die_width [expr {2 * $edge_margin + ($tile_count - 1) * $tile_pitch + $tile_width}]
set die_height [expr {$south_strip + $tile_height + $top_strip}]
set core_margin 1.08

# macros
# the halo keeps rows one site pair clear of every macro, and rows shorter than 14 um are removed, because
# the taps can't reach them from both ends, which empties the channels and the end margins
set sram_width 16.72
set sram_height 42.0
set halo 0.54
set row_min_width 14.0

# pins
# stream bits of a chain sit beside the pin edge of its SRAM, the control, test and stream handshake pins
# share the middle, and the sync bus runs on M6 inside the south strip
set pin_layer M5
set pin_pitch 0.048
set pin_offset 0.012
set pin_width 0.024
set pin_length 0.192
set stream_pitch 0.48
set stream_gap 2.0
set sync_layer M6
set sync_pitch 0.064
set sync_offset 0.016
set sync_width 0.032
set sync_step 3
set sync_bottom 1.1

# rows, taps and placement
set tap_distance 25
set place_density 0.55

# reset synchronizers
# their flip-flops have an asynchronous clear and no scan twin, and test_mode bypasses them, so they stay
# out of the chains together with the first stages of the handshake synchronizers
set unscanned_pattern {sync\.stage1|^u_reset\.u_\w+\.stage[12]}
