# openroad -exit scripts/check_floorplan.tcl, with DEF naming a placed layout
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings/design.tcl
source $root/flow/settings/floorplan.tcl
source $root/flow/settings/place.tcl

# TARGETS
set utilization_target 52.0     ;# cells and macros over the L's area, in percent
set utilization_tolerance 3.0
set turned_pin_clearance 300.0  ;# in front of the stacked HARQ macros' pins
set signal_top Metal5
set supply_top TopMetal1

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc result {name ok detail} {
    global failures
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

proc microns {box} {
    global dbu
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc grow {box margin} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

set notch [list $notch_x $notch_y $die_width $die_height]
set die [microns [$block getDieArea]]
set layer_order [lmap layer [[ord::get_db_tech] getLayers] { $layer getName }]
proc above {layer limit} {
    global layer_order
    expr {[lsearch $layer_order $layer] > [lsearch $layer_order $limit]}
}

# OUTLINE
result outline [expr {abs([lindex $die 2] - $die_width) < 0.01 && abs([lindex $die 3] - $die_height) < 0.01}] \
    "die [lindex $die 2] x [lindex $die 3] um, settings $die_width x $die_height"

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master isCore] && ![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set l_area [expr {0.75 * $die_width * $die_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
result utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, L %.0f um2), target %.0f +- %.0f" \
        $utilization $cell_area $macro_area $l_area $utilization_target $utilization_tolerance]

# NOTCH
set inside {}
foreach row [$block getRows] {
    if {[overlaps [microns [$row getBBox]] $notch]} { lappend inside "row [$row getName]" }
}
foreach inst [$block getInsts] {
    if {[overlaps [microns [$inst getBBox]] $notch]} { lappend inside "instance [$inst getName]" }
}
set decoder [odb::dbWireDecoder]
set end_decode 12              ;# the decoder's last opcode; 4 and 5 carry a point
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[overlaps [microns $box] $notch]} { lappend inside "grid of [$net getName]" }
        }
    }
    # Points of a routed wire, path ends and vias alike; any wire into the notch has one inside it,
    # since the notch reaches the die's east and north edges.
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $end_decode} {
        if {$opcode in {4 5} && [overlaps [lmap value [concat [$decoder getPoint] [$decoder getPoint]] { expr {$value / double($dbu)} }] $notch]} {
            lappend inside "wire of [$net getName]"
        }
    }
}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[overlaps [microns $box] $notch]} { lappend inside "pin [$term getName]" }
        }
    }
}
result notch [expr {[llength $inside] == 0}] "[llength $inside] objects in the notch [lrange [lsort -unique $inside] 0 4]"

# MACROS
# Each macro lies in the die, off the notch, with its halo clear of cells and a channel to the next.
set faults {}
foreach inst $macros {
    set box [microns [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    if {$x0 < [lindex $die 0] || $y0 < [lindex $die 1] || $x1 > [lindex $die 2] || $y1 > [lindex $die 3]} {
        lappend faults "[$inst getName] leaves the die"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "[$inst getName] is not fixed"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        if {[overlaps [grow $box [expr {$macro_channel / 2 - 0.01}]] [grow [microns [$other getBBox]] [expr {$macro_channel / 2 - 0.01}]]]} {
            lappend faults "[$inst getName] is closer than $macro_channel um to [$other getName]"
        }
    }
}
result macro_spacing [expr {[llength $faults] == 0}] "[llength $macros] macros [lrange [lsort -unique $faults] 0 3]"

set crowded {}
foreach inst $macros {
    set halo [grow [microns [$inst getBBox]] [expr {$macro_halo - 0.01}]]
    foreach cell $cells {
        if {[overlaps [microns [$cell getBBox]] $halo]} { lappend crowded "[$cell getName] in the halo of [$inst getName]" }
    }
}
result halos [expr {[llength $crowded] == 0}] "[llength $crowded] cells within $macro_halo um of a macro [lrange $crowded 0 2]"

# ORIENTATION
# The side that a macro's signal pins face, from the pins' own shapes.
proc pin_side {inst} {
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    set count [dict create west 0 east 0 south 0 north 0]
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        lassign [microns [$term getBBox]] px0 py0 px1 py1
        if {$px0 == $px1} continue
        set gaps [dict create west [expr {$px0 - $x0}] east [expr {$x1 - $px1}] south [expr {$py0 - $y0}] north [expr {$y1 - $py1}]]
        set nearest [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
        dict incr count $nearest
    }
    lindex [lsort -integer -stride 2 -index 1 -decreasing $count] 0
}

proc role_index {inst} {
    global macro_masters
    set role [lindex $macro_masters [expr {[lsearch $macro_masters [[$inst getMaster] getName]] - 1}]]
    regexp {g_(?:bank|lane)\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> index
    list $role $index
}

set wrong {}
set lane_ys {}
foreach inst $macros {
    lassign [role_index $inst] role index
    if {$role eq "lane"} { lappend lane_ys [lindex [microns [$inst getBBox]] 1] }
}
set lane_channel_y [expr {([tcl::mathfunc::min {*}$lane_ys] + [tcl::mathfunc::max {*}$lane_ys]) / 2}]
foreach inst $macros {
    lassign [role_index $inst] role index
    set side [pin_side $inst]
    switch $role {
        harq { set expected [expr {$index < 4 ? "north" : ($index < 6 ? "east" : "south")}] }
        il { set expected south }
        lane {
            # Lane buffers face their shared channel.
            set expected [expr {[lindex [microns [$inst getBBox]] 1] < $lane_channel_y ? "north" : "south"}]
        }
    }
    if {$side ne $expected} { lappend wrong "$role $index faces $side, not $expected ([$inst getOrient])" }
}
result orientation [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join $wrong {; }] : "every macro's pins face the logic"}]

# Nothing stands within the clearance in front of the pins of the turned HARQ macros.
set blocked {}
foreach inst $macros {
    lassign [role_index $inst] role index
    if {$role ne "harq" || $index < 4 || $index > 5} continue
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    set front [list $x1 $y0 [expr {$x1 + $turned_pin_clearance}] $y1]
    foreach other $macros {
        if {[overlaps [microns [$other getBBox]] $front]} { lappend blocked "[$other getName] in front of harq $index" }
    }
}
result pin_clearance [expr {[llength $blocked] == 0}] "$turned_pin_clearance um in front of HARQ 4 and 5 [lrange $blocked 0 2]"

# PINS
proc pin_box {term} {
    set boxes {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] { lappend boxes [concat [microns $box] [[$box getTechLayer] getName]] }
    }
    return $boxes
}
set misplaced {}
set high {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    foreach box [pin_box $term] {
        lassign $box x0 y0 x1 y1 layer
        if {[above $layer $signal_top]} { lappend high "$name on $layer" }
        if {[string match sym_* $name]} {
            set ok [expr {$y1 <= $notch_y && $y1 >= $notch_y - 1.0 && $x0 >= $notch_x && $x1 <= $notch_x + $egress_pins_length}]
        } else {
            set ok [expr {$x0 <= 0.0 && $y0 >= $west_pins_low && $y1 <= $west_pins_high}]
        }
        if {!$ok} { lappend misplaced "$name at ($x0, $y0)" }
    }
}
result pin_sides [expr {[llength $misplaced] == 0}] "egress on the inner edge, the rest on the west edge [lrange $misplaced 0 3]"

