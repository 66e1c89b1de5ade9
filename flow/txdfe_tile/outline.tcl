# tile outline
# from the synthesis with TAPS = 3 (25,182 cells, 3,370.6 um2, 3,866 flip-flops):
#   scan swap, 3,866 x (0.3645 - 0.2916) um2          +281.8 um2
#   tap cells, 1,361 of 0.029 um2                      +39.7 um2
#   scan-inserted area                                  3,692 um2
#   with 12% for clock tree and repair                  4,136 um2
#   core at 58% utilization                             7,130 um2
# the width w makes the macro 3:1 with seven 6 um channels, 3 um at each end, a 47 um top strip and a 6 um south
# strip, so 8w + 48 = 3(h + 53) with a core of (w - 2.16) x (h - 2.16), which gives 60.51 um by 124.36 um,
# rounded up to 1,121 sites by 461 rows, a core of 58.37 um x 122.31 um (7,140 um2) and a die of 532 um x 177 um
set tile_width 60.534
set tile_height 124.47
set core_margin_x 1.08
set core_margin_y 1.08

# rows, taps and grid
set tap_distance 25
set strap_pitch 5.4

# placement density, a little above the scan-inserted utilization of 52%
set place_density 0.60

# pins on the north and south edges, M5 tracks
set pin_layer M5
set pin_pitch 0.048
set pin_offset 0.012
set pin_width 0.024
set pin_length 0.192

# first stages of synchronizers stay out of the chains
set unscanned_pattern {sync.*stage1}
