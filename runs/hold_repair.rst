Hold repair traced to its causes
================================

The layout of commit f77d51c signed off with 4,121 hold cells in it. The tree stage added 2,514 of
them, repair on global routes 269, and the rounds on routed wires 1,338, of which 1,208 in the
first round. Sign-off read hold at the fast corner as +30 ps, 65 ps under the router's own figure.
We listed every hold cell with the path that it pads (``make hold-classes``, scripts/hold_cells.tcl
and scripts/hold_classes.py). A chain of hold cells in front of one pin is timed once, through its
last cell, in each of the four scenes. The mode is the one where the path is tightest, or "both"
where func and shift time it within 2 ps. Every class was tightest at the fast corner.

Before
------

Layout of f77d51c, timed with the extraction described under "Extraction" below.

====================  =====  ======  ====  ====  ============  ======  =====
Path class            Mode   Corner  Ends  Tree  Global route  Routed  Cells
====================  =====  ======  ====  ====  ============  ======  =====
macro DIN             both   fast    590   935   61            215     1211
macro BM              both   fast    543   891   17            146     1054
scan shift Q to SI    both   fast    832   382   92            544     1018
macro ADDR            both   fast    116   110   51            60      221
port                  shift  fast    118   82    23            98      203
register to register  both   fast    98    22    3             89      114
port                  both   fast    41    40    5             39      84
clk_core and clk_cfg  func   fast    34    0     0             81      81
macro BIST_ADDR       both   fast    20    6     14            16      36
macro enables         both   fast    16    13    2             21      36
scan shift Q to SI    func   fast    9     4     0             15      19
register to register  shift  fast    13    14    0             3       17
port                  func   fast    9     8     0             1       9
macro BIST_DIN        both   fast    3     4     0             3       7
reset                 shift  fast    4     1     0             4       5
macro BIST_WEN        both   fast    1     0     0             3       3
scan shift Q to SI    shift  fast    2     2     0             0       2
macro BIST_MEN        both   fast    1     0     1             0       1
Total                                2450  2514  269           1338    4121
====================  =====  ======  ====  ====  ============  ======  =====

Causes
------

