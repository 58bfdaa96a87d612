===========
Release 1.3
===========

Release 1.3 repairs three faults of the RTL of release 1.2 (frozen at commit 6f8b351), adds a
test for each to the testbench, and lays the repaired design out again from synthesis. Each fault
broke a rule of the interface specification for a legal input. The floorplan, the outline, the
constraints and the clock window are those of release 1.2; two flow steps changed after the first
layout of the repaired RTL, as described below.

The faults
==========

Empty MBIST mask
----------------

A run with an empty mask, or with a mask of absent macros only (0x4000 at four lanes), went from
IDLE straight to FINISH. It never waited in PENDING for the ingress and the back end to empty,
never raised the ingress hold, and never showed as pending. FINISH clears the written flags of the
HARQ buffers, and the ingress checks a retransmission against those flags only at the packet's
descriptor check, tens of cycles after its ``tlast``. A retransmission accepted before the request
was then judged after the clear and refused with ``ERR_RETX``, against the rules that the run is
granted once every accepted job has left the egress and that jobs leave in the order accepted.
On an idle block ``s_axis_tready`` stayed high instead of falling for 4 cycles.

The fix sends every accepted request through PENDING with the hold and the pending flag raised
(``mbist.sv``). An empty run now holds ``s_axis_tready`` low for exactly 4 cycles on an idle block,
and ends as soon as it is granted.

trst_n during a TAP request
---------------------------

A TAP reset cleared ``request_carried`` and ``mbist_tap_mask`` at the next ``tck`` edge. ``trst_n``
clears the handshake request at once, but the core's synchronized copy stays high for two more
``clk_core`` cycles, in which the core samples ``request_carried`` and, one cycle later, the mask.
A ``tck`` edge between the two samples gave a run with mask 0, which reported done, cleared every
written flag and so refused the retransmission that followed.

The fix leaves both registers alone on a TAP reset (``tap.sv``). They mean nothing without the
handshake, which the reset drops. ``request_carried`` is loaded again from the cleared request flag
only while the handshake is idle, so in the core's sampling window it can only fall, and the mask
does not change: a cut request either runs with its own mask or is dropped.

Register port under a core reset
--------------------------------

``u_cfg_regs.u_core_reset_catch``, a ``clk_cfg`` register that the core reset clears at once, gated
``cfg_awready``, ``cfg_wready``, ``cfg_arready`` and the write and read accept terms through logic.
A core reset therefore changed port outputs and register enables in mid-cycle. A master that sees
the outputs 3 ns late sampled a ready as high that the block had already dropped, counted the
transfer as taken, and waited for a response that never came.

The fix drives the ready signals and the accept terms from registers only (``cfg_regs.sv``). They
already take the synchronized ``core_ready``, and the response logic answers SLVERR for a transfer
taken before the reset is seen. The ready signals can now be high at the first three ``clk_cfg``
edges after ``rst_core_n`` falls, and every transfer taken then is answered with SLVERR.

The testbench held the old rule in two places, the assertion ``closed_in_core_reset`` and the
write at the start of the first core reset of run ``rst_core``. Both now state the corrected rule:
ready low from the fourth edge after the reset, and a write started once the reset is seen still
waits for the release and completes with OKAY.

The tests
=========

Each case is a part at the end of an existing bench run, since the sign-off command allows at most
12 bench runs and the bench has 12. The register master can now sample the block's outputs 3 ns
late, and with that on it checks that master and block agree on every handshake. In every run
``cfg_bvalid`` and ``cfg_rvalid`` must rise at the third ``clk_cfg`` edge after their handshake.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Run, part
     - Release 1.2 RTL
     - Repaired RTL
   * - ``regs_tap``, MBIST runs without a present macro (scenario ``mbist_empty``)
     - ``MBIST run over macros 0x0000: s_axis_tready never went low``; the second retransmission
       counted in ``ERR_RETX``; ``MBIST_STATUS = 0x00000001 with a job accepted before the
       request still in flight, expected busy``
     - empty mask and mask 0x4000 on an idle block: ``s_axis_tready low for 4 cycles``; behind the
       two retransmissions low for 1,829 cycles, reopened 6 cycles after their last beat, both sent
   * - ``trst``, MBIST request cut by a TAP reset (scenario ``tap_request``)
     - ``trst_n 12 ns after the second edge in Run-Test/Idle: a run ended without holding
       s_axis_tready``, ``retransmission refused, the written flags were cleared`` (also at 24 and
       36 ns)
     - at 12, 24 and 36 ns the run over 0x0100 holds ``s_axis_tready`` for 5,644 cycles; at 4 ns and
       one ``tck`` cycle earlier no run, ``MBIST_STATUS`` unchanged, retransmission sent
   * - ``rst_core``, handshakes at a core reset
     - ``master and block disagree on a handshake``, ``no write response``, 21 errors over writes
       and reads with ``rst_core_n`` falling 0.5, 1.5 and 2.5 ns before the handshake edge
     - every trial agrees; a transfer taken as the reset falls is answered SLVERR 4 edges later as
       the master sees it, and with the reset falling 0.5 ns before edge -3 the transfer is not taken

