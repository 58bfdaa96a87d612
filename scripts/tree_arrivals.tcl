source [file join [file dirname [info script]] .. flow open_placed.tcl]
source [file join [file dirname [info script]] .. flow settings route.tcl]

set from_pattern [expr {[info exists ::env(FROM)] ? $::env(FROM) : "u_turbo_setup.*"}]
set to_pattern [expr {[info exists ::env(TO)] ? $::env(TO) : {g_lane\[1\]*}}]
set path_count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 20}]

read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
read_shift_mode
source $platform/setRC.tcl
set_routing_layers -signal $route_layers -clock $clock_layers

# PARASITICS
# A database saved after global routing is routed in detail with the route stage's settings, which
# gives the layout that the first routed repair round starts from. The router's thread count is
# the one that it was started with.
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set routed 0
set guided 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
    if {!$guided && [llength [$net getGuides]]} {
        set guided 1
    }
}
if {!$routed && $guided} {
    detailed_route -output_drc $build/tree_arrivals_drc.rpt -bottom_routing_layer $route_bottom \
        -top_routing_layer $route_top -droute_end_iter $route_iterations -verbose 0
    set routed 1
}
if {$routed} {
    extract_corners tree_arrivals
    set parasitics "extracted from detailed routes"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

set report [open $::env(OUT) w]
proc say {line} {
    global report
    puts $line
    puts $report $line
}
say "database $::env(ODB), parasitics $parasitics"
report_corners tree_arrivals

# PATH TEXT
# Arrivals along both clock paths of one check, read from the expanded report: the launch side up to
# the data arrival, then the capture side, each as a list of pin, cell, load, slew and arrival (pF, ns).
# The pins themselves are kept by name for the stages below.
set pin_objects [dict create]

proc check_points {path scene} {
    global pin_objects
    foreach pin [concat [[$path path] pins] [[$path target_clk_path] pins]] {
        dict set pin_objects [get_full_name $pin] $pin
    }
    with_output_to_variable text {
        report_checks -from [get_property $path startpoint] -to [get_property $path endpoint] \
            -path_delay min -scenes $scene -format full_clock_expanded -fields {cap slew input_pin} -digits 4
    }
    set side launch
    set points [dict create launch {} capture {}]
    foreach line [split $text \n] {
        if {[string match "*data arrival time*" $line]} {
            set side capture
            continue
        }
        if {![regexp {^([-0-9. ]+)[\^v]\s+(\S+)\s+\((\S+)\)$} $line -> numbers pin cell]} continue
        set load -
        if {[llength $numbers] == 4} {
            set numbers [lassign $numbers load]
        }
        lassign $numbers slew - time
        dict lappend points $side [list $pin $cell $load $slew $time]
    }
    if {![llength [dict get $points capture]]} {
        error "no capture clock path in the report of [get_full_name [get_property $path endpoint]]"
    }
    return $points
}

proc arrival_at {points pin} {
    foreach point $points {
        if {[lindex $point 0] eq $pin} {
            return [lindex $point end]
        }
    }
    error "no arrival at $pin"
}

# the clock points up to the register's clock pin
proc clock_part {points clock_pin} {
    set part {}
    foreach point $points {
        lappend part $point
        if {[lindex $point 0] eq $clock_pin} {
            return $part
        }
    }
    error "$clock_pin is not on the clock path"
}

proc clock_pin_name {register} {
    foreach pin [get_pins -of_objects $register -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
            return [get_full_name $pin]
        }
    }
    error "[get_full_name $register] has no clock pin"
}

# STAGES
# A stage is a cell of the clock path with the net that it drives, up to the next cell's input.
proc microns {value} {
    global dbu
    format %.0f [expr {$value / $dbu}]
}

proc net_facts {pin_name} {
    global pin_objects
    net_facts_of [[sta::sta_to_db_pin [dict get $pin_objects $pin_name]] getNet]
}