Macro inputs (2,569 cells). The SRAMs hold A_DIN and A_BM for 0.32 to 0.41 ns after the clock edge
at the fast corner (the kit's fast view, at small slews), and A_ADDR for about 0.18 ns. The tree
clocked each macro about 0.15 ns after the registers that feed it, because the macro's clock gate
was balanced like a register and its own delay then came on top::

   1.13 ^ u_harq_buf.g_bank[7].din[21]$_DFF_P_/CLK
   1.28 ^ u_harq_buf.g_bank[7].u_sram_harq.u_macro/A_CLK
   0.38   library hold time

The reads go the other way: HARQ bank 7's A_DOUT to its capture register was the worst setup path
of the block (+0.911 ns), while the writes into every macro had 5.4 to 9.3 ns of setup slack at the
slow corner. The macros' clock to output at the fast corner is 2.3 to 3.3 ns, so an earlier macro
clock cannot break hold on the reads.

Scan shift (1,039 cells). Chains were ordered by place alone, so neighbours often sat behind
different clock gates, whose branches join near the root and lie up to 0.2 ns apart at the fast
corner (g_lane[2].u_rm1.next[35] to g_lane[0].u_rm1.current[53], capture 0.15 ns after launch).

Extraction. The flow timed routed wires with the platform's cut resistance of 2 ohm and no
coupling, where sign-off takes the technology LEF's 20 ohm a cut, keeps the couplings and scales
the capacitance by 1.12 at the slow corner and 0.88 at the fast one. On the layout of f77d51c the
two readings were:

==================================  ============  ===========
Extraction                          Setup slow    Hold fast
==================================  ============  ===========
router, as the flow had it          +1.001 ns     +0.095 ns
as sign-off, in the flow's session  +0.899 ns     +0.034 ns
sign-off run                        +0.911 ns     +0.030 ns
==================================  ============  ===========

The first routed round then padded 119 ends by the optimistic reading, to a margin that sign-off
did not see, and placed 1,208 cells.

clk_core and clk_cfg (81 cells), ports (296) and register to register (131) were left to the
repair. The port classes follow from the budgets, which count a minimum input delay of zero from
the mean clock arrival, so a port register clocked after the mean needs delay.

Fixes
-----

- Macro clocks (flow/cts.tcl, MACRO CLOCKS). After the tree is built, each macro's clock gate is
  fed from higher up its tree through a chain of repeaters of its own, a buffer every 500 um, from
  the nearest clock net that clocks the gate 1.0 ns earlier at the slow corner that way (about
  0.45 ns at the fast one). A single wire from the upper tree loaded it so much that the core's
  mean latency rose from 3.1 to 5.2 ns in a trial. The clock root sits at the west edge, and the
  tree reaches the far east in close to the shortest time that buffers allow, so HARQ banks 1 to 3
  and the interleaver pair gain only 0.3 to 0.8 ns and keep some hold cells.
- Scan order (flow/scan_stitch.tcl, ORDER). The flops of one clock gate follow each other, in strips
  as before, so that a chain crosses between gated branches once for each gate.
- Extraction (flow/open_placed.tcl, EXTRACTION). The routed rounds and the ECO extract as sign-off
  does. The routed hold margin stays at 0.05 ns, which sign-off now sees as well.
- Routed repair (tools/tools.mk, HOLD_REPAIR_OPTIONS). On routed wires the router's hold repair
  also padded ends that already met the margin. With the fixes above in, the first routed round
  found 26 ends under the 0.05 ns margin (worst +0.008 ns) and put 894 cells in, which left those
  and their neighbours 0.3 to 0.5 ns of hold slack. The repair now takes the router's own option
  that limits it to the ends that miss, and the same round added 18 cells.
- Port buffers (flow/cts.tcl, PORT BUFFERS) are held against setup repair. In the trials it took out
  the buffers of rst_cfg_n and trst_n, which hold cells had stood in for until then, and sign-off's
  electrical check failed on the two ports.

After
-----

The trials ran the flow from the stage that each fix touched, on the same synthesized netlist:

=============================================  ==========  =====================================
Trial                                          Hold cells  Result
=============================================  ==========  =====================================
layout of f77d51c                              4,121       sign-off: setup +0.911, hold +0.030
scan order, extraction, macro gate on one      1,521       scan shift 1,039 to 34 cells
wire from the upper tree
macro clocks through own repeaters             946         sign-off slack and electrical: setup
                                                           +1.268, hold +0.080, two ports
                                                           without their buffer
port buffers held, output readers moved,       1,339       894 cells in one routed round for 26
16 um TopMetal1 straps                                     ends
routed repair limited to the ends that miss    463         sign-off: fanout 9 on the tree net
                                                           that HARQ bank 7's chain joined
chains join nets with a load to spare          870         the layout of the closure run
=============================================  ==========  =====================================

The layout of the closure run (``make hold-classes`` on its final database):

====================  =====  ======  ====  ====  ============  ======  =====
Path class            Mode   Corner  Ends  Tree  Global route  Routed  Cells
====================  =====  ======  ====  ====  ============  ======  =====
register to register  both   fast    373   46    3             352     401
port                  shift  fast    92    92    8             42      142
macro BM              both   fast    95    110   5             0       115
macro DIN             both   fast    79    87    2             0       89
port                  func   fast    69    69    1             0       70
register to register  shift  fast    17    24    2             0       26
scan shift Q to SI    both   fast    19    2     2             21      25
scan shift Q to SI    shift  fast    1     0     0             1       1
reset                 shift  fast    1     1     0             0       1
Total                                746   431   23            416     870
====================  =====  ======  ====  ====  ============  ======  =====

The macro classes fell from 2,569 cells to 204 and scan shift from 1,039 to 26. Of the cells left
at macro inputs, most are at HARQ bank 2 and the two interleaver buffers, which are among the
macros farthest from the clock root at the west edge. Their gates gained 0.71, 0.86 and 0.53 ns
against 0.87 to 1.24 ns at the lane buffers and most HARQ banks (flow log of the clock-tree stage).

The largest class is now register to register, and the routed round added almost all of it. Moving
HARQ bank 7's chain off the full net changed the route of the tree above lane 1: before the routed
round, hold at the fast corner read -0.274 ns (TNS -48.9 ns), mostly on 176 paths from
``u_turbo_setup`` into lane 1, where the trial before had read +0.008 ns. The round padded those
ends one cell each. The next section traces the branch that moved.

Lane 1's clock after routing
----------------------------

The trial before (commit d7c213a) and the release layout (commit 69c3c12) have the same clock tree
apart from HARQ bank 7's chain. The tree builder reported the same outcome in both (4,274 buffers on
clk_core, latency 2,844.6 to 3,019.5 ps, skew 174.9 ps), and every tree buffer has the same cell and
loads. Five of them were legalized up to 10.5 um from their place in the other build. The repair on
global routes resized no tree buffer and moved none by more than 3.3 um. The chain joined
``clknet_3_0_0__000903_`` as its ninth load in the trial before, with three repeaters, and
``clknet_2_0_0__000903_`` as its fourth in the release layout, with five. On placement estimates
both trees reach lane 1's clock gate at 1.098 and 1.097 ns at the fast corner, and the paths from
``u_turbo_setup`` into lane 1 keep +0.114 ns of hold or more.

