===========
Release 1.2
===========

Release 1.2 is commit 614ec37. It holds the clock window between ``clk_cfg`` and ``clk_core`` of the
record "Clock window between clk_cfg and clk_core": the window in the func and mbist constraints,
synthesis from the constraints without it, setup repair on global and detailed routes to +1.0 ns,
and ``make clock-insertion`` as a check with its failing case. The RTL (frozen at commit 6f8b351),
the testbench, the floorplan, the outline and the synthesized netlist are those of release 1.1.

The run
=======

In a clean clone of 614ec37, with an empty HOME and no kit variables set:

.. code-block:: text

   env -i PATH=$PATH HOME=$EMPTY make signoff SIGNOFF_ARGS=--record CORES=8

It rebuilt every stage from synthesis, ran the sign-off command with ``--record``, and then the own
checks, the views, the hold-cell list, the clock load and the clock window check. It ended with
exit 0 after 5,304 s (1 h 28 min), while the extra-rules DRC ran beside it. The routed DEF has the
SHA-256 ``bc71f6f9...`` of trial 3 of the record "Clock window between clk_cfg and clk_core", built
from the same scripts in a folder of its own; the GDS differs from that trial's only in the
structures' date stamps, and KLayout's ``strmcmp`` finds no difference between them. CI (``.ci/run``
in another clean clone with an empty HOME) passed at the same commit in 15 min 13 s.

A first run of the same commit was killed by the kernel for want of memory during its DRC and LVS
steps, when the extra-rules DRC held about 20 GB beside it; everything before those steps had
passed. The run above was started again with the kernel told to take it, and not the DRC, first.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 75 s
   PASS  bench        17 of 17 items passed, 146 s
   PASS  placement    3 of 3 items passed, 163 s
   PASS  antenna      1 of 1 items passed, 371 s
   PASS  equiv        6 of 6 items passed, 402 s
   PASS  coverage     3 of 3 items passed, 465 s
   PASS  grid         7 of 7 items passed, 481 s
   PASS  crossings    11 of 11 items passed, 529 s
   PASS  parasitics   3 of 3 items passed, 1535 s
   PASS  electrical   28 of 28 items passed, 1535 s
   PASS  gatesim      24 of 24 items passed, 2136 s
   PASS  exceptions   3 of 3 items passed, 2251 s
   PASS  constrained  26 of 26 items passed, 2412 s
   PASS  slack        63 of 63 items passed, 2413 s
   PASS  clocks       27 of 27 items passed, 2413 s
   PASS  sdc          31 of 31 items passed, 2432 s
   PASS  corners      15 of 15 items passed, 2434 s
   PASS  macros       15 of 15 items passed, 2438 s
   PASS  power        5 of 5 items passed, 3036 s
   PASS  routing      6 of 6 items passed, 3074 s
   PASS  mutants      2 of 2 items passed, 3266 s
   PASS  rtl          7 of 7 items passed, 3565 s
   PASS  ir           2 of 2 items passed, 3584 s
   PASS  drc          3 of 3 items passed, 4335 s
   PASS  lvs          12 of 12 items passed, 4354 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hsdsch_enc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The ``lock`` line is left out above. It printed N/A because the clone has no locked limits beside
it; in the working tree ``signoff run signoff/hsdsch_enc.toml --only lock`` passed 3 of 3 items. ``record`` printed N/A because the run wrote ``runs/signoff.csv`` instead of comparing it. The
sign-off command's timing read the window: its effective constraints of each corner hold the
uncertainties between the two clocks (``set_clock_uncertainty -rise_from clk_core -rise_to clk_cfg
-hold 0.55``, and the rest).

Own checks of the same run:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - Scan shift through every chain
     - PASS, 8 chains, 22 s; cases ``lost_scan_enable`` and ``broken_chain_link`` fail it, as they
       must
   * - X check after reset
     - PASS, 3 s; case ``unreset_valid`` fails it
   * - MBIST, March C- over all 14 macros on the routed netlist
     - PASS, 51 s; case ``stuck_sram_il`` fails it
   * - Floorplan and scan targets on the final layout
     - PASS, ten items (utilization 52.0%, 8 chains of 1,952 or 1,953 flops); case
       ``wire_in_notch`` fails on ``notch``
   * - Clock detours on the final layout
     - PASS, 4,316 clock nets, 470,532 um of clock wire, none listed; the case lists
       ``clknet_leaf_0__000902_`` with 1 mm added
   * - IR map at 1.25 times the virus power
     - PASS, VDD 0.685% (8.22 mV), VSS 0.724% (8.69 mV), both in the middle of the lower leg;
       cases ``cut_line``, ``sagging_corner`` and ``other_outline`` fail it
   * - Hand-off views
     - written; abstract check: outline, 6 VDD and 6 VSS pads, notch and TopMetal2 free; each SDC
       read back alone with the same worst slack, the func and mbist views with the window; timing
       models within +15.5 ps (slow), +13.7 ps (typical) and +12.1 ps (fast) of the block's port
       timing over 719 arcs; cases ``changed_arc``, ``notch_obstruction`` and ``sourcing_sdc`` fail
       them
   * - Hold cells
     - 370, listed by class; 139 of them on the clock window's classes; the routed round added 35,
       none on register-to-register paths
   * - Clock load, slow corner
     - 69.06 pF of clock wire, 132.10 pF with the pins, over 4,316 clock nets
   * - Paths between ``clk_core`` and ``clk_cfg`` with the window
     - PASS at all three corners, every class at 0 or better (worst +0.068 ns, status into the
       register file at the fast corner); the case with a 1.5 ns window fails at 108 path ends

