# CORE GRID
set rail_width 0.44
set metal5_width 2.4
set metal5_pitch 45.36          ;# twelve rows
# TopMetal1 carries no signals, so its straps are wide. At 6 um, most of the drop at the far end of
# the lower leg lay in the straps that carry each south tap's current.
set topmetal1_width 16.0
set topmetal1_spacing 4.0
# Pairs repeat every W/48, so that pairs stand over the supply taps at W/6, W/4, W/2 and 5W/6.
set topmetal1_pitch [expr {$die_width / 48}]
set edge_pair_offset 10.0      ;# um from the core's west edge to the first strap's centre

# MACRO GRIDS
set macro_metal5_width 2.4
set macro_metal5_pitch 30.0

# SUPPLY TAPS
# TopMetal2 taps of the chip, three over the south edge and three on the west leg's centre line, as
# the centres of VDD and VSS pairs
set tap_offset 5.0              ;# VDD west and VSS east of a pair's centre
set tap_targets [list \
    [list [expr {$die_width / 6}] 30.0] \
    [list [expr {$die_width / 2}] 30.0] \
    [list [expr {5 * $die_width / 6}] 30.0] \
    [list [expr {$die_width / 4}] [expr {$die_height / 6}]] \
    [list [expr {$die_width / 4}] [expr {$die_height / 2}]] \
    [list [expr {$die_width / 4}] [expr {5 * $die_height / 6}]]]
