source [file join [file dirname [info script]] open_placed.tcl]
source [file join [file dirname [info script]] settings floorplan.tcl]

read_def $::env(PLACE_DEF)
read_sdc -mode func $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# PORT BUFFERS
# Every port but the clocks meets a buffer of its own, which placement left out on some.
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
set buffered 0
foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$term getName] in $clock_ports} continue
    set cells [lmap pin [$net getITerms] { $pin getInst }]
    if {[llength $cells] == 1 && [string match sg13g2_buf_* [[[lindex $cells 0] getMaster] getName]]} continue
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_buffer
    incr buffered
}
puts "port buffers: $buffered added"

# Logic that reads an output port's net moves ahead of the port buffer, so that the chip's load
# on the port does not slow the block's own paths.
set moved 0
foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getIoType] ne "OUTPUT" || [$net getSigType] in {POWER GROUND}} continue
    set buffer ""
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { set buffer [$pin getInst] }
    }
    if {$buffer eq "" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        error "port buffers: [$term getName] is not driven by a buffer"
    }
    set inside [[$buffer findITerm A] getNet]
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            $pin disconnect
            $pin connect $inside
            incr moved
        }
    }
}
puts "port buffers: $moved readers of output ports moved ahead of their buffers"

# Setup repair takes out buffers that it finds needless, port buffers too, so they are held.
foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$term getName] in $clock_ports} continue
    foreach pin [$net getITerms] {
        if {[string match sg13g2_buf_* [[[$pin getInst] getMaster] getName]]} {
            [$pin getInst] setDoNotTouch 1
        }
    }
}
detailed_placement
connect_supplies

# CLOCK REGIONS
# The lane buffers close their shared pin channel and the strip north of them, except at their ends
# and at the street between their columns. Where a clock or clock gate reaches some of its sinks
# only across the lane buffers, those sinks hang behind a buffer of their own at the nearest of
# these ways into their region, so that the tree crosses once there instead of once for each
# cluster that the tree builder forms across the lane buffers. The buffers are held while the tree
# is built, which would otherwise move and copy them.
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

proc term_pin {term} {
    get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc clock_buffer {inst} {
    global cts_buffers
    expr {[[$inst getMaster] getName] in $cts_buffers}
}

proc location_of {inst} {
    global dbu
    list [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] yMin] / double($dbu)}]
}

proc buffer_name {buffer} {
    expr {[catch {get_full_name $buffer} name] ? [$buffer getName] : $name}
}

set dbu [[ord::get_db_block] getDefUnits]
set lane_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne [dict get $macro_masters lane]} continue
    set box [$inst getBBox]
    lappend lane_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}
foreach side {left bottom right top} index {0 1 2 3} {
    set edges($side) [lsort -real -unique [lmap box $lane_boxes { lindex $box $index }]]
}
set lane_top [lindex $edges(top) end]
set lane_bottom [lindex $edges(bottom) 0]
set pin_bottom [lindex $edges(top) 0]
set pin_top [lindex $edges(bottom) end]
set openings [list [expr {[lindex $edges(left) 0] - $macro_halo - 10.0}] \
    [expr {([lindex $edges(right) 0] + [lindex $edges(left) end]) / 2}] \
    [expr {[lindex $edges(right) end] + $macro_halo + 10.0}]]

proc place_of {term} {
    global dbu
    lassign [$term getAvgXY] found x y
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# Clock nets go over the lane buffers on Metal5 but can't cross them upright, so a connection is
# barred when both of its L-shaped ways run upright through one.
proc upright_through {x y0 y1} {
    global lane_boxes
    foreach box $lane_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && min($y0, $y1) < $by1 && max($y0, $y1) > $by0} {
            return 1
        }
    }
    return 0
}

proc barred {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    expr {[upright_through $x1 $y0 $y1] && [upright_through $x0 $y0 $y1]}
}

# The way into a barred sink's region: the pin channel, the strip north of the lane buffers or the
# south, entered at the end or street nearest to the driver and the sinks
proc mouth {driver sinks} {
    global openings lane_top lane_bottom pin_bottom pin_top macro_halo
    set y [lindex $sinks 0 1]
    if {$y > $lane_top} {
        set y [expr {$lane_top + $macro_halo + 10.0}]
    } elseif {$y < $lane_bottom} {
        set y [expr {$lane_bottom - $macro_halo - 10.0}]
    } else {
        set y [expr {($pin_bottom + $pin_top) / 2}]
    }
    set best {}
    foreach x $openings {
        set way [expr {abs([lindex $driver 0] - $x)}]
        foreach sink $sinks {
            set way [expr {$way + abs([lindex $sink 0] - $x)}]
        }
        if {$best eq "" || $way < [lindex $best 0]} {
            set best [list $way $x]
        }
    }
    list [lindex $best 1] $y
}

