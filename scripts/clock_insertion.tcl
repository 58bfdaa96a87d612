set corner $::env(INSERTION_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# LIBRARIES
# The kit's SRAMs have their fast view at -55 C only, which stands in for -40 C.
set macro_corner [string map {m40C m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach master {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${master}_$macro_corner.lib
}

# LAYOUT, PARASITICS, CONSTRAINTS
read_db $::env(INSERTION_ODB)
read_spef $::env(INSERTION_SPEF)
set ::clock_tree_built 1
read_sdc $::env(INSERTION_SDC)
# a case file read after the constraints, which widens the window to show that the check fails
if {[info exists ::env(INSERTION_CASE_SDC)]} {
    read_sdc $::env(INSERTION_CASE_SDC)
}

# Latency of the rising edge at a register's clock pin, midway between the early and late arrival,
# so that the 5% derates cancel. A register clocked through an inverter sees the source's falling
# edge, which is taken from its own time. Every clock here has the default waveform.
proc latency {pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) ([\^v])\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock edge early late]} continue
        set edge_time [expr {$edge eq "^" ? 0.0 : [get_property [get_clocks $clock] period] / 2.0}]
        return [list $clock [expr {($early + $late) / 2.0 - $edge_time}]]
    }
    return {}
}

proc summary {values} {
    set sorted [lsort -real $values]
    list [llength $values] [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

proc is_plain_register {pin} {
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} { return 0 }
    expr {![string match sg13g2_*lgcp* [get_property $cell ref_name]]}
}

proc clock_pin_of {pin} {
    set found {}
    foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
        if {[sta::is_clock $input]} { lappend found $input }
    }
    return $found
}

# EVERY REGISTER
# The port budgets count from the mean over these.
set all_latencies {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![is_plain_register $pin]} continue
    set found [latency $pin]
    if {$found ne ""} { dict lappend all_latencies {*}$found }
}

# PORT REGISTERS
# Registers that capture from an input or launch to an output of each interface in the functional
# mode, with the port groups of the constraints. The scan ports carry nothing outside the shift mode,
# and inputs that no register reads are listed.
set interfaces {
    ingress   {ingress_in ingress_out}
    egress    {egress_in egress_out}
    registers {registers_in registers_out}
    tap       {tap_in tap_out}
}
set port_latencies {}
set untimed {}
dict for {interface groups} $interfaces {
    set registers {}
    foreach group $groups {
        foreach port [set ::$group] {
            if {[string match scan_* [get_full_name $port]]} continue
            if {[get_property $port direction] eq "input"} {
                set ends [find_timing_paths -from $port -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint]
                set pins [lmap end $ends { get_property $end endpoint_clock_pin }]
            } else {
                set ends [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
                set pins [lmap end $ends { clock_pin_of [get_property [lindex [get_property $end points] 0] pin] }]
            }
            if {![llength $ends]} { lappend untimed [get_full_name $port] }
            foreach pin $pins {
                if {[llength $pin] != 1 || ![is_plain_register $pin]} continue
                dict set registers [get_full_name $pin] $pin
            }
        }
    }
    if {![dict size $registers]} { error "$corner: no register at the $interface ports" }
    dict for {name pin} $registers {
        set found [latency $pin]
        if {$found eq ""} { error "$corner: no rising clock arrival at $name" }
        dict lappend port_latencies [list [lindex $found 0] $interface] [lindex $found 1]
        dict lappend port_latencies [list [lindex $found 0] all] [lindex $found 1]
    }
}

# REPORT
set report [open $::env(INSERTION_REPORT) w]
set header [format "%-16s %-9s %-10s %9s %8s %8s %8s %14s" corner clock interface registers min mean max "mean of all"]
puts $header
puts $report $header
foreach clock {clk_core clk_cfg tck} {
    if {![dict exists $all_latencies $clock]} { error "$corner: no register of $clock" }
    lassign [summary [dict get $all_latencies $clock]] all_count - reference
    foreach key [lsort [dict keys $port_latencies [list $clock *]]] {
        lassign [summary [dict get $port_latencies $key]] count low mean high
        set line [format "%-16s %-9s %-10s %9d %8.3f %8.3f %8.3f %8.3f of %d" $corner $clock [lindex $key 1] \
            $count $low $mean $high $reference $all_count]
        puts $line
        puts $report $line
    }
}
# BETWEEN CLK_CORE AND CLK_CFG
# Worst slack of each class of path between the two synchronous clocks, with the clock window of the
# constraints applied: reset catches (recovery and removal at a register's reset or set pin), scan
# links (a chain's step into a scan flop's SCD pin, which the functional modes time too), writes of
# the register file into the core, and status of the core into the register file. Each path that
# misses goes into the report with its start and end. Paths inside one clock follow for comparison.
proc path_class {from end_pin} {
    if {[regexp {/(RESET_B|SET_B)$} $end_pin]} { return "reset catches" }
    if {[regexp {/SCD$} $end_pin]} { return "scan links" }
    if {$from eq "clk_cfg"} { return "register writes into the core" }
    return "status into the register file"
}
set classes {}
set misses {}
foreach {from to} {clk_core clk_cfg clk_cfg clk_core} {
    foreach side {max min} {
        set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
            -group_path_count 1000000 -endpoint_path_count 1]
        if {![llength $ends]} { error "$corner: no path from $from to $to" }
        foreach end $ends {
            set end_pin [get_full_name [get_property $end endpoint]]
            set start_pin [get_full_name [get_property $end startpoint]]
            set slack [get_property $end slack]
            set key [list [path_class $from $end_pin] $from $to [expr {$side eq "max" ? "setup" : "hold"}]]
            if {![dict exists $classes $key] || $slack < [lindex [dict get $classes $key] 0]} {
                dict set classes $key [list $slack [expr {[dict exists $classes $key] ? [lindex [dict get $classes $key] 1] : 0}]]
            }
            if {$slack < 0} {
                dict set classes $key [lreplace [dict get $classes $key] 1 1 [expr {[lindex [dict get $classes $key] 1] + 1}]]
                lappend misses [format "%s %-5s %8.3f %s -> %s" $corner [lindex $key 3] $slack $start_pin $end_pin]
            }
        }
    }
}
foreach key [lsort [dict keys $classes]] {
    lassign $key class from to check
    lassign [dict get $classes $key] slack count
    set line [format "%s %s to %s, %s: %s slack %.3f ns, %d ends below zero" $corner $from $to $class $check \
        $slack $count]
    puts $line
    puts $report $line
}
foreach line $misses {
    puts $report "miss: $line"
}
foreach clock {clk_core clk_cfg} {
    set slacks {}
    foreach side {max min} {
        # one path for each path group (the clock's and the asynchronous one): the least of them
        set ends [find_timing_paths -from [get_clocks $clock] -to [get_clocks $clock] -path_delay $side -group_path_count 1]
        if {![llength $ends]} { error "$corner: no path from $clock to $clock" }
        lappend slacks [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
    }
    set line [format "%s %s to %s: setup slack %.3f ns, hold slack %.3f ns" $corner $clock $clock {*}$slacks]
    puts $line
    puts $report $line
}

set verdict [expr {[llength $misses] ? "FAIL clock window: $corner, [llength $misses] path ends below zero" \
    : "PASS clock window: $corner, every class between clk_core and clk_cfg at 0 or better"}]
puts $verdict
puts $report $verdict

if {[llength $untimed]} {
    set line "$corner: no timed path at [join $untimed {, }]"
    puts $line
    puts $report $line
}
close $report
