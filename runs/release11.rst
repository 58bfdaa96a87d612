===========
Release 1.1
===========

Release 1.1 is commit f2309ae. It holds the clock tree and floorplan changes of the record "Clock
routing across the lane buffers" and the clock detour check of the record "Clock detours on the
release layout". The RTL (frozen at commit 6f8b351), the testbench, the constraints, the outline and
the flow's repairs are those of release 1.0.

The run
=======

In a clean clone of f2309ae under ``/var/cache``, with an empty HOME and no kit variables set:

.. code-block:: text

   env -i PATH=$PATH HOME=$EMPTY make signoff SIGNOFF_ARGS=--record CORES=8

It rebuilt every stage from synthesis, ran the sign-off command with ``--record``, and then the own
checks, the views, the hold-cell list and the clock load. It ended with exit 0 after 5,097 s (1 h
25 min). The route stage's clock detour check passed on the way (``PASS clock_detours: no clock net
of build/flow/route.def detours``). The routed DEF has the same SHA-256 (``099991ac...``) as the
last trial of the record "Clock routing across the lane buffers", built in a folder of its own from
the same scripts. CI (``.ci/run`` in another clean clone with an empty HOME) passed at the same
commit in 16 min 29 s, beside this run.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  bench        17 of 17 items passed, 91 s
   PASS  placement    3 of 3 items passed, 157 s
   PASS  antenna      1 of 1 items passed, 385 s
   PASS  equiv        6 of 6 items passed, 481 s
   PASS  coverage     3 of 3 items passed, 518 s
   PASS  crossings    11 of 11 items passed, 569 s
   PASS  grid         7 of 7 items passed, 595 s
   PASS  parasitics   3 of 3 items passed, 974 s
   PASS  electrical   28 of 28 items passed, 974 s
   PASS  slack        63 of 63 items passed, 1002 s
   PASS  corners      15 of 15 items passed, 1003 s
   PASS  macros       15 of 15 items passed, 1214 s
   PASS  power        5 of 5 items passed, 1483 s
   PASS  gatesim      24 of 24 items passed, 2031 s
   PASS  exceptions   3 of 3 items passed, 2033 s
   PASS  constrained  26 of 26 items passed, 2035 s
   PASS  clocks       27 of 27 items passed, 2110 s
   PASS  sdc          31 of 31 items passed, 2202 s
   PASS  routing      6 of 6 items passed, 2808 s
   PASS  ir           2 of 2 items passed, 2990 s
   PASS  mutants      2 of 2 items passed, 3013 s
   PASS  rtl          7 of 7 items passed, 3237 s
   PASS  drc          3 of 3 items passed, 4074 s
   PASS  lvs          12 of 12 items passed, 4078 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hsdsch_enc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The ``lock`` line is left out above. It printed N/A because the clone has no locked limits beside
it, so the command had nothing to compare. In the working tree ``signoff run
signoff/hsdsch_enc.toml --only lock`` passed 3 of 3 items, the locked testbench among them.
``record`` printed N/A because the run wrote ``runs/signoff.csv`` instead of comparing it.

Own checks of the same run:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - Scan shift through every chain
     - PASS, 8 chains, 29 s; cases ``lost_scan_enable`` and ``broken_chain_link`` fail it, as they
       must
   * - X check after reset
     - PASS, 3 s; case ``unreset_valid`` fails it
   * - MBIST, March C- over all 14 macros on the routed netlist
     - PASS, 70 s; case ``stuck_sram_il`` fails it
   * - Floorplan and scan targets on the final layout
     - PASS, ten items (utilization 51.8%, 8 chains of 1,952 or 1,953 flops); case
       ``wire_in_notch`` fails on ``notch``
   * - Clock detours on the final layout
     - PASS, 4,587 clock nets, 471,405 um of clock wire, none listed; the case lists
       ``clknet_leaf_0__000903_`` with 1 mm added
   * - IR map at 1.25 times the virus power
     - PASS, VDD 0.678% (8.14 mV), VSS 0.726% (8.71 mV), both in the middle of the lower leg;
       cases ``cut_line``, ``sagging_corner`` and ``other_outline`` fail it
   * - Hand-off views
     - written; abstract check: outline, 6 VDD and 6 VSS pads, notch and TopMetal2 free; each SDC
       read back alone with the same worst slack; timing models within +7.7 ps (slow), +6.8 ps
       (typical) and +5.4 ps (fast) of the block's port timing over 719 arcs; cases
       ``changed_arc``, ``notch_obstruction`` and ``sourcing_sdc`` fail them
   * - Hold cells
     - 311, listed by class; the routed round added none to register-to-register paths
   * - Clock load, slow corner
     - 68.87 pF of clock wire, 133.03 pF with the pins, over 4,587 clock nets

Against release 1.0
===================

Release 1.0 is the release run of commit 69c3c12 (record "Release 1.0"). The shift-mode setup row
below gives the setup checks alone; the sign-off command's figure, which also counts recovery and
output checks, was +7.169 / +7.752 / +8.068 ns for release 1.1 (record "Release 1.2"). Release
1.0's clock wire,
clock load and detoured nets come from the clock detour check and ``make clock-load`` on its routed
database, run in this release's working tree.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, func and mbist, slow / typical / fast (ns)
     - +1.034 / +3.713 / +4.410
     - +1.852 / +3.789 / +4.446
   * - Setup, shift, slow / typical / fast (ns)
     - +16.911 / +17.685 / +18.078
     - +16.930 / +17.686 / +18.076
   * - Hold, func and mbist, slow / typical / fast (ns)
     - +0.135 / +0.144 / +0.044
     - +0.246 / +0.130 / +0.059
   * - Hold, shift, slow / typical / fast (ns)
     - +0.135 / +0.144 / +0.044
     - +0.214 / +0.116 / +0.047
   * - Hold cells (routed round, register to register)
     - 870 (352)
     - 311 (0)
   * - Clock nets over the detour limits
     - 13 of 4,493
     - 0 of 4,587
   * - Clock wire
     - 476,940 um
     - 471,405 um
   * - Clock load, slow corner, wire / with pins
     - 70.93 / 134.91 pF
     - 68.87 / 133.03 pF
   * - Power in the virus window (typical), of it in the clock network
     - 106.5 mW, 18.1 mW
     - 105.7 mW, 17.6 mW
   * - IR drop at the virus power, VDD / VSS
     - 0.607% / 0.626%
     - 0.543% / 0.581%
   * - IR drop at 1.25 times, VDD / VSS
     - 0.759% / 0.782%, at the clock entry on the west edge
     - 0.678% / 0.726%, in the middle of the lower leg
   * - Routed wire of all nets (sign-off routing check)
     - 8,352,670 um
     - 7,843,038 um
   * - DRC, main rules
     - 0 markers of 590 rules
     - 0 markers of 590 rules
   * - LVS
     - 500,848 instances, 89,100 nets, 213 ports
     - 497,780 instances, 88,834 nets, 213 ports
   * - Placed cells without macros and fill
     - 88,087 (1.648 mm2)
     - 87,820 (1.646 mm2)
   * - Utilization over the L
     - 51.9%
     - 51.8%
   * - Compare points against the RTL that rest on random cycles
     - 27 of 51,307
     - 28 of 51,307

Not checked
===========

- The kit's extra DRC rules, which the run leaves out in a design of over 10,000 cells, were not
  run on this layout. They passed on release 1.0's (record "DRC with the kit's extra rules").
- Metal density and fill are the chip's, after its own fill.