# SCAN CHAINS
# Each chain is traced back from scan_out[i] through buffers and the flops' SCD pins to scan_in[i].
# Every register but the TAP's and the synchronizers' first stages is in exactly one chain, the
# chains differ in length by one flop at most, and every SCE pin follows scan_en.
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return ""
}

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

set broken {}
set lengths {}
set chained [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    while {1} {
        if {$net eq "NULL"} {
            lappend broken "chain $chain has an open"
            break
        }
        if {[llength [lmap term [$net getBTerms] { if {[$term getName] eq "scan_in\[$chain\]"} { set term } else continue }]]} {
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            lappend broken "chain $chain stops at net [$net getName]"
            break
        }
        set inst [$driver getInst]
        if {[$inst findITerm SCD] ne "NULL"} {
            if {[dict exists $chained [$inst getName]]} {
                lappend broken "[$inst getName] is in chains [dict get $chained [$inst getName]] and $chain"
                break
            }
            dict set chained [$inst getName] $chain
            incr length
            set net [[$inst findITerm SCD] getNet]
        } elseif {[is_repeater $inst]} {
            set net [[lindex [lmap term [$inst getITerms] { if {[$term isInputSignal]} { set term } else continue }] 0] getNet]
        } else {
            lappend broken "chain $chain runs through [$inst getName]"
            break
        }
    }
    lappend lengths $length
}

# Registers out of the chains must be clocked by tck, through its tree, or be named as a
# synchronizer's first stage.
set tck_nets [list [[$block findBTerm tck] getNet]]
for {set index 0} {$index < [llength $tck_nets]} {incr index} {
    foreach term [[lindex $tck_nets $index] getITerms] {
        if {[$term isInputSignal] && [is_repeater [$term getInst]]} {
            foreach output [[$term getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ni $tck_nets} { lappend tck_nets [$output getNet] }
            }
        }
    }
}
set outside 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_s?df} $master]} continue
    set name [$inst getName]
    set on_tck [expr {[[$inst findITerm CLK] getNet] in $tck_nets}]
    set first_stage [regexp {\.meta(\$|$)} $name]
    if {[dict exists $chained $name]} {
        if {$on_tck || $first_stage} { lappend broken "$name is chained" }
    } elseif {[$inst findITerm SCD] ne "NULL"} {
        lappend broken "$name is a scan flop out of the chains"
    } elseif {!$on_tck && !$first_stage} {
        lappend broken "$name has no scan flop"
    } else {
        incr outside
    }
}

# SCE pins of scan flops and clock gates, reached from scan_en through buffers
set enabled [dict create]
set pending [list [[$block findBTerm scan_en] getNet] 0]
while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[is_repeater $inst]} {
            set inverting [string match sg13g2_inv* [[$inst getMaster] getName]]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend pending [$output getNet] [expr {$inverted ^ $inverting}] }
            }
        } elseif {[[$term getMTerm] getName] eq "SCE" && !$inverted} {
            dict set enabled [$inst getName] 1
        }
    }
}
foreach inst $cells {
    if {[$inst findITerm SCE] ne "NULL" && ![dict exists $enabled [$inst getName]]} {
        lappend broken "SCE of [$inst getName] does not follow scan_en"
    }
}

set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
result chains [expr {[llength $broken] == 0 && $spread <= 1 && [dict size $chained] > 0}] \
    "$scan_chains chains of [join $lengths {, }] flops, $outside registers left out, [dict size $enabled] SCE pins on scan_en [lrange $broken 0 2]"

# LAYERS
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    set layer [[$via getTopLayer] getName]
                } else {
                    set layer [[$box getTechLayer] getName]
                }
                if {[above $layer $supply_top]} { lappend high "[$net getName] on $layer" }
            }
        }
    } else {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $decoder begin $wire
        while {[$decoder next] != $end_decode} {
            set layer [[$decoder getLayer] getName]
            if {[above $layer $signal_top]} { lappend high "[$net getName] on $layer" }
        }
    }
}
result layers [expr {[llength $high] == 0}] "signals up to $signal_top, grid up to $supply_top [lrange [lsort -unique $high] 0 3]"

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: passed"
