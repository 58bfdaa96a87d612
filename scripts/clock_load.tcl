source [file join [file dirname [info script]] .. flow open_placed.tcl]

read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
source $platform/setRC.tcl
extract_corners clock_load

# CLOCK NETS
# Wire and total capacitance of every clock net, from the extraction at each corner, in pF
set nets 0
foreach scene [get_scenes *] {
    set wire([get_name $scene]) 0.0
    set total([get_name $scene]) 0.0
}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    incr nets
    set sta_net [get_nets [$net getName]]
    foreach scene [get_scenes *] {
        set wire([get_name $scene]) [expr {$wire([get_name $scene]) + [$sta_net wire_capacitance $scene max]}]
        set total([get_name $scene]) [expr {$total([get_name $scene]) + [$sta_net capacitance $scene max]}]
    }
}
set report [open $::env(OUT) w]
foreach scene [get_scenes *] {
    set line [format "clock load %s: %d clock nets, wire %.2f pF, wire and pins %.2f pF" [get_name $scene] $nets \
        [expr {$wire([get_name $scene]) * 1e12}] [expr {$total([get_name $scene]) * 1e12}]]
    puts $line
    puts $report $line
}
close $report