proc region_of {place} {
    global lane_top lane_bottom
    set y [lindex $place 1]
    expr {$y > $lane_top ? "north" : ($y < $lane_bottom ? "south" : "pin")}
}

set region_buffers 0
set region_cells {}
foreach net [[ord::get_db_block] getNets] {
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set from [place_of $driver]
    set barred_sinks [dict create]
    foreach term [$net getITerms] {
        if {![$term isInputSignal] || [[$term getMTerm] getSigType] ne "CLOCK" || [[[$term getInst] getMaster] isBlock]} continue
        set to [place_of $term]
        if {[barred $from $to]} {
            dict lappend barred_sinks [region_of $to] [list $term $to]
        }
    }
    dict for {region sinks} $barred_sinks {
        set buffer [insert_buffer -buffer_cell $region_clock_buffer -load_pins [lmap sink $sinks { term_pin [lindex $sink 0] }] \
            -location [mouth $from [lmap sink $sinks { lindex $sink 1 }]] -buffer_name ${region}_clock -net_name ${region}_clock]
        lappend region_cells [buffer_name $buffer]
        incr region_buffers
    }
}
puts "clock regions: $region_buffers buffers where the ways across the lane buffers open"
detailed_placement
set_dont_touch [get_cells $region_cells]

# CLOCK TREES
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_skew $cts_max_skew -apply_ndr $cts_wire_rule
report_cts
unset_dont_touch [get_cells $region_cells]

# A clock that the tree builder left without a buffer gets one at its port.
foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getSigType] eq "CLOCK" || [[[$term getInst] getMaster] isBlock]} {
            insert_buffer -net [$net getName] -buffer_cell $small_clock_buffer \
                -buffer_name [get_name $clock]_root -net_name [get_name $clock]_root
            break
        }
    }
}

# The tree builder still places some of its own buffers across the lane buffers from their drivers,
# where they branch to a region's buffer and other sinks there. Such a buffer moves to the way into
# its region, and its loads on the driver's side move to the driver's net while the fanout limit
# allows. From the way in it drives along the channel as a region's buffer does, up to 450 um, so
# it gets at least that buffer's size: a buf_2 left there reached 152 ps of clock slew at the
# typical corner, over the 150 ps that sign-off allows.
set region_size [lsearch -exact $cts_buffers $region_clock_buffer]
set region_master [[ord::get_db] findMaster $region_clock_buffer]
set moved_crossings 0
set resized_crossings 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![clock_buffer $inst] || [lsearch -exact $region_cells [$inst getName]] >= 0} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [driver_of $input] eq "NULL"} continue
    set from [place_of [driver_of $input]]
    set to [place_of [$inst findITerm A]]
    if {![barred $from $to]} continue
    set region [region_of $to]
    set apart {}
    foreach term [$output getITerms] {
        if {[$term isInputSignal] && [region_of [place_of $term]] ne $region} {
            lappend apart $term
        }
    }
    if {[llength [$input getITerms]] - 1 + [llength $apart] > $cts_cluster_size} continue
    foreach term $apart {
        $term disconnect
        $term connect $input
    }
    lassign [mouth $from [list $to]] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    if {[lsearch -exact $cts_buffers [[$inst getMaster] getName]] < $region_size} {
        $inst swapMaster $region_master
        incr resized_crossings
    }
    incr moved_crossings
}
detailed_placement
puts "clock regions: $moved_crossings tree buffers moved to the ways across the lane buffers, $resized_crossings of them resized to $region_clock_buffer"