The TAP part starts each point with a TAP reset at a fixed phase of ``tck`` against ``clk_core``
(6.0 ns), because without it the free-running status handshake decides when the request crosses,
and ten unaligned points never met the fault on release 1.2. Outcomes were the same from 5.5 to
6.5 ns. If the crossing's timing changed, the points could miss the cut window and still pass,
since both outcomes are accepted. That is a weakness of the test.

On the repaired RTL ``make mutants`` caught 27 of 30 mutants (19 of 20 in control logic), with the
same four survivors as before, argued equivalent in the run record "Testbench and mutants".
Coverage stayed at 99.3% of lines and 97.8% of branches. The three cases were also run at
LANES = 6 in a copy of the bench with the top parameter changed, and failed and passed the same
way. That copy is not kept, and at LANES = 6 mask 0x4000 is a real lane buffer.

The first layout
================

The repaired RTL was synthesized and laid out in the working tree with the scripts of release 1.2
(``make signoff`` at commit 8621edf). Synthesis gave 64,923 logic cells (65,394 in release 1.2). The
flow closed at once, with setup +1.790 ns at the slow corner and hold +0.055 ns at the fast one in
its own timing, and no clock net over the detour limits. Sign-off failed one check of the layout:

.. code-block:: text

   FAIL  clocks       24 of 27 items passed, 816 s
           fail slew/func/typ_1p20V_25C: 152.39 ps (at most 150),
                g_lane[2].u_turbo_lane.u_intlv.read_word[7]$_DFF_P_/CLK; 3 of 15711 pins over

The three pins hang on ``clknet_leaf_206__000924_``, driven by the sg13g2_buf_2
``clkbuf_leaf_206__000924_``. The clock-tree stage had moved that buffer to the east way into the
pin channel between the lane buffers, because its driver lies across them, and left it 450 um from
its sinks with 0.061 pF of wire. A moved buffer drives along the channel from the way in, as the
region buffers placed there do, so it now gets at least their size (sg13g2_buf_8). 65 of the 74
moved buffers were resized. On a trial from the same placement the worst clock-pin slew at the
typical corner fell to 58.8 ps.

The same trial showed the second cause. Sign-off gave hold +0.038 ns at the fast corner in the
shift mode, from ``s_axis_tdata[6]`` into ``u_ingress.g_buffer[0].entry[6]``, where the flow had
read +0.053 ns:

.. code-block:: text

   flow, route_hold.rpt       1.45   ^ u_rm2.g_engine[0]...level[0]$_DFFE_PP0P_/CLK  (reference)
                              0.06   slack (MET)
   sign-off, hold.rpt         1.4232 ^ u_egress.lane0[25][25]$_DFF_P_/CLK  (reference)
                              0.0380 slack (MET)

The port budgets count from the register nearest the mean clock arrival at the time the
constraints are read. The route stage read them straight after loading the tree, without wires, and
its choice lay 28 ps later than sign-off's under extracted wires. The route stage now reads the
constraints after the first global route and its parasitics. On the next trial the flow's routed
rounds and sign-off agreed within 5 ps, and that trial's layout is the release layout.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sign-off figure
     - First layout
     - Trial 1, buffers resized
     - Trial 2, release
   * - Clock-pin slew, typical corner
     - 152.39 ps, 3 pins over
     - 58.8 ps
     - 57.6 ps
   * - Setup, func, slow corner
     - +1.877 ns
     - +1.508 ns
     - +1.648 ns
   * - Hold, worst over modes, fast corner
     - +0.040 ns (shift)
     - +0.038 ns (shift)
     - +0.050 ns (func, clock window)

The trials were judged by the sign-off command's ``clocks`` and ``slack`` groups alone, on the
routed files of each trial (``--only clocks,slack -D final=...``).

The run
=======

In a clean clone of a7c3523, with an empty HOME and no kit variables set:

