source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] clock_window.tcl]

# MODE
# Functional clocks and resets pass the test muxes, and no clock gate is forced open.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]     ;# scan shift is timed in its own mode

source [file join [file dirname [info script]] ports.tcl]
source [file join [file dirname [info script]] interfaces.tcl]
source [file join [file dirname [info script]] crossings.tcl]
source [file join [file dirname [info script]] multicycle.tcl]