# TRUNKS OFF THE PIN EDGES
# Next to a HARQ or interleaver macro's pin edge, the macro's own nets fill Metal3 and Metal5, and
# tree nets that run along the edge there wind up and down through the layers. Tree buffers that
# drive only other tree buffers are moved out of that band, so that the trunks run beyond it and
# only the leaves reach into it.
set pin_bands {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] || $master eq [dict get $macro_masters lane]} continue
    lassign [lmap value [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]] {
        expr {$value / double($dbu)} }] x0 y0 x1 y1
    switch [$inst getOrient] {
        MX { lappend pin_bands [list $x0 $y1 $x1 [expr {$y1 + $pin_band}] 0 1] }
        R0 { lappend pin_bands [list $x0 [expr {$y0 - $pin_band}] $x1 $y0 0 -1] }
        R90 { lappend pin_bands [list $x1 $y0 [expr {$x1 + $pin_band}] $y1 1 0] }
    }
}
# A place in a pin band moved just beyond it
proc off_pin_edges {x y} {
    global pin_bands
    foreach band $pin_bands {
        lassign $band x0 y0 x1 y1 dx dy
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
        if {$dy > 0} { set y [expr {$y1 + 1.0}] }
        if {$dy < 0} { set y [expr {$y0 - 10.0}] }
        if {$dx > 0} { set x [expr {$x1 + 1.0}] }
        break
    }
    list $x $y
}

set moved_trunks 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![clock_buffer $inst]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} continue
    set trunk 1
    foreach term [$output getITerms] {
        if {[$term isInputSignal] && ![clock_buffer [$term getInst]]} {
            set trunk 0
            break
        }
    }
    if {!$trunk} continue
    set place [location_of $inst]
    lassign [off_pin_edges {*}$place] x y
    if {[list $x $y] eq $place} continue
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    incr moved_trunks
}
detailed_placement
puts "tree trunks: $moved_trunks buffers moved off the macros' pin edges"

# The port budgets count from the mean arrival at the registers once the tree stands.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
estimate_parasitics -placement
report_corners cts_built

# MACRO CLOCKS
# The SRAMs hold their data, mask and address inputs 0.3 to 0.4 ns after the clock edge at the fast
# corner, longer than any register's clock to output, and the tree clocked them about 0.1 ns after
# the registers that feed them, so each such input took hold cells. Every macro's clock gate is
# fed from higher up its tree, through a chain of repeaters of its own from the nearest clock net
# that clocks the gate macro_clock_lead earlier that way. A single wire from there would load the
# upper tree and take a nanosecond over a few millimetres. Writes keep over 4 ns of setup slack,
# and reads gain the lead.

set macro_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        if {![regexp {^[AB]_CLK$} [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} continue
        set driver [driver_of [$term getNet]]
        while {$driver ne "NULL" && [clock_buffer [$driver getInst]]} {
            set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
        }
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $macro_clock_gate} {
            error "macro clock: [$inst getName]/[[$term getMTerm] getName] is not behind a $macro_clock_gate"
        }
        lappend macro_gates [$driver getInst]
    }
}


