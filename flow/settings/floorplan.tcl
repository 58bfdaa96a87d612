# OUTLINE
# Bounding box of the L at 3:2, sized so that the routed cells of the first full pass and the macros
# fill 52% of the L. The notch is the quarter east of half the width and above half the height. W/2
# falls on the site grid and H/2 on a row boundary.
set die_width 5000.64
set die_height 3333.96
set notch_x [expr {$die_width / 2}]
set notch_y [expr {$die_height / 2}]
set core_margin_x 10.08         ;# whole sites and tracks, so that pins sit on the routing grid
set core_margin_y 11.34         ;# whole rows

# MACROS
set macro_halo 20.0
set macro_channel 40.0
set harq_south_start 1000.0    ;# keeps a wide channel at the pin edge of HARQ 4
set lane_pin_channel 80.0      ;# the lane buffers' shared pin channel
set lane_east_gap 150.0        ;# opens the pin channel's east end, which the notch would close
set lane_street 160.0          ;# between the two columns of lane buffers, kept free of cells

# PINS
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set west_pins_low 1650.0
set west_pins_high 3100.0
set egress_pins_length 600.0   ;# kept clear of the interleaver buffers
set egress_pin_pitch 4.8
set west_pin_distance 4.0     ;# spreads the west pins over Metal3 tracks