The hold cells by class (``make hold-classes``):

.. code-block:: text

   Path class                                   Mode   Corner  Ends  tree  global_route  routed  Cells
   port                                         shift  fast    75    93    7             17      117
   clock window: status into the register file  func   fast    36    52    1             18      71
   clock window: register writes into the core  func   fast    27    68    0             0       68
   port                                         func   fast    64    63    1             0       64
   macro DIN                                    both   fast    12    12    0             0       12
   register to register                         both   fast    5     11    0             0       11
   macro BM                                     both   fast    10    10    0             0       10
   scan shift Q to SI                           both   fast    8     7     2             0       9
   register to register                         shift  fast    2     5     0             0       5
   reset                                        shift  fast    1     2     0             0       2
   macro ADDR                                   both   fast    1     1     0             0       1
   Total                                                       241   324   11            35      370

Against release 1.1
===================

Release 1.1 is the release run of commit f2309ae (record "Release 1.1"). Its slack between the two
clocks with the window comes from ``make clock-insertion`` on its routed database and parasitics,
run in this release's working tree.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Clock window in the constraints
     - none; pins taken as aligned
     - 0.5 ns either way, func and mbist
   * - Worst hold between the clocks with the window, fast corner
     - -0.390 ns, 49 ends below zero
     - +0.068 ns, none below zero
   * - Setup, func and mbist, slow / typical / fast (ns)
     - +1.852 / +3.789 / +4.446
     - +1.691 / +3.859 / +4.460
   * - Setup, shift, slow / typical / fast (ns)
     - +7.169 / +7.752 / +8.068
     - +7.566 / +7.983 / +8.203
   * - Hold, func and mbist, slow / typical / fast (ns)
     - +0.246 / +0.130 / +0.059
     - +0.265 / +0.157 / +0.068
   * - Hold, shift, slow / typical / fast (ns)
     - +0.214 / +0.116 / +0.047
     - +0.217 / +0.143 / +0.067
   * - Hold cells (of them for the window)
     - 311 (none)
     - 370 (139)
   * - Clock nets over the detour limits
     - 0 of 4,587
     - 0 of 4,316
   * - Clock wire
     - 471,405 um
     - 470,532 um
   * - Clock load, slow corner, wire / with pins
     - 68.87 / 133.03 pF
     - 69.06 / 132.10 pF
   * - Power in the virus window (typical), of it in the clock network
     - 105.7 mW, 17.6 mW
     - 105.1 mW, 17.0 mW
   * - IR drop at the virus power, VDD / VSS
     - 0.543% / 0.581%
     - 0.548% / 0.579%
   * - IR drop at 1.25 times, VDD / VSS
     - 0.678% / 0.726%
     - 0.685% / 0.724%
   * - Routed wire of all nets (sign-off routing check)
     - 7,843,038 um
     - 8,071,459 um
   * - DRC, main rules
     - 0 markers of 590 rules
     - 0 markers of 590 rules
   * - DRC, extra rules, in a run of their own
     - not run
     - 0 markers of 862 rules (590 main, 272 extra), 3 h 23 min
   * - LVS
     - 497,780 instances, 88,834 nets, 213 ports
     - 501,788 instances, 91,667 nets, 213 ports
   * - Placed cells without macros and fill
     - 87,820 (1.646 mm2)
     - 90,657 (1.666 mm2)
   * - Utilization over the L
     - 51.8%
     - 52.0%
   * - Timing models against the block's port timing, slow / typical / fast
     - +7.7 / +6.8 / +5.4 ps
     - +15.5 / +13.7 / +12.1 ps
   * - Compare points against the RTL that rest on random cycles
     - 28 of 51,307
     - 28 of 51,307

Release 1.1's record and README gave the shift mode's setup as +16.930, +17.686 and +18.076 ns. Those
were the setup checks alone; the sign-off command's figure in its report also counts recovery and
output checks, and was +7.169, +7.752 and +8.068 ns, set by the recovery check of ``tdo``'s
register from ``trst_n``. The table above and the README give the sign-off
figure.

The setup at the slow corner fell by 0.16 ns against release 1.1 on the same netlist: placement,
whose timing repair reads the window, came out different, and so did everything after it. It stays
0.69 ns over the target of +1.0 ns. The timing models' largest difference doubled, at
``cfg_awaddr[11]``'s setup against ``clk_cfg``, and stays within the 20 ps tolerance; its cause was
not traced in this run. It was traced afterwards on this layout (run record "Timing models against
the block's port timing").

Not checked
===========

- Metal density and fill are the chip's, after its own fill.
- The mbist mode is repaired by the flow only through the func mode, whose paths between the two
  clocks are the same; sign-off checked mbist in full.
