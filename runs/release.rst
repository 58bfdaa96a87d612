===========
Release 1.0
===========

Release 1.0 is commit 69c3c12. It holds the hold repair of the record "Hold repair traced to its
causes", the grid of the record "IR-drop fix round", the hand-off views and the tests added for the
mutant survivors. The RTL is the one frozen at commit 6f8b351.

The run
=======

In a clean clone of 69c3c12 under ``/var/cache``, with an empty HOME and no kit variables set:

.. code-block:: text

   env -i PATH=$PATH HOME=$EMPTY make signoff SIGNOFF_ARGS=--record CORES=8

It rebuilt every stage from synthesis, ran the sign-off command with ``--record``, and then the own
checks and the views. It ended with exit 0 after 5,367 s (1 h 29 min). The routed DEF has the same SHA-256 as
the layout built in the working tree from the same commit
(``904e63de...``), so the flow repeats exactly at its pinned thread counts.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 80 s
   PASS  bench        17 of 17 items passed, 141 s
   PASS  placement    3 of 3 items passed, 165 s
   PASS  antenna      1 of 1 items passed, 369 s
   PASS  equiv        6 of 6 items passed, 416 s
   PASS  grid         7 of 7 items passed, 471 s
   PASS  coverage     3 of 3 items passed, 512 s
   PASS  crossings    11 of 11 items passed, 536 s
   PASS  parasitics   3 of 3 items passed, 1165 s
   PASS  electrical   28 of 28 items passed, 1168 s
   PASS  slack        63 of 63 items passed, 1193 s
   PASS  corners      15 of 15 items passed, 1197 s
   PASS  macros       15 of 15 items passed, 1894 s
   PASS  exceptions   3 of 3 items passed, 1960 s
   PASS  constrained  26 of 26 items passed, 1961 s
   PASS  clocks       27 of 27 items passed, 1994 s
   PASS  sdc          31 of 31 items passed, 2092 s
   PASS  gatesim      24 of 24 items passed, 2100 s
   PASS  power        5 of 5 items passed, 2113 s
   PASS  routing      6 of 6 items passed, 2570 s
   PASS  mutants      2 of 2 items passed, 2916 s
   PASS  ir           2 of 2 items passed, 3075 s
   PASS  rtl          7 of 7 items passed, 3264 s
   PASS  lvs          12 of 12 items passed, 4163 s
   PASS  drc          3 of 3 items passed, 4164 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hsdsch_enc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The ``lock`` line is left out above. It printed N/A because the clone has no locked limits beside it,
so the command had nothing to compare. In the working tree
``signoff run signoff/hsdsch_enc.toml --only lock`` passed 2 of 2 items with the outline goal in.
``record`` printed N/A because the run wrote ``runs/signoff.csv`` instead of comparing it.

Own checks of the same run:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - Scan shift through every chain
     - PASS, 8 chains, 38 s; cases ``lost_scan_enable`` and ``broken_chain_link`` fail it, as they
       must
   * - X check after reset
     - PASS, 3 s; case ``unreset_valid`` fails it
   * - MBIST, March C- over all 14 macros on the routed netlist
     - PASS, 82 s; case ``stuck_sram_il`` fails with failing macros 0x0200, that macro alone
   * - Floorplan and scan targets on the final layout
     - PASS, ten items (utilization 51.9%, 8 chains of 1,952 or 1,953 flops); case
       ``wire_in_notch`` fails on ``notch``
   * - IR map at 1.25 times the virus power
     - PASS, VDD 0.759% (9.11 mV), VSS 0.782% (9.38 mV); cases ``cut_line``, ``sagging_corner``
       and ``other_outline`` fail it
   * - Hand-off views
     - written; abstract check: outline, 6 VDD and 6 VSS pads, notch and TopMetal2 free; each SDC
       read back alone with the same worst slack; timing models within +7.2 ps (slow), +4.1 ps
       (typical) and +3.5 ps (fast) of the block's port timing over 719 arcs; cases
       ``changed_arc`` (+50.0 ps on s_axis_tvalid's hold arc), ``notch_obstruction`` and
       ``sourcing_sdc`` fail them
   * - Hold cells
     - 870, listed by class (run record "Hold repair traced to its causes")

Before and after
================

Before is the full sign-off run of commit f77d51c (record "Full sign-off run"), after is this run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (f77d51c)
     - After (release 1.0)
   * - Setup, func and mbist, slow / typical / fast (ns)
     - +0.911 / +3.860 / +4.534
     - +1.034 / +3.713 / +4.410
   * - Setup, shift, slow / typical / fast (ns)
     - +16.885 / +17.667 / +18.066
     - +16.911 / +17.685 / +18.078
   * - Hold, func and mbist, slow / typical / fast (ns)
     - +0.245 / +0.100 / +0.030
     - +0.135 / +0.144 / +0.044
   * - Hold, shift, slow / typical / fast (ns)
     - +0.245 / +0.100 / +0.030
     - +0.135 / +0.144 / +0.044
   * - Hold cells
     - 4,121
     - 870
   * - IR drop at the virus power, VDD / VSS
     - 1.081% / 1.043%
     - 0.607% / 0.626%
   * - IR drop at 1.25 times, VDD / VSS
     - 1.352% / 1.303%, at interleaver buffer 1
     - 0.759% / 0.782%, at the clock entry on the west edge
   * - Power in the virus window (typical)
     - 105.6 mW
     - 106.5 mW
   * - DRC, main rules
     - 0 markers of 590 rules
     - 0 markers of 590 rules
   * - LVS
     - 502,107 instances, 92,063 nets, 213 ports
     - 500,848 instances, 89,100 nets, 213 ports
   * - Placed cells without macros and fill
     - 91,082 (1.686 mm2)
     - 88,087 (1.648 mm2)
   * - Utilization over the L
     - 52.2%
     - 51.9%
   * - Wire length
     - 8.17 m
     - 8.35 m

Instance and net counts in LVS include fill cells, so they follow the hold and repair cells.

What failed on the way
======================

- A full run on the layout of commit d7c213a failed ``electrical`` on one fanout item in every mode
  and corner: ``clkbuf_3_0_0__000903_/X`` drove 9 pins against the limit of 8, because HARQ bank 7's
  macro clock chain had joined that full tree net. The chain now joins only a net with a load to
  spare. That run was stopped after the failure, and its other results are not used.
- Two trials failed ``port_buffers`` on ``rst_cfg_n`` and ``trst_n``, whose buffers setup repair
  had taken out. Port buffers are now held.
- The first build of the views failed the model comparison by up to 1.7 ns on arcs through output
  port nets that logic inside the block also read. Those readers now take the signal ahead of the
  port buffer, and no arc is excused any more.

Not run or open
===============

``signoff/pending`` was empty for the run. After it, one row of the project's own went in for the
first point below.

- The kit's extra DRC rules ran in their own folder on this layout after the release run (record
  "DRC with the kit's extra rules"): 0 markers of 272 rules, 10,527 s. The pending row was then
  taken out.
- ``make tap-currents`` on this run first failed: it took each tap's pad as 6 um square, and on
  the 16 um straps it found 20 of the 89.2 mA on VDD. With the pad as the strap-width square where
  the analysis places its source, the taps of each rail sum to 88.8 mA, and the integration notes
  give each tap's current.
- ``make ci`` (``.ci/run``) ran in a clean clone of 68bc12f with an empty HOME: exit 0 in 1,016 s
  (17 min), while the extra-rules DRC ran beside it. The commits after 68bc12f change documents,
  the pending list and the tap-current measurement, which CI does not run.
- Density and metal fill are left to the chip.