The two builds part at the global route of one tree net, ``clknet_6_2__f__000903_``. Its driver is
placed in the row gap between lane buffers 0 and 1, and its four loads lie south and north of the
lane buffers, so the net has to cross them. Between their ends the only way north is the 40 um
channel between the two columns of lane buffers (x 1,624 to 1,665 um), where clock nets have Metal4
alone, since they are routed on Metal3 to Metal5. The global routes through the channel were:

====================================  ======================  ======================
Clock net                             Trial before            Release layout
====================================  ======================  ======================
``clknet_6_2__f__000903_``            y 1,897 to 2,420 um     y 2,189 to 2,225 um
HARQ bank 7 access tree               y 1,897 to 2,420 um     y 1,897 to 2,420 um
lane 3 tree                           y 1,897 to 2,124 um     none
lane 0 and lane 2 trees               none                    y 1,897 to 2,124 um
bank 7's chain                        none                    y 2,196 to 2,420 um
====================================  ======================  ======================

In the release layout the chain joins the tree at x 935 um, west of the lane buffers, and its
repeaters lie on a straight line to bank 7's gate north-east of them, so it crosses the lane buffers
and takes the channel's upper half. The lower half went to branches of the trees of lanes 0 and 2,
and ``clknet_6_2__f__000903_`` runs round the east end of lane buffers 0 and 1 instead: 3,671 um of
wire against 1,634 um, 0.455 pF against 0.239 pF, and a slew of 0.459 ns against 0.097 ns at the
next buffer. Below it lie 2,960 clock pins, among them the registers of lane 1's turbo lane behind
its clock gate, which ``u_turbo_setup`` feeds, the access and capture registers of HARQ banks 6 and
7, and parts of the ingress, the TTI control and the first rate-matching stages of lanes 0 and 1.

Stage by stage on the capture side of the worst path, ``u_turbo_setup.factor[1]`` to
``g_lane[1].u_turbo_lane.queued_params[25]``, at the fast corner (late arrivals, in ns):

===================================================  ============  ==============  ======
Stage                                                Trial before  Release layout  Change
===================================================  ============  ==============  ======
arrival at ``clkbuf_3_0_0__000903_``                 0.450         0.452           +0.002
``clkbuf_3_0_0__000903_``, 9 and 8 loads             0.140         0.143           +0.003
``clkbuf_4_1_0__000903_``                            0.140         0.154           +0.014
``clkbuf_5_2_0__000903_``                            0.091         0.098           +0.007
``clkbuf_6_2__f__000903_``, 1,634 and 3,671 um       0.103         0.295           +0.192
``clkbuf_leaf_1__000903_``                           0.083         0.145           +0.062
arrival at lane 1's clock gate                       1.007         1.287           +0.280
gate to the register                                 0.525         0.525           0
===================================================  ============  ==============  ======

The launch side does not move (1.246 and 1.248 ns), so the 0.28 ns comes off the hold slack. Over
the 20 worst ends of the group at the fast corner:

==============================  ===================  ===================
Figure (ns)                     Trial before         Release layout
==============================  ===================  ===================
launch clock arrival            1.246 to 1.269       1.248 to 1.274
capture clock arrival           1.512 to 1.538       1.791 to 1.818
data path                       0.251 to 0.298       0.251 to 0.299
hold slack                      +0.066 to +0.110     -0.213 to -0.166
ends below zero, total          none                 180, -23.9
==============================  ===================  ===================

At the slow corner the capture clock moves by 0.42 ns (3.408 to 3.829 ns on the worst path), and no
end of the group falls below zero there (+0.012 ns on the worst path). The same branch is on the
capture side of the worst ends inside lane 0's first rate-matching stage: 76 of them fall below zero
at the fast corner (-0.189 ns at worst) and four at the slow corner, where the trial before had
none.