.. code-block:: text

   env -i PATH=$PATH HOME=$EMPTY make signoff SIGNOFF_ARGS=--record CORES=8

It rebuilt every stage from synthesis, ran the sign-off command with ``--record``, and then the own
checks, the views, the hold-cell list, the clock load and the clock window check. It ended with exit
0 after 2,511 s (41 min 51 s), while the extra-rules DRC ran beside it from a copy of the same
layout. The routed DEF has the SHA-256 ``e847c3cc...`` of the working-tree build of ec3b622, the
last commit that changed an input of the layout.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  bench        17 of 17 items passed, 149 s
   PASS  crossings    11 of 11 items passed, 229 s
   PASS  equiv        6 of 6 items passed, 290 s
   PASS  antenna      1 of 1 items passed, 326 s
   PASS  parasitics   3 of 3 items passed, 348 s
   PASS  electrical   28 of 28 items passed, 349 s
   PASS  grid         7 of 7 items passed, 354 s
   PASS  slack        63 of 63 items passed, 356 s
   PASS  corners      15 of 15 items passed, 358 s
   PASS  coverage     3 of 3 items passed, 373 s
   PASS  placement    3 of 3 items passed, 466 s
   PASS  exceptions   3 of 3 items passed, 825 s
   PASS  constrained  26 of 26 items passed, 844 s
   PASS  sdc          31 of 31 items passed, 857 s
   PASS  power        5 of 5 items passed, 1092 s
   PASS  gatesim      24 of 24 items passed, 1106 s
   PASS  macros       15 of 15 items passed, 1171 s
   PASS  routing      6 of 6 items passed, 1198 s
   PASS  ir           2 of 2 items passed, 1390 s
   PASS  rtl          7 of 7 items passed, 1422 s
   PASS  mutants      2 of 2 items passed, 1470 s
   PASS  drc          3 of 3 items passed, 1795 s
   PASS  lvs          12 of 12 items passed, 1904 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared

The ``lock`` line printed N/A because the clone has no locked limits beside it; in the working tree
``signoff run signoff/hsdsch_enc.toml --only lock`` passed 3 of 3 items. ``record`` printed N/A
because the run wrote ``runs/signoff.csv`` instead of comparing it. The ``bench`` and ``gatesim``
groups ran the three new test parts on the RTL and on the synthesized and final netlists. The
``rtl`` check rests 30 of 51,307 compare points on random cycles (28 in release 1.2), bits of the
lanes' interleaver addresses among them.

Own checks of the same run:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - Scan shift through every chain
     - PASS, 8 chains, 18 s; cases ``lost_scan_enable`` and ``broken_chain_link`` fail it, as they
       must
   * - X check after reset
     - PASS, 3 s; case ``unreset_valid`` fails it
   * - MBIST, March C- over all 14 macros on the routed netlist
     - PASS, 44 s; case ``stuck_sram_il`` fails it
   * - Floorplan and scan targets on the final layout
     - PASS, ten items (utilization 51.8%, 8 chains of 1,952 or 1,953 flops); case
       ``wire_in_notch`` fails on ``notch``
   * - Clock detours on the final layout
     - PASS, 4,722 clock nets, none listed; the case lists ``clknet_leaf_0__000903_`` with 1 mm
       added
   * - IR map at 1.25 times the virus power
     - PASS, VDD 0.680% (8.16 mV) at the west edge, VSS 0.737% (8.84 mV) at HARQ 4's supply pin;
       cases ``cut_line``, ``sagging_corner`` and ``other_outline`` fail it
   * - Hand-off views
     - written; abstract check: outline, 6 VDD and 6 VSS pads, notch and TopMetal2 free; each SDC
       read back alone with the same worst slack; timing models within +9.4 ps (slow), +10.0 ps
       (typical) and +7.4 ps (fast) of the block's port timing over 719 arcs; cases
       ``changed_arc``, ``notch_obstruction`` and ``sourcing_sdc`` fail them
   * - Hold cells
     - 387, listed by class; 165 of them on the clock window's classes; the routed round added 26
   * - Clock load, slow corner
     - 71.87 pF of clock wire, 136.33 pF with the pins, over 4,722 clock nets
   * - Paths between ``clk_core`` and ``clk_cfg`` with the window
     - PASS at all three corners, every class at 0 or better (worst +0.049 ns, status into the
       register file at the fast corner); the case with a 1.5 ns window fails at 143 path ends

The hold cells by class (``make hold-classes``):

