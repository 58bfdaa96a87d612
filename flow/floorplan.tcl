source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] settings floorplan.tcl]

foreach lef $lef_files {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design

# OUTLINE
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

# Tracks on the cells' own grid, so that pins sit on tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_top [expr {$die_height - $core_margin_y}]

# NOTCH
# The northeast quarter belongs to the neighbour: no rows, cells, wires or grid. The row just below
# its edge is cut too, because its upper rail would lie on the edge.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < round($notch_y * $dbu)} continue
    set sites [expr {int((round($notch_x * $dbu) - [$box xMin]) / round($site_width * $dbu))}]
    set name [$row getName]
    set site [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [expr {round($site_width * $dbu)}]
}
create_blockage -region [list $notch_x $notch_y $die_width $die_height]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    odb::dbObstruction_create $block $layer \
        [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
        [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

# MACROS
# Every macro has its pins on the bottom edge of its LEF (R0 faces south, MX north, R90 east). Each
# is placed on the site and row grid, rounded away from its neighbour so that channels keep their
# width, and the coordinates of its box are returned.
proc on_grid {steps direction} {
    expr {$direction eq "ceil" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}
}

proc put {inst x y orient {round_x floor} {round_y floor}} {
    global core_left core_bottom site_width row_height dbu
    set x [expr {$core_left + [on_grid [expr {($x - $core_left) / $site_width}] $round_x] * $site_width}]
    set y [expr {$core_bottom + [on_grid [expr {($y - $core_bottom) / $row_height}] $round_y] * $row_height}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
}

proc size_of {inst} {
    global dbu
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

set harq [macros_of harq]
lassign [size_of [lindex $harq 0]] harq_width harq_height

# HARQ 0 to 3 along the south edge, pins north
set x $harq_south_start
for {set i 0} {$i < 4} {incr i} {
    set box [put [lindex $harq $i] $x $core_bottom MX ceil]
    set x [expr {[lindex $box 2] + $macro_channel}]
}

# HARQ 4 and 5 stacked on the west edge, turned so that the pins face east
set y $core_bottom
for {set i 4} {$i < 6} {incr i} {
    set box [put [lindex $harq $i] $core_left $y R90 floor ceil]
    set y [expr {[lindex $box 3] + $macro_channel}]
}
set stack_top [lindex $box 3]

# HARQ 6 and 7 along the north edge of the west leg, pins south, from the notch westward
set north_y [expr {$core_top - $harq_height}]
set x [expr {$notch_x - $core_margin_x}]
for {set i 7} {$i >= 6} {incr i -1} {
    set box [put [lindex $harq $i] [expr {$x - $harq_width}] $north_y R0]
    set x [expr {[lindex $box 0] - $macro_channel}]
}
set north_bottom [lindex $box 1]

# Lane buffers in pairs across one pin channel in the west leg, between the stacked and the northern
# HARQ macros, westward from a gap at the notch: even lanes below the channel, pins north, odd lanes
# above it. The channel lies above the notch's edge, so without the gap its east end would be shut
# and every net into it would go round by the west end.
set lanes [macros_of lane]
set lane_columns {}
lassign [size_of [lindex $lanes 0]] lane_width lane_height
set group_height [expr {2 * $lane_height + $lane_pin_channel}]
set lower_y [expr {($stack_top + $north_bottom - $group_height) / 2}]
set x [expr {$notch_x - $lane_east_gap}]
for {set index 0} {$index < [llength $lanes]} {incr index 2} {
    set lower [put [lindex $lanes $index] [expr {$x - $lane_width}] $lower_y MX]
    if {$index + 1 < [llength $lanes]} {
        set upper [put [lindex $lanes [expr {$index + 1}]] [lindex $lower 0] [expr {[lindex $lower 3] + $lane_pin_channel}] R0 floor ceil]
    }
    lappend lane_columns [list $lower $upper]
    set x [expr {[lindex $lower 0] - $lane_street}]
}

# Interleaver buffers under the inner north-facing edge, east of the egress pins, pins south
set x [expr {$notch_x + $egress_pins_length + $macro_channel}]
foreach inst [macros_of il] {
    lassign [size_of $inst] il_width il_height
    set box [put $inst $x [expr {$notch_y - $core_margin_y - $il_height}] R0 ceil]
    set x [expr {[lindex $box 2] + $macro_channel}]
}

# Rows stop a halo short of every macro.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# LANE STREET
# Every net and clock branch from the south to the lane buffers' pin channel or to the northern HARQ
# macros crosses the lane buffers, and a vertical wire can do so only between their columns or at
# their ends. The street between the columns holds no cells beside the lane buffers, so that its
# Metal2 and Metal4 tracks are left to those wires.
for {set index 1} {$index < [llength $lane_columns]} {incr index} {
    foreach east [lindex $lane_columns [expr {$index - 1}]] west [lindex $lane_columns $index] {
        create_blockage -region [list [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $east 3]]
    }
}

# PINS
# Egress pins sit on the inner north-facing edge, from the inner corner eastward, where the spreader
# meets the block.
set egress [lsort -dictionary [lmap port [get_ports sym_*] { get_full_name $port }]]
set pin_length 2.0
set pin_gap 0.42                ;# clear of the notch blockage, which takes spacing rules too
set x [expr {$notch_x + 20.0}]
foreach name $egress {
    place_pin -pin_name $name -layer $pin_layer_vertical -pin_size [list 0.2 $pin_length] \
        -location [list $x [expr {$notch_y - $pin_gap - $pin_length / 2}]]
    set x [expr {$x + $egress_pin_pitch}]
}

# Everything else enters on the west edge above the stacked HARQ macros, one group for each
# interface.
set groups {}
foreach pattern {s_axis_* cfg_* {clk_* rst_*} {tck tms tdi tdo trst_n test_mode scan_*}} {
    set names [lmap port [get_ports $pattern] { get_full_name $port }]
    set_io_pin_constraint -pin_names $names -region left:${west_pins_low}-${west_pins_high}
    lappend groups -group_pins $names
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $west_pin_distance {*}$groups \
    -exclude bottom:* -exclude right:* -exclude top:*

# SCAN FLOPS
# The constraints are read after the swap, which builds the registers anew.
source [file join [file dirname [info script]] scan_replace.tcl]
read_sdc $::env(SDC)

save_stage floorplan
