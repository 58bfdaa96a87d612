source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] settings floorplan.tcl]
source [file join [file dirname [info script]] settings pdn.tcl]

read_db $build/floorplan.odb
read_sdc $::env(SDC)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal5 straps lie between the rails, a row apart in a pair, and reach them only through the
# TopMetal1 straps. On a rail they would take a via array along their whole length, which leaves
# Metal2 to Metal4 no way across for signals. The pattern starts 7.5 rows up, so that no pair ends
# within a row of the notch's edge. A pair there took TopMetal1 via pads to 0.69 um from the edge,
# under TopMetal1's spacing to what the neighbour may draw along it.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
    -spacing [expr {$row_height - $metal5_width}] -offset [expr {7.5 * $row_height}]
# TopMetal1 pairs are centred on multiples of the pitch, counted from the die's corner (offsets
# count to the first strap's centre).
set topmetal1_half [expr {($topmetal1_width + $topmetal1_spacing) / 2}]
set topmetal1_offset [expr {fmod(2 * $topmetal1_pitch - $core_margin_x - $topmetal1_half, $topmetal1_pitch)}]
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -spacing $topmetal1_spacing \
    -pitch $topmetal1_pitch -offset $topmetal1_offset
# One more pair over the clock and test entry at the west edge, where the drop is highest, 76 um
# short of the first pair of the pattern
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -spacing $topmetal1_spacing \
    -pitch $topmetal1_pitch -offset $edge_pair_offset -number_of_straps 1
# The rail vias keep the 14 columns that a 6 um strap gave them, so that Metal2 to Metal4 keep their
# tracks under the wider straps.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 14
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACRO GRIDS
# The macros' supply pins are Metal4 stripes, upright in R0 and MX, where Metal5 straps cross them.
set masters [join [dict values $macro_masters] |]
define_pdn_grid -name macro_upright -macro -cells "^($masters)\$" -orient {R0 MX R180 MY} \
    -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid macro_upright -layer Metal5 -width $macro_metal5_width -pitch $macro_metal5_pitch \
    -offset [expr {$macro_metal5_pitch / 2}]
add_pdn_connect -grid macro_upright -layers {Metal4 Metal5}
add_pdn_connect -grid macro_upright -layers {Metal5 TopMetal1}

# Turned by 90 degrees the stripes run across, parallel to Metal5, so the TopMetal1 straps above
# reach them through stacked vias.
define_pdn_grid -name macro_turned -macro -cells "^($masters)\$" -orient {R90 R270 MXR90 MYR90} \
    -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid macro_turned -layers {Metal4 TopMetal1}

pdngen

# SUPPLY TAPS
# The chip's TopMetal2 taps of a pair stand a tap offset either side of its centre, VDD to the west.
# Each must land on a TopMetal1 strap of its net, and the points are written out as the sources of
# the IR-drop analysis.
set taps [open $build/supply_taps.txt w]
foreach target $tap_targets {
    lassign $target centre y
    foreach net {VDD VSS} side {-1 1} {
        set x [expr {$centre + $side * $tap_offset}]
        set landed 0
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
                if {[$box yMin] <= $y * $dbu && [$box yMax] >= $y * $dbu
                    && [$box xMin] <= $x * $dbu && [$box xMax] >= $x * $dbu} {
                    set landed 1
                }
            }
        }
        if {!$landed} {
            error "no TopMetal1 strap of $net under the supply tap at ($x, $y)"
        }
        puts $taps [format "%s TopMetal1 %.3f %.3f" $net $x $y]
    }
}
close $taps

save_stage pdn
