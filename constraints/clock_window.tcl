# CLOCK WINDOW BETWEEN CLK_CFG AND CLK_CORE
# The chip may deliver each rising edge of clk_cfg to its pin anywhere from 0.5 ns before to 0.5 ns
# after the matching clk_core edge, at every corner (specification, "Clocking"). The window is an
# uncertainty between the two clocks, in both directions, so that it reaches setup, hold, recovery
# and removal on the paths between them and nothing else. A value between two clocks replaces the
# capture clock's own uncertainty, so each one is the window plus that value: 0.05 ns for hold and
# removal, and the capture clock's setup value for setup and recovery. Sourced by the modes in which
# both clocks run their registers (func and mbist); in shift every register runs on tck.
if {[info exists synthesis_without_window]} return   ;# synthesis reads constraints/synth.sdc
set clock_window 0.5
set_clock_uncertainty -from [get_clocks clk_cfg] -to [get_clocks clk_core] -setup [expr {$clock_window + 0.34}]
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_cfg] -setup [expr {$clock_window + 0.68}]
set_clock_uncertainty -from [get_clocks clk_cfg] -to [get_clocks clk_core] -hold [expr {$clock_window + 0.05}]
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_cfg] -hold [expr {$clock_window + 0.05}]