# The clock nets above a gate, nearest first, each with its arrival and its driver's place
proc ancestors {gate} {
    set found {}
    set net [[$gate findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set term [driver_of $net]
        if {$term eq "NULL" || ![clock_buffer [$term getInst]]} break
        set net [[[$term getInst] findITerm A] getNet]
        lappend found [list $net [get_property [term_pin [driver_of $net]] arrival_max_rise] \
            [location_of [driver_of_inst $net]]]
    }
    return $found
}

proc driver_of_inst {net} {
    [driver_of $net] getInst
}

# PATHS ROUND THE MACROS
# Repeaters laid on a straight line across a macro are legalized to either side of it, and their
# wires then run round it. Chains follow the shortest way on a grid of macro_path_step microns
# instead, in which the macros with their halos, the notch and the die's edge are walls.
set path_step $macro_path_step
set path_columns [expr {int($die_width / $path_step)}]
set path_rows [expr {int($die_height / $path_step)}]
array set wall {}
proc wall_box {x0 y0 x1 y1} {
    global wall path_step path_columns path_rows
    for {set column [expr {max(0, int(ceil($x0 / $path_step - 0.5)))}]} \
        {$column <= min($path_columns - 1, int(floor($x1 / $path_step - 0.5)))} {incr column} {
        for {set row [expr {max(0, int(ceil($y0 / $path_step - 0.5)))}]} \
            {$row <= min($path_rows - 1, int(floor($y1 / $path_step - 0.5)))} {incr row} {
            set wall($column,$row) 1
        }
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    wall_box [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
        [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]
}
wall_box $notch_x $notch_y $die_width $die_height

proc grid_cell {x y} {
    global path_step path_columns path_rows
    list [expr {min($path_columns - 1, max(0, int($x / $path_step)))}] \
        [expr {min($path_rows - 1, max(0, int($y / $path_step)))}]
}

# Steps from the cell of a gate to every open cell, kept in the array named by result
proc path_steps {x y result} {
    global wall path_columns path_rows
    upvar $result steps
    array unset steps
    set start [grid_cell $x $y]
    set steps([join $start ,]) 0
    set front [list $start]
    while {[llength $front]} {
        set next {}
        foreach cell $front {
            lassign $cell column row
            set count [expr {$steps($column,$row) + 1}]
            foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
                set c [expr {$column + $dx}]
                set r [expr {$row + $dy}]
                if {$c < 0 || $r < 0 || $c >= $path_columns || $r >= $path_rows} continue
                if {[info exists wall($c,$r)] || [info exists steps($c,$r)]} continue
                set steps($c,$r) $count
                lappend next [list $c $r]
            }
        }
        set front $next
    }
}

# The reached cell nearest a place, which can lie on a wall's edge
proc reached_cell {steps_name x y} {
    upvar $steps_name steps
    lassign [grid_cell $x $y] column row
    for {set reach 0} {$reach <= 2} {incr reach} {
        set best {}
        for {set c [expr {$column - $reach}]} {$c <= $column + $reach} {incr c} {
            for {set r [expr {$row - $reach}]} {$r <= $row + $reach} {incr r} {
                if {[info exists steps($c,$r)] && ($best eq "" || $steps($c,$r) < $steps([join $best ,]))} {
                    set best [list $c $r]
                }
            }
        }
        if {$best ne ""} {
            return $best
        }
    }
    return {}
}

# Length of the way from the gate of the step array to a place, in microns, or -1
proc path_length {steps_name x y} {
    global path_step
    upvar $steps_name steps
    set cell [reached_cell steps $x $y]
    if {$cell eq ""} {
        return -1
    }
    expr {$steps([join $cell ,]) * $path_step}
}

# Cells of the way from a place back to the gate, keeping a direction as long as it leads there
proc path_cells {steps_name x y} {
    upvar $steps_name steps
    lassign [reached_cell steps $x $y] column row
    set cells [list [list $column $row]]
    set direction {1 0}
    while {$steps($column,$row) > 0} {
        set count $steps($column,$row)
        foreach {dx dy} [concat $direction {1 0 -1 0 0 1 0 -1}] {
            set c [expr {$column + $dx}]
            set r [expr {$row + $dy}]
            if {[info exists steps($c,$r)] && $steps($c,$r) == $count - 1} break
        }
        set direction [list $dx $dy]
        set column $c
        set row $r
        lappend cells [list $column $row]
    }
    return $cells
}

# A chain of buffers from the gate back to the place given, a buffer every macro_clock_spacing
# microns along the way, whose last input is returned. A wire between two repeaters takes the
# shortest way, so where the way turns back along either axis, round a macro, a repeater stands at
# the turn. Repeaters between the ends keep out of the pin bands, as the tree's trunks do.
proc repeater_chain {gate x y steps_name} {
    global macro_clock_buffer macro_clock_spacing path_step
    upvar $steps_name steps
    lassign [location_of $gate] gate_x gate_y
    set cells [lreverse [path_cells steps $x $y]]
    set last [expr {[llength $cells] - 1}]

    set turns {0}
    set sense {0 0}
    for {set index 1} {$index <= $last} {incr index} {
        set move [lmap a [lindex $cells $index] b [lindex $cells [expr {$index - 1}]] { expr {$a - $b} }]
        foreach axis {0 1} {
            set delta [lindex $move $axis]
            if {$delta == 0} continue
            if {[lindex $sense $axis] == -$delta} {
                lappend turns [expr {$index - 1}]
                set sense {0 0}
            }
            lset sense $axis $delta
        }
    }
    lappend turns $last
    set stops {0}
    foreach from [lrange $turns 0 end-1] to [lrange $turns 1 end] {
        set pieces [expr {max(1, int(ceil(($to - $from) * $path_step / $macro_clock_spacing)))}]
        for {set piece 1} {$piece <= $pieces} {incr piece} {
            lappend stops [expr {$from + int(round(double($piece) * ($to - $from) / $pieces))}]
        }
    }

    set pin [get_pins [$gate getName]/CLK]
    foreach stop [lsort -integer -unique $stops] {
        if {$stop == 0} {
            set location [list $gate_x $gate_y]
        } elseif {$stop == $last} {
            set location [list $x $y]
        } else {
            lassign [lindex $cells $stop] column row
            set location [off_pin_edges [expr {($column + 0.5) * $path_step}] [expr {($row + 0.5) * $path_step}]]
        }
        set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins $pin -location $location \
            -buffer_name macro_clock_lead -net_name macro_clock_lead]
        set pin [get_pins [buffer_name $buffer]/A]
    }
    return [[[ord::get_db_block] findInst [buffer_name $buffer]] findITerm A]
}

foreach gate [lsort -unique $macro_gates] {
    set clock_pin [get_pins [$gate getName]/CLK]
    set before [get_property $clock_pin arrival_max_rise]
    set target [expr {$before - $macro_clock_lead}]
    lassign [location_of $gate] gate_x gate_y
    path_steps $gate_x $gate_y steps

    # the nearest net from which a chain of repeaters reaches the gate in time, among those with a
    # load to spare under the fanout limit of 8, or else the one from which it comes earliest
    set chosen {}
    set earliest {}
    foreach candidate [ancestors $gate] {
        lassign $candidate net arrival location
        if {[llength [$net getITerms]] - 1 >= $cts_cluster_size} continue
        lassign $location x y
        set length [path_length steps $x $y]
        if {$length < 0} continue
        set reach [expr {$arrival + max(1, ceil($length / $macro_clock_spacing)) * $macro_clock_stage_delay}]
        if {$earliest eq "" || $reach < [lindex $earliest 0]} {
            set earliest [list $reach $candidate]
        }
        if {$reach <= $target} {
            set chosen $candidate
            break
        }
    }
    if {$earliest eq ""} {
        error "macro clock: no clock net above [$gate getName] has a load to spare"
    }
    if {$chosen eq ""} {
        lassign $earliest reach chosen
        if {$reach >= $before} {
            puts [format "macro clock: %s keeps its tree at %.3f ns" [$gate getName] $before]
            continue
        }
    }
    lassign $chosen net arrival location
    set old_net [[$gate findITerm CLK] getNet]
    set input [repeater_chain $gate {*}$location steps]
    $input disconnect
    $input connect $net

    # a tree buffer left without loads goes
    while {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
        set driver [driver_of_inst $old_net]
        if {![clock_buffer $driver]} break
        set upper [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        set old_net $upper
    }
    estimate_parasitics -placement
    puts [format "macro clock: %s from %.3f to %.3f ns" [$gate getName] $before \
        [get_property $clock_pin arrival_max_rise]]
}
detailed_placement

# CLOCK BALANCE
# clk_cfg is timed as synchronous to clk_core, but the tree builder takes the branch behind its
# clock mux for a root of its own, about 2 ns earlier than the core tree. A chain of buffers
# between the clk_cfg port and the mux brings its mean latency to clk_core's, so that the paths
# between the two clocks need no hold cells. Ahead of the mux the chain leaves the shift mode,
# where tck feeds the same branch, as it was built.
proc mean_latency {clock} {
    set total 0.0
    set pins [all_registers -clock [get_clocks $clock] -clock_pins]
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}

foreach {follower leader} $balanced_clocks {
    set port [get_full_name [lindex [get_property [get_clocks $follower] sources] 0]]
    set root [[[ord::get_db_block] findBTerm $port] getNet]
    set step 0
    while {[mean_latency $leader] - [mean_latency $follower] > $balance_step / 2} {
        if {[incr step] > 40} {
            error "clock balance: $follower still [expr {[mean_latency $leader] - [mean_latency $follower]}] ns ahead of $leader"
        }
        insert_buffer -net [$root getName] -buffer_cell $balance_buffer \
            -buffer_name ${follower}_balance -net_name ${follower}_balance
        estimate_parasitics -placement
    }
    puts [format "clock balance: %d buffers behind %s, mean latency %.3f ns against %.3f ns of %s" \
        $step $port [mean_latency $follower] [mean_latency $leader] $leader]
}

read_shift_mode
estimate_parasitics -placement
report_corners balanced

# REPAIR
# Slew, load and fanout, with scan_en and test_mode buffered too although case analysis holds them.
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# DETAILED PLACEMENT
detailed_placement
check_placement
connect_supplies

# REPORTS
estimate_parasitics -placement
report_corners cts
report_clock_skew > $build/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/cts_hold.rpt
report_design_area
save_stage cts
