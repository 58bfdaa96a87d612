source [file join [file dirname [info script]] clocks.tcl]
# No clock window: in shift every register runs on tck through the test clock muxes, so no path
# runs between clk_core and clk_cfg.

# MODE
# Every register runs on tck through the test clock muxes. scan_en stays free, so that shift and
# capture are both timed.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ports.tcl]

# PORTS ON THE TEST CLOCK
# Every register runs on tck through the test clock muxes, and the resets come straight from their
# ports, so the tester drives and samples every port on tck with the TAP budget.
source /opt/signoff/sdc.tcl
set test [at_mean_arrival tck]
foreach inputs [list $ingress_in $egress_in $registers_in $tap_in $resets [get_ports scan_en]] {
    set_input_delay {*}$test -max 10.0 $inputs
    set_input_delay {*}$test -min 0.0 $inputs
}
foreach outputs [list $ingress_out $egress_out $registers_out $tap_out] {
    set_output_delay {*}$test -max 10.0 $outputs
    set_output_delay {*}$test -min 0.0 $outputs
}
