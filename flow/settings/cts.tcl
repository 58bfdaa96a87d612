# CORNERS
# Setup is repaired at the slow corner and hold at both. The kit gives its SRAMs a fast view at
# -55 C only, which stands in for -40 C.
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach {role master} $macro_masters {
    lappend fast_libs $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set port_buffer sg13g2_buf_4

# CLOCK TREE
# The Liberty fanout limit of 8 holds on clock nets too, so clusters at the leaves stay at 8.
set cts_cluster_size 8
set cts_cluster_diameter 60.0
set cts_max_skew 0.15          ;# ns, half the 300 ps that port registers may lie from the mean
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
# Trunks with double width and spacing took detours of up to 2 mm round the crowded inner corner,
# so the tree keeps the default rule.
set cts_wire_rule none
set small_clock_buffer sg13g2_buf_4
set region_clock_buffer sg13g2_buf_8
set pin_band 100.0            ;# um beside a macro's pin edge that tree trunks keep out of

# REPAIR
set setup_margin 0.2           ;# ns, for the wires that routing adds
set hold_margin 0.1            ;# ns, which hold into the SRAM pins needs at sign-off

# CLOCK BALANCE
set balanced_clocks {clk_cfg clk_core}   ;# follower, leader
set balance_buffer sg13g2_buf_4
set balance_step 0.12          ;# ns, about one buffer of the chain at the slow corner

# MACRO CLOCKS
# The lead at the slow corner is about 0.45 ns at the fast one: the SRAMs' hold of up to 0.41 ns
# and the uncertainty of 0.05 ns, less a register's 0.14 ns clock to output, and 0.1 ns for the
# spread of the launching registers.
set macro_clock_gate sg13g2_slgcp_1
set macro_clock_lead 1.0       ;# ns at the slow corner
# Chains to the far macros start at the core clock mux, so the distance bounds their lead. buf_8
# every 500 um gave them 0.5 to 0.9 ns, buf_16 every 1,000 um 0.75 to 1.0 ns.
set macro_clock_buffer sg13g2_buf_16
set macro_clock_spacing 1000.0 ;# um between repeaters
set macro_clock_stage_delay 0.25   ;# ns a repeater and its wire take at the slow corner
set macro_path_step 10.0       ;# um, the grid on which chains find their way round the macros
