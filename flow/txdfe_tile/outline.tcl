# tile outline
# from the first synthesis (18,410 cells, 2,481.5 um2, 2,902 flip-flops):
#   scan swap, 2,902 x (0.3645 - 0.2916) um2          +211.6 um2
#   tap cells, 1,148 of 0.029 um2                      +33.5 um2
#   scan-inserted area                                  2,727 um2
#   with 12% for clock tree and repair                  3,054 um2
#   core at 58% utilization                             5,265 um2
# the width w makes the macro 3:1 with seven 6 um channels, 3 um at each end, a 47 um top strip and a 6 um south
# strip, so 8w + 48 = 3(h + 53) with a core of (w - 2.16) x (h - 2.16), which gives 53.3 um by 105.1 um,
# rounded up to 990 sites by 390 rows, a core of 51.30 um x 103.14 um (5,291 um2) and a die of 476 um x 158 um
set tile_width 53.46
set tile_height 105.30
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