.. code-block:: text

   Path class                                   Mode   Corner  Ends  tree  global_route  routed  Cells
   port                                         shift  fast    80    91    22            8       121
   clock window: register writes into the core  func   fast    30    89    0             0       89
   clock window: status into the register file  func   fast    36    58    0             17      75
   port                                         func   fast    50    52    3             0       55
   scan shift Q to SI                           both   fast    12    12    1             0       13
   macro DIN                                    both   fast    10    8     2             0       10
   register to register                         both   fast    9     6     4             0       10
   macro BM                                     both   fast    5     2     4             0       6
   register to register                         shift  fast    2     4     0             0       4
   macro BIST_DIN                               both   fast    1     2     0             0       2
   reset                                        shift  fast    1     1     0             0       1
   clock window: scan links                     func   fast    1     0     0             1       1
   Total                                                       237   325   36            26      387

Against release 1.2
===================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Logic cells at synthesis (all cells)
     - 65,394 (69,867)
     - 64,923 (69,389)
   * - Setup, func and mbist, slow / typical / fast (ns)
     - +1.691 / +3.859 / +4.460
     - +1.648 / +3.934 / +4.491
   * - Setup, shift, slow / typical / fast (ns)
     - +7.566 / +7.983 / +8.203
     - +7.529 / +7.961 / +8.188
   * - Hold, func and mbist, slow / typical / fast (ns)
     - +0.265 / +0.157 / +0.068
     - +0.185 / +0.094 / +0.050
   * - Hold, shift, slow / typical / fast (ns)
     - +0.217 / +0.143 / +0.067
     - +0.185 / +0.094 / +0.050
   * - Worst hold between the clocks with the window, fast corner
     - +0.068 ns
     - +0.049 ns
   * - Hold cells (of them for the window)
     - 370 (139)
     - 387 (165)
   * - Worst clock-pin slew, typical corner
     - under 150 ps (check ``clocks`` passed)
     - 57.6 ps
   * - Clock nets over the detour limits
     - 0 of 4,316
     - 0 of 4,722
   * - Clock wire (route stage's detour check)
     - 470,532 um
     - 484,123 um
   * - Clock load, slow corner, wire / with pins
     - 69.06 / 132.10 pF
     - 71.87 / 136.33 pF
   * - Power in the virus window (typical), of it in the clock network
     - 105.1 mW, 17.0 mW
     - 106.0 mW, 18.0 mW
   * - IR drop at the virus power, VDD / VSS
     - 0.548% / 0.579%
     - 0.544% / 0.589%
   * - IR drop at 1.25 times, VDD / VSS
     - 0.685% / 0.724%
     - 0.680% / 0.737%
   * - Routed wire of all nets (sign-off routing check)
     - 8,071,459 um
     - 8,215,604 um
   * - DRC, main rules
     - 0 markers of 590 rules
     - 0 markers of 590 rules
   * - LVS
     - 501,788 instances, 91,667 nets, 213 ports
     - 497,561 instances, 88,451 nets, 213 ports
   * - Placed cells without macros and fill
     - 90,657 (1.666 mm2)
     - 87,435 (1.641 mm2)
   * - Utilization over the L
     - 52.0%
     - 51.8%
   * - Timing models against the block's port timing, slow / typical / fast
     - +15.5 / +13.7 / +12.1 ps
     - +9.4 / +10.0 / +7.4 ps
   * - Compare points against the RTL that rest on random cycles
     - 28 of 51,307
     - 30 of 51,307

Setup at the slow corner stays 0.65 ns over the target of +1.0 ns, and hold at the fast corner
stays over release 1.0's +0.044 ns. The routed layout has 3,222 cells fewer than release 1.2's.
Setup on the global routes was +1.181 ns, over the +1.0 ns that the repair works to, so the repair
added nothing (``No setup violations found``), where release 1.2's found two endpoints below it and
added 1,853 buffers over the whole design. The load and fanout repair before it added 512 buffers.
The clock network's power rose by 1.0 mW, with the 65 resized tree buffers and 406 more clock nets
than release 1.2's tree. The clock window's hold cells rose from 139 to 165 with the new placement.

Not checked
===========

- Metal density and fill are the chip's, after its own fill.
- The kit's extra DRC rules were started on a copy of this layout beside the release run (about
  3.5 hours) and had not ended when this record was written. They passed on the layouts of
  releases 1.0 and 1.2.
- The mbist mode is repaired by the flow only through the func mode, whose paths between the two
  clocks are the same; sign-off checked mbist in full.
- The three new test parts ran at LANES = 4 only in the project's bench. The LANES = 6 runs were
  made in a copy that is not kept.
