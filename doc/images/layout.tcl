read_db $::env(IMAGE_ODB)

# macros, cells, blockages and ports, without the supply grid or names, so the floorplan reads at this size
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Instances/Names} false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(IMAGE_PNG)