proc net_facts_of {net} {
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
        set box [$pin getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wire [$net getWire]
    list [expr {[llength [$net getITerms]] - 1}] [microns $span] [expr {$wire eq "NULL" ? "-" : [microns [$wire getLength]]}]
}

proc print_stages {points other_points first} {
    global pin_objects
    say [format "    %-50s %-15s %6s %6s %3s %6s %6s %6s %6s %6s %6s %6s" cell master x y fo span wire load \
        slew fast stage slow]
    set count [llength $points]
    for {set index $first} {$index < $count} {incr index} {
        lassign [lindex $points $index] pin cell - slew time
        if {$cell eq "in"} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects [dict get $pin_objects $pin]]]
        set box [$inst getBBox]
        set name [file dirname $pin]
        set output [lindex $points $index+1]
        if {$output eq "" || [file dirname [lindex $output 0]] ne $name} {
            say [format "    %-50s %-15s %6s %6s %3s %6s %6s %6s %6.3f %6.3f %6s %6.3f" $name $cell \
                [microns [$box xMin]] [microns [$box yMin]] - - - - $slew $time - [arrival_at $other_points $pin]]
            continue
        }
        lassign [net_facts [lindex $output 0]] fanout span length
        say [format "    %-50s %-15s %6s %6s %3d %6s %6s %6.3f %6.3f %6.3f %6.3f %6.3f" $name $cell \
            [microns [$box xMin]] [microns [$box yMin]] $fanout $span $length [lindex $output 2] $slew $time \
            [expr {[lindex $points $index+2 end] - $time}] [arrival_at $other_points $pin]]
        incr index
    }
}

# PATHS
set from [get_cells $from_pattern]
set to [get_cells $to_pattern]
if {![llength $from] || ![llength $to]} {
    error "no cell matches $from_pattern or $to_pattern"
}
foreach scene {fast slow} {
    set ends [find_timing_paths -from $from -to $to -path_delay min -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach end $ends {
        set total [expr {$total + [get_property $end slack]}]
    }
    say [format "%s: %d ends from %s to %s below zero hold slack, total %.3f ns" $scene [llength $ends] \
        $from_pattern $to_pattern $total]
}

set paths [find_timing_paths -from $from -to $to -path_delay min -scenes fast -group_path_count $path_count \
    -endpoint_path_count 1]
if {![llength $paths]} {
    error "no hold check from $from_pattern to $to_pattern"
}
say ""
say "worst $path_count ends at the fast corner, arrivals at the clock pins in ns, slow corner beside"
say [format "%-8s %-8s %-8s %-8s %-8s %-8s %-8s %-8s %-4s %-4s %s" slack launch capture data \
    slow_slk s_launch s_capt s_data l_id c_id "start -> end"]
set clock_paths [dict create]
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set start_clock_pin [clock_pin_name [get_cells -of_objects [get_property $path startpoint]]]
    set end_pin [get_full_name [get_property $path endpoint]]
    set end_clock_pin [clock_pin_name [get_cells -of_objects [get_property $path endpoint]]]
    set figures {}
    foreach scene {fast slow} {
        set check [lindex [find_timing_paths -from [get_property $path startpoint] -to [get_property $path endpoint] \
            -path_delay min -scenes $scene] 0]
        set points [check_points $check $scene]
        set launch [arrival_at [dict get $points launch] $start_clock_pin]
        set capture [arrival_at [dict get $points capture] $end_clock_pin]
        set data [expr {[arrival_at [dict get $points launch] $end_pin] - $launch}]
        lappend figures [get_property $check slack] $launch $capture $data
        dict set points_of $scene $points
    }
    set ids {}
    foreach {side clock_pin} [list launch $start_clock_pin capture $end_clock_pin] {
        set part [clock_part [dict get $points_of fast $side] $clock_pin]
        set key [lmap point $part { lindex $point 0 }]
        if {![dict exists $clock_paths $key]} {
            set id [string index $side 0][expr {[dict size $clock_paths] + 1}]
            dict set clock_paths $key [list $id $part [clock_part [dict get $points_of slow $side] $clock_pin]]
        }
        lappend ids [lindex [dict get $clock_paths $key] 0]
    }
    say [format "%-8.3f %-8.3f %-8.3f %-8.3f %-8.3f %-8.3f %-8.3f %-8.3f %-4s %-4s %s -> %s" {*}$figures {*}$ids \
        $start $end_pin]
}

