source [file join [file dirname [info script]] settings design.tcl]
source [file join [file dirname [info script]] settings cts.tcl]
set build $::env(FLOW_BUILD)

# LIBRARIES
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
foreach lef $lef_files {
    read_lef $lef
}

# The cuts' resistance as the technology LEF gives it, before the platform's estimates replace it
set cut_resistance {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        lappend cut_resistance [$layer getName] [$layer getResistance]
    }
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
}

# Supplies of the cells that the later stages add
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

# MODES
# Repairs see the shift mode beside the functional one, each at both corners, so that the shift
# paths between neighbouring flops and the TAP crossings, timed only in shift, get their hold cells
# too. With two scenes in a mode, the queries in the constraints take the first scene, which
# STA-1556 would report on every read.
suppress_message STA 1556

proc read_shift_mode {} {
    global slow_libs fast_libs
    set_mode shift
    define_scene shift_slow -mode shift -liberty $slow_libs
    define_scene shift_fast -mode shift -liberty $fast_libs
    read_sdc -mode shift $::env(SHIFT_SDC)
    set_mode func
}

# Worst setup and hold slack, their totals and the hold ends below zero in each scene, in ns,
# printed and kept in STAGE_timing.txt.
proc report_corners {stage} {
    global build
    set summary [open $build/${stage}_timing.txt w]
    foreach scene [get_scenes *] {
        set hold_misses [llength [find_timing_paths -path_delay min -scenes $scene -slack_max 0 \
            -group_path_count 1000000 -endpoint_path_count 1]]
        set line [format "%s %s: setup WNS %.3f TNS %.2f, hold WNS %.3f TNS %.2f, %d hold ends below zero" \
            $stage [get_name $scene] \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}] $hold_misses]
        puts $line
        puts $summary $line
    }
    close $summary
}

# EXTRACTION
# Routed wires are extracted as sign-off extracts them: the cuts' resistance from the technology
# LEF, couplings kept, and the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast
# one. The platform's estimates with plain extraction read hold at the fast corner 61 ps better
# and setup at the slow one 0.1 ns better than sign-off.
proc extract_corners {name} {
    global build platform cut_resistance
    foreach {layer ohms} $cut_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/$name.spef
    foreach scene [get_scenes *] {
        set scale [expr {[string match *fast [get_name $scene]] ? 0.88 : 1.12}]
        exec sed "s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $build/$name.spef > $build/${name}_scene.spef
        read_spef -corner [get_name $scene] $build/${name}_scene.spef
    }
    file delete $build/$name.spef $build/${name}_scene.spef
}

# ROUTED REPAIR
# A round of repairs on a routed design, with the routing settings read: only new and resized cells
# move, and only nets whose pins were added, removed or moved are routed again.
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap term [$net getITerms] {
            list [[$term getInst] getName] {*}[[$term getInst] getLocation]
        }]]
    }
    return $pins
}

# Hold repair on routed wires takes the tool set's own options where its make include gives them.
set hold_repair_options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : ""}]

proc repair_routed {name} {
    global build routed_hold_margin routed_setup_margin repair_margin antenna_diode antenna_margin \
        route_threads route_bottom route_top route_iterations hold_repair_options
    set block [ord::get_db_block]
    set cells_before [cell_states]
    set pins_before [net_pins]

    global_route -start_incremental
    repair_design -slew_margin $repair_margin -cap_margin $repair_margin
    repair_timing -setup -setup_margin $routed_setup_margin
    repair_timing -hold -hold_margin $routed_hold_margin {*}$hold_repair_options

    set held {}
    foreach inst [$block getInsts] {
        set cell [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $cell]
            && [dict get $cells_before $cell] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement
    connect_supplies

    set changed 0
    dict for {net_name pins} [net_pins] {
        if {[dict exists $pins_before $net_name] && [dict get $pins_before $net_name] eq $pins} continue
        set net [$block findNet $net_name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
    puts "$name: [expr {[llength [$block getInsts]] - [llength $held]}] cells new or changed, $changed nets to route again"
    global_route -end_incremental

    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    set_thread_count $route_threads
    detailed_route -output_drc $build/${name}_drc.rpt -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
        -droute_end_iter $route_iterations -verbose 1
}
