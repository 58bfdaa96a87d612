source [file join [file dirname [info script]] .. flow views open.tcl]
set corner $::env(VIEW_CORNER)
set output $::env(PORT_TIMING)

# The block's own timing at its ports, as a timing model states it: inputs and the clock pins switch
# ideally, each input event and each output delay counts from an edge of one clock at its pin,
# outputs drive the SDC's 20 fF, and no uncertainty applies. The mode's derates stay, and their
# factors go into the table, because the model's checks carry them and its delays do not.
read_corner $corner
read_db $database
read_sdc_without $views/${design}_func.sdc {set_driving_cell set_input_delay set_output_delay set_load} \
    ports_$corner.sdc
set load 0.020
set_load $load [all_outputs]
set_clock_uncertainty 0 [all_clocks]
read_spef $views/${design}_$corner.spef

set derates [dict create]
set sdc [open $work/ports_$corner.sdc]
foreach line [split [read $sdc] \n] {
    if {[regexp {^set_timing_derate (-early|-late) ([0-9.]+)$} $line -> side factor]} {
        dict set derates [string range $side 1 end] $factor
    } elseif {[string match set_timing_derate* $line]} {
        error "the comparison takes one early and one late derate for every delay, not '$line'"
    }
}
close $sdc
if {[dict size $derates] != 2} {
    error "the constraints set no early and late derate"
}

set clocks [get_clocks *]
set clock_ports [lmap clock $clocks { get_full_name [get_property $clock sources] }]
set inputs [lmap port [all_inputs] { if {[get_full_name $port] in $clock_ports} continue; set port }]
set input_names [lmap port $inputs { get_full_name $port }]
set outputs [all_outputs]
set timed_outputs $outputs

# A trace of one input (make model-trace): PORT_TIMING_PORT names it, and PORT_TIMING_OTHERS gives
# the transition in ns that every other input then carries. Only that input's arcs are written, and
# its worst setup path for each edge is reported with the slews.
set traced ""
set others 0
if {[info exists ::env(PORT_TIMING_PORT)] && $::env(PORT_TIMING_PORT) ne ""} {
    set traced $::env(PORT_TIMING_PORT)
    if {$traced ni $input_names} {
        error "no input port '$traced' to trace"
    }
    if {[info exists ::env(PORT_TIMING_OTHERS)]} {
        set others $::env(PORT_TIMING_OTHERS)
    }
    set held [lmap port $inputs { if {[get_full_name $port] eq $traced} continue; set port }]
    if {$others != 0} {
        set_input_transition $others $held
    }
    set inputs [get_ports $traced]
    set timed_outputs {}
}
foreach clock $clocks {
    set_input_delay 0 -clock $clock -add_delay $inputs
    set_output_delay 0 -clock $clock -add_delay $outputs
}
# A model's arc joins a port to one clock, so paths between clocks are left out.
set_clock_groups -asynchronous {*}[concat {*}[lmap clock $clocks { list -group $clock }]]

# The clock and edge that a path's tag names, as {clock rise|fall}, and the clock that a path ends
# on, empty where it ends on no clock (a reset bypass into a clock mux, say)
proc launch {end} {
    if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^])} [[$end path] tag] -> clock mark]} {
        error "no clock edge in the tag '[[$end path] tag]'"
    }
    list $clock [expr {$mark eq "^" ? "rise" : "fall"}]
}

proc target {end} {
    set clock [$end target_clk]
    if {$clock in {"" NULL}} {
        return ""
    }
    return [get_name $clock]
}

proc ns {seconds} {
    format %.5f [expr {$seconds * 1e9}]
}

# The worst value of each arc: the largest setup, hold and late clock-to-output time, and the smallest
# early clock-to-output time
set table [dict create]
proc keep {key value side} {
    global table
    if {![dict exists $table $key] || ($side eq "max") == ($value > [dict get $table $key])} {
        dict set table $key $value
    }
}

# INPUTS
# The end of each edge's largest setup time, for the trace
set worst_end [dict create]

# Setup is the data arrival plus the setup time less the capturing clock's latency, and hold the
# latency plus the hold time less the arrival, for paths whose event and register share a clock.
# Recovery and removal at asynchronous pins count as setup and hold. The latency is taken from the
# capturing edge, because a path under set_max_delay -ignore_clock_latency reports none of its own.
foreach port $inputs {
    foreach edge {rise fall} {
        foreach side {max min} {
            set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 100000 \
                -endpoint_path_count 1]
            foreach end $ends {
                if {[$end is_unconstrained]} continue
                lassign [launch $end] clock
                if {[target $end] ne $clock} continue
                set target [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
                if {[$end is_output_delay]} {
                    keep [list [get_full_name $port] $clock combinational_$side $edge] \
                        [ns [$end data_arrival_time]] $side
                    continue
                }
                set arrival [$end data_arrival_time]
                set latency [expr {[$end target_clk_arrival] - [$end target_clk_time]}]
                if {$side eq "max"} {
                    set setup [ns [expr {$arrival + [$end margin] - $latency}]]
                    keep [list [get_full_name $port] $clock setup_$target $edge] $setup max
                    if {![dict exists $worst_end $edge] || $setup > [lindex [dict get $worst_end $edge] 0]} {
                        dict set worst_end $edge [list $setup [get_full_name [$end pin]]]
                    }
                } else {
                    keep [list [get_full_name $port] $clock hold_$target $edge] \
                        [ns [expr {$latency + [$end margin] - $arrival}]] max
                }
            }
        }
    }
}

# OUTPUTS
# Clock to output counts from the launching edge at the clock pin.
foreach port $timed_outputs {
    foreach edge {rise fall} {
        foreach side {max min} {
            set ends [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 100000 \
                -endpoint_path_count 100000]
            foreach end $ends {
                if {[$end is_unconstrained]} continue
                lassign [launch $end] clock launch_edge
                if {[target $end] ne $clock} continue
                if {[get_full_name [$end startpoint]] in $input_names} continue
                set waveform [[$end source_clk] waveform]
                set edge_time [lindex $waveform [expr {$launch_edge eq "rise" ? 0 : 1}]]
                set arc [expr {$launch_edge eq "rise" ? "rising_edge" : "falling_edge"}]
                keep [list [get_full_name $port] $clock ${arc}_$side $edge] \
                    [ns [expr {[$end data_arrival_time] - $edge_time}]] $side
            }
        }
    }
}

if {$traced ne ""} {
    dict for {edge worst} $worst_end {
        lassign $worst setup end
        puts "trace: $traced ($edge), every other input at a transition of $others ns: setup $setup ns at $end"
        report_checks -${edge}_from $inputs -to $end -path_delay max -format full \
            -fields {slew cap input_pins} -digits 5
    }
}

set file [open $output w]
puts $file [format "# corner %s, output load %s pF, derate early %s late %s, times in ns%s" \
    $corner $load [dict get $derates early] [dict get $derates late] \
    [expr {$traced eq "" ? "" : ", input $traced alone, the others at a transition of $others ns"}]]
foreach key [lsort [dict keys $table]] {
    puts $file "[join $key] [dict get $table $key]"
}
close $file
puts "port timing: [dict size $table] arcs of [llength $inputs] inputs and [llength $timed_outputs] outputs"