The chain's route only decides which nets lose the channel. In a copy of the release's tree-stage
database, its three middle repeaters were moved out of the lane buffers, to their west side and
the row gap above them, and the route stage's global route, repair and detailed route ran on it. The
chain left the channel, but lanes 0 and 2 kept its lower half and ``clknet_6_2__f__000903_`` still
ran 3,185 um, with the group's worst hold at -0.151 ns. In the trial before the same channel pushed
the lane 0 and lane 2 branches round instead (2,054 and 2,210 um, about 100 registers each), where
nothing fell below zero. The release layout keeps the detour (3,672 um on its routed database), and
the hold cells that the routed round put into this class stand in for it.

This stays an open weakness: the tree needs the channel for more clock nets than its Metal4 carries,
the global router divides it anew after any change, and the net that loses it runs round the lane
buffers, up to 2 mm further (0.25 ns at the fast corner on the release's branch). A fix must keep
the tree from crossing the lane buffers, for instance by placing the buffers and clock gates that
feed both sides of them on one side. That is not a setting of flow/cts.tcl, and it was not tried.

The same reading found two more clock nets that are routed well beyond their span, in both builds,
and left them as they are:

- The access clock gates of HARQ banks 6 and 7 are placed south of the lane buffers and their
  registers north of them. Bank 6's access tree is routed 2,574 um for a span of 1,363 um.
- The macro clock repeaters lie on a straight line from the tree to the macro's gate, across any
  macro between them, so some chain nets run round the macros (``macro_clock_lead401``: 1,609 um
  for a span of 849 um).

Nothing in the flow flags a clock net that global routing takes round about. The tree stage
balances and repairs hold on placement estimates, and the routed round pads what such a detour
costs.

The figures come from ``scripts/tree_arrivals.tcl``, which the router runs on one database with the
flow's constraints. Its environment names the database (ODB), the constraints of both modes (SDC and
SHIFT_SDC), a folder for its scratch files (FLOW_BUILD) and its report (OUT), and optionally a
region for the channel list (CHANNEL, here ``1624 1897 1665 2420``), a list of every clock net
(TREE), and the group (FROM and TO, by default ``u_turbo_setup.*`` and ``g_lane\[1\]*``). It was run
on the tree-stage and global-route databases of both builds and on the release's routed database,
and with FROM and TO set to ``g_lane\[0\].u_rm1.*`` for lane 0. A global-route database is first
routed in detail with the route stage's settings, so that the figures read the layout that the first
routed round starts from. At four threads that layout read hold in the functional mode at the fast
corner as -0.258 ns (TNS -45.2 ns) in the release layout and +0.020 ns in the trial before, against
-0.274 ns and +0.010 ns in the flow's runs at eight threads, because the detailed routes differ a
little with the thread count (the +0.008 ns above is the shift mode's). The repeaters of the copy
were moved by a scratch edit in the router that is not kept in the project, and only that copy's
figures were read with the script.

Figures
-------

Both runs are full sign-off runs in every mode: the run of commit f77d51c (record "Full sign-off
run") and the release run (record "Release 1.0").

==============================  ================  ================
Figure                          f77d51c           release 1.0
==============================  ================  ================
Hold cells                      4,121             870
Hold, fast corner               +0.030 ns         +0.044 ns
Hold, slow corner               +0.245 ns         +0.135 ns
Setup, slow corner              +0.911 ns         +1.034 ns
Cells without macros and fill   91,082            88,087
==============================  ================  ================

.. code-block:: text

   hold/func/fast_1p32V_m40C   0.04409 ns (at least 0), g_lane[0].u_turbo_lane.queued_half$_DFFE_PP0P_/Q
                               to u_ingress.u_start.half_held[0]$_DFFE_PP0P_/D
   setup/func/slow_1p08V_125C  1.0343 ns (at least 0), g_lane[0].u_rm1.e2[0]$_DFF_P_/Q
                               to g_lane[0].u_rm1.e2[16]$_DFF_P_/D

The worst setup path is no longer a HARQ read, which gained the lead, but a path inside a lane's
first rate-matching stage. The slow-corner hold fell from +0.245 to +0.135 ns because the macros'
early clocks now bring the slow corner's tightest hold to a macro mask input
(``u_bitcol.wr_mask[52]`` to interleaver buffer 0's A_BM[52]).