# CLOCK PATHS
# Each clock path above once, from the root: cell, place of its corner, fanout, the half perimeter of
# the pins of the net that it drives and the routed wire (um), the load (pF), the slew at its input,
# arrival at its input and the stage's delay at the fast corner, and the arrival at the slow one.
# Launch paths take early and capture paths late arrivals, with the derates, as the hold check does.
# A path that leaves one printed before on the same side starts at the stage where they part.
set printed {}
dict for {key path} $clock_paths {
    lassign $path id fast_points slow_points
    set shared 0
    set shared_id ""
    foreach {other_id other_key} $printed {
        if {[string index $other_id 0] ne [string index $id 0]} continue
        set length 0
        while {$length < [llength $key] && [lindex $key $length] eq [lindex $other_key $length]} {
            incr length
        }
        if {$length > $shared} {
            set shared $length
            set shared_id $other_id
        }
    }
    lappend printed $id $key
    say ""
    if {$shared_id eq ""} {
        say "clock path $id to [lindex $key end]"
        print_stages $fast_points $slow_points 0
    } else {
        set first [expr {max(0, $shared - 2)}]
        say "clock path $id to [lindex $key end], as $shared_id up to [file dirname [lindex $key $first]]"
        print_stages $fast_points $slow_points $first
    }
}

# DETOURS
# Clock nets whose routed wire is over 1.5 times the half perimeter of their pins and 300 um longer,
# with the clock pins of registers and macros below them
proc sinks_below {net} {
    set count 0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set below ""
        foreach other [[$pin getInst] getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
                set below [$other getNet]
            }
        }
        incr count [expr {$below eq "" ? 1 : [sinks_below $below]}]
    }
    return $count
}

if {$routed} {
    say ""
    say [format "%-36s %-50s %3s %6s %6s %6s" "clock net routed round about" driver fo span wire sinks]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
                break
            }
        }
        if {$driver eq ""} continue
        lassign [net_facts_of $net] fanout span length
        if {$length > 1.5 * $span && $length > $span + 300} {
            say [format "%-36s %-50s %3d %6s %6s %6d" [$net getName] $driver $fanout $span $length [sinks_below $net]]
        }
    }
}

# CHANNEL
# The clock nets whose global routes run north or south through a region {x1 y1 x2 y2} in um, such
# as the channel between two columns of macros, with the part of the region that they cross
if {[info exists ::env(CHANNEL)]} {
    lassign [lmap value $::env(CHANNEL) { expr {round($value * $dbu)} }] left bottom right top
    say ""
    say "clock nets through $::env(CHANNEL) on vertical layers, global route"
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set low {}
        set high {}
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getDirection] ne "VERTICAL"} continue
            set box [$guide getBox]
            if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= $bottom || [$box yMin] >= $top} continue
            if {[$box yMax] - [$box yMin] <= [$box xMax] - [$box xMin]} continue
            lappend low [expr {max([$box yMin], $bottom)}]
            lappend high [expr {min([$box yMax], $top)}]
        }
        if {[llength $low]} {
            say [format "    %-36s y %s to %s" [$net getName] [microns [tcl::mathfunc::min {*}$low]] \
                [microns [tcl::mathfunc::max {*}$high]]]
        }
    }
}

# CLOCK NETS
# Every clock net with its driver, place and loads, so that two trees can be compared line by line
if {[info exists ::env(TREE)]} {
    set tree [open $::env(TREE) w]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver -
        set loads {}
        foreach pin [$net getITerms] {
            set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
            if {[$pin isOutputSignal]} {
                set inst [$pin getInst]
                set driver [format "%s %s %.1f %.1f" $name [[$inst getMaster] getName] \
                    [expr {[[$inst getBBox] xMin] / $dbu}] [expr {[[$inst getBBox] yMin] / $dbu}]]
            } else {
                lappend loads $name
            }
        }
        set wire [$net getWire]
        set length [expr {$wire eq "NULL" ? "-" : [format %.0f [expr {[$wire getLength] / $dbu}]]}]
        puts $tree "[$net getName] | $driver | [llength $loads] | $length | [lsort $loads]"
    }
    close $tree
    say ""
    say "clock nets written to $::env(TREE)"
}
close $report
