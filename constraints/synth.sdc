# SYNTHESIS
# Synthesis maps for setup with the functional constraints but without the clock window between
# clk_core and clk_cfg. The window moves hold, which synthesis does not repair, and the setup of
# paths between the two clocks, which keep 5 ns of slack or more; read by synthesis it still changed
# the mapping throughout the netlist. Without it the netlist stays the one of release 1.1, and the
# layout stages and sign-off, which read constraints/func.sdc, hold the window.
set synthesis_without_window 1
source [file join [file dirname [info script]] func.sdc]
