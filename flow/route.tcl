source [file join [file dirname [info script]] open_placed.tcl]
source [file join [file dirname [info script]] settings route.tcl]

read_db $build/cts.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal $route_layers -clock $clock_layers

# GLOBAL ROUTE
# Overflow that the rounds cannot clear stops the stage.
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing

# CONSTRAINTS
# The port budgets' reference register is the one nearest the mean clock arrival when the
# constraints are read, so they are read once the tree has its global routes. Read before, without
# wires, they chose a register 28 ps later than sign-off's at the fast corner, and the routed rounds
# took the shift mode's port hold 15 ps better than sign-off.
read_sdc -mode func $::env(SDC)
read_shift_mode
estimate_parasitics -global_routing
report_corners global_route

# REPAIR ON GLOBAL ROUTES
# Detailed routes come out longer than global ones where nets find a channel closed, so slew and
# load keep a margin. Hold waits for the detailed routes: global routes of clock trunks near the
# inner corner can take detours that detailed routing does not, and hold repair on them once added
# 7,700 needless delay cells.
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -setup -setup_margin $routed_setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners global_route_repaired

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement
connect_supplies
save_stage global_route

# DETAILED ROUTE
set_thread_count $route_threads
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
    -droute_end_iter $route_iterations -verbose 1

# REPAIR ON ROUTED WIRES
# Detailed routes leave some nets longer than their global routes, past their slew, load and hold
# limits. The routes of a round can leave a few new hold misses, so another round follows while hold
# fails. Each round's database is written before extraction, which drops the router's patches.
extract_corners route_first
report_corners route_first
for {set round 1} {$round <= $routed_rounds} {incr round} {
    repair_routed route_repair_$round
    save_stage route
    extract_corners route
    report_corners route
    if {[tcl::mathfunc::min {*}[lmap scene [get_scenes *] { sta::worst_slack_scene $scene min }]] >= 0} break
}

# REPORTS
set antennas [check_antennas -report_file $build/route_antenna.rpt]
puts "antenna violations: $antennas"
report_wire_length -summary -detailed_route
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/route_hold.rpt
