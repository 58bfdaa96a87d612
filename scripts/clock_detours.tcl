# openroad -exit scripts/clock_detours.tcl, with DEF naming a routed layout
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings/design.tcl

# LIMITS
# A net is listed when it exceeds both. CLOCK_DETOUR_RATIO and CLOCK_DETOUR_LENGTH override them
# for trials only.
set detour_ratio 1.25          ;# routed length over the Steiner estimate
set detour_length 200.0        ;# um over the estimate, 23 ps behind a buf_4 at the fast corner
if {[info exists ::env(CLOCK_DETOUR_RATIO)]} { set detour_ratio $::env(CLOCK_DETOUR_RATIO) }
if {[info exists ::env(CLOCK_DETOUR_LENGTH)]} { set detour_length $::env(CLOCK_DETOUR_LENGTH) }

foreach lef $lef_files {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# ESTIMATE
# Prim's tree over the points, as its length and each point's parent
proc spanning_tree {xs ys} {
    set parent [lrepeat [llength $xs] 0]
    set x [lindex $xs 0]
    set y [lindex $ys 0]
    set outside {}
    set distance {}
    for {set i 1} {$i < [llength $xs]} {incr i} {
        lappend outside $i
        lappend distance [expr {abs([lindex $xs $i] - $x) + abs([lindex $ys $i] - $y)}]
    }
    lset parent 0 -1
    set total 0.0
    while {[llength $outside]} {
        set nearest 0
        set shortest [lindex $distance 0]
        set k 0
        foreach gap $distance {
            if {$gap < $shortest} {
                set shortest $gap
                set nearest $k
            }
            incr k
        }
        set node [lindex $outside $nearest]
        set outside [lreplace $outside $nearest $nearest]
        set distance [lreplace $distance $nearest $nearest]
        set total [expr {$total + $shortest}]
        set x [lindex $xs $node]
        set y [lindex $ys $node]
        set k 0
        foreach i $outside {
            set gap [expr {abs([lindex $xs $i] - $x) + abs([lindex $ys $i] - $y)}]
            if {$gap < [lindex $distance $k]} {
                lset distance $k $gap
                lset parent $i $node
            }
            incr k
        }
    }
    list $total $parent
}

proc median {a b c} {
    lindex [lsort -real [list $a $b $c]] 1
}

proc half_perimeter {xs ys} {
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}
}

# Two and three pins have the half perimeter of their box as their exact Steiner length. Larger
# nets start from the spanning tree and take, one at a time, the Steiner point that shortens it
# most, tried at the median of each tree node and two of its neighbours. The estimate therefore
# never exceeds the spanning tree.
proc steiner_length {xs ys} {
    if {[llength $xs] < 2} { return 0.0 }
    if {[llength $xs] <= 3} { return [half_perimeter $xs $ys] }
    lassign [spanning_tree $xs $ys] best parent
    while {1} {
        set neighbours [dict create]
        set node 0
        foreach above $parent {
            if {$above >= 0} {
                dict lappend neighbours $node $above
                dict lappend neighbours $above $node
            }
            incr node
        }
        set choice {}
        set shortest $best
        dict for {node around} $neighbours {
            set count [llength $around]
            for {set i 0} {$i < $count - 1} {incr i} {
                for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                    set first [lindex $around $i]
                    set second [lindex $around $j]
                    set x [median [lindex $xs $node] [lindex $xs $first] [lindex $xs $second]]
                    set y [median [lindex $ys $node] [lindex $ys $first] [lindex $ys $second]]
                    set length [lindex [spanning_tree [linsert $xs end $x] [linsert $ys end $y]] 0]
                    if {$length < $shortest - 1e-6} {
                        set shortest $length
                        set choice [list $x $y]
                    }
                }
            }
        }
        if {$choice eq {}} { return $best }
        lappend xs [lindex $choice 0]
        lappend ys [lindex $choice 1]
        lassign [spanning_tree $xs $ys] best parent
    }
}

# ROUTED LENGTH
# The sum runs over the points of each path. dbWire's own length reaches Tcl only as a pointer,
# and it also counts the patches at the pins.
set decoder [odb::dbWireDecoder]
set end_decode 12
proc routed_length {wire} {
    global decoder end_decode dbu
    set length 0
    set previous {}
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $end_decode} {
        switch $opcode {
            0 { set previous {} }
            1 - 2 - 3 { error "a junction in the wire, which the sum does not follow" }
            4 - 5 {
                lassign [$decoder getPoint] x y
                if {$previous ne {}} {
                    set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
                }
                set previous [list $x $y]
            }
        }
    }
    expr {$length / $dbu}
}

# CLOCK NETS
# Pins sit at the centre of their shapes, instance pins and ports alike.
proc centre {box} {
    global dbu
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

set checked 0
set total_wire 0.0
set listed {}
set unrouted {}
set unmeasured {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    incr checked
    set name [$net getName]
    set xs {}
    set ys {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        lassign [centre [$term getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    set pins [llength $xs]

    set wire [$net getWire]
    set routed 0.0
    if {$wire ne "NULL" && [catch {routed_length $wire} routed]} {
        lappend unmeasured "$name: $routed"
        continue
    }
    if {$routed == 0.0 && $pins >= 2} {
        lappend unrouted "$name ($pins pins)"
        continue
    }
    set total_wire [expr {$total_wire + $routed}]

    # No Steiner tree is shorter than the half perimeter, so a net within the limits over that
    # needs no estimate.
    if {$pins >= 2} {
        set bound [half_perimeter $xs $ys]
        if {$routed <= $detour_ratio * $bound || $routed - $bound <= $detour_length} continue
    }
    set estimate [steiner_length $xs $ys]
    set excess [expr {$routed - $estimate}]
    if {$routed > $detour_ratio * $estimate && $excess > $detour_length} {
        set ratio [expr {$estimate > 0 ? [format %.2f [expr {$routed / $estimate}]] : "-"}]
        lappend listed [list $name $pins $routed $estimate $ratio $excess]
    }
}

# REPORT
puts [format "clock detours: listed above %.2f times and %.0f um over the Steiner estimate" \
    $detour_ratio $detour_length]
if {[llength $listed]} {
    puts [format "%-30s %5s %11s %12s %6s %10s" net pins "routed um" "estimate um" ratio "excess um"]
    foreach row [lsort -real -decreasing -index 5 $listed] {
        lassign $row name pins routed estimate ratio excess
        puts [format "%-30s %5d %11.1f %12.1f %6s %10.1f" $name $pins $routed $estimate $ratio $excess]
    }
}
foreach item $unrouted { puts "unrouted clock net $item" }
foreach item $unmeasured { puts "unmeasured clock net $item" }
puts [format "clock detours: %d clock nets, %.0f um of clock wire, %d listed, %d unrouted, %d unmeasured" \
    $checked $total_wire [llength $listed] [llength $unrouted] [llength $unmeasured]]

if {$checked == 0} {
    puts "FAIL clock_detours: no net of $::env(DEF) has USE CLOCK"
    exit 1
}
set faults [expr {[llength $listed] + [llength $unrouted] + [llength $unmeasured]}]
if {$faults} {
    puts [format "FAIL clock_detours: %d detoured, %d unrouted and %d unmeasured clock nets in %s" \
        [llength $listed] [llength $unrouted] [llength $unmeasured] $::env(DEF)]
    exit 1
}
puts "PASS clock_detours: no clock net of $::env(DEF) detours"
