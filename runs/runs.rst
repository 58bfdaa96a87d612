====
Runs
====

One line for each run that decided something. Times are at the slow corner in the func mode, in
ns. Cells are counted as placed instances without macros, fill and taps. Area is the standard-cell
area without macros and fill, in mm2, as the run's record or report gave it. Four runs recorded no
area. Hold is the worst hold slack over the corners. Of the closure's trials, the first gives the
slack group of sign-off alone, and the second the flow's own timing, extracted as sign-off extracts,
because its full run was stopped.

.. list-table::
   :header-rows: 1
   :widths: 12 12 9 9 8 8 8 7 10 9 12

   * - Run
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - LANES
     - Cells
     - Area
     - Record
   * - First synthesis
     - synthesis
     -
     -
     -
     -
     -
     - 4
     - 77,433
     - 1.34
     - Trial netlist
   * - First placement
     - placement
     - -2.30
     - -50.8
     -
     -
     -
     - 4
     - 85,438
     - not recorded
     - Trial placement
   * - af825d1
     - placement
     - +0.775
     - 0
     - -0.68
     - 0
     -
     - 4
     - 82,238
     - 1.564
     - Trial placement
   * - First routed layout
     - routed, GDS
     - +0.884
     - 0
     - -0.082
     - 0
     - 0 antenna
     - 4
     - 92,198
     - not recorded
     - First routed layout
   * - 39e53c0
     - full sign-off
     - +0.940
     - 0
     - +0.048
     - 0
     - 0
     - 4
     - 90,604
     - 1.680
     - Full sign-off run
   * - f77d51c
     - full sign-off, SIGNOFF PASS
     - +0.911
     - 0
     - +0.030
     - 0
     - 0
     - 4
     - 91,082
     - 1.686
     - Full sign-off run
   * - repeater trial
     - routed, slack and electrical
     - +1.268
     - 0
     - +0.080
     - 0
     - 0
     - 4
     - 88,177
     - not recorded
     - Hold repair traced to its causes
   * - d7c213a, trial
     - full sign-off, stopped
     - +0.925
     - 0
     - +0.048
     - 0
     - 0
     - 4
     - 87,688
     - not recorded
     - Hold repair traced to its causes
   * - 69c3c12, release 1.0
     - release, SIGNOFF PASS
     - +1.034
     - 0
     - +0.044
     - 0
     - 0
     - 4
     - 88,101
     - 1.648
     - Release 1.0
   * - 69c3c12 layout, extra rules
     - DRC with the kit's extra rules, pass
     -
     -
     -
     -
     - 0
     - 4
     - 88,101
     - 1.648
     - DRC with the kit's extra rules
   * - 69c3c12 layout, clock detours
     - clock detour check, FAIL (13 clock nets)
     -
     -
     -
     -
     -
     - 4
     - 88,101
     - 1.648
     - Clock detours on the release layout
   * - Trial, street of 160 um alone
     - routed, flow timing
     - +1.137
     - 0
     - +0.052
     - 0
     - 0
     - 4
     - 88,018
     - 1.644
     - Clock routing across the lane buffers
   * - Trial, release 1.1 scripts
     - routed, flow timing and sign-off slack, power and IR groups
     - +1.852
     - 0
     - +0.047
     - 0
     - 0
     - 4
     - 87,834
     - 1.646
     - Clock routing across the lane buffers
   * - f2309ae, release 1.1
     - release, SIGNOFF PASS
     - +1.852
     - 0
     - +0.047
     - 0
     - 0
     - 4
     - 87,820
     - 1.646
     - Release 1.1
   * - Clock window, trial 1: window in every constraint file
     - routed, flow timing
     - +0.911
     - 0
     - +0.053
     - 0
     - 0
     - 4
     - 89,523
     - 1.667
     - Clock window between clk_cfg and clk_core
   * - Clock window, trial 2: as 1, setup repair on routes to +1.0 ns
     - routed, flow timing
     - +1.520
     - 0
     - +0.054
     - 0
     - 0
     - 4
     - 90,057
     - 1.672
     - Clock window between clk_cfg and clk_core
   * - Clock window, trial 3: as 2, synthesis without the window
     - routed, flow timing
     - +1.548
     - 0
     - +0.050
     - 0
     - 0
     - 4
     - 90,657
     - 1.666
     - Clock window between clk_cfg and clk_core
   * - Release 1.1 layout with the window
     - sign-off parasitics, own timing of the classes between the clocks
     - +1.850
     - 0
     - -0.390
     - 0
     - 0
     - 4
     - 87,820
     - 1.646
     - Clock window between clk_cfg and clk_core
   * - DRC with the extra rules, release 1.2 layout
     - extra-rules DRC
     -
     -
     -
     -
     - 0 of 862 rules
     - 4
     - 90,657
     - 1.666
     - DRC with the kit's extra rules
   * - 614ec37, release 1.2
     - release, SIGNOFF PASS
     - +1.691
     - 0
     - +0.067
     - 0
     - 0
     - 4
     - 90,657
     - 1.666
     - Release 1.2
   * - 32fa23b, model trace on the release 1.2 layout
     - views, one input traced
     -
     -
     -
     -
     -
     - 4
     - 90,657
     - 1.666
     - Timing models against the block's port timing
   * - a5438ad, sign-off after the model trace
     - full sign-off, SIGNOFF PASS, layout identical to release 1.2
     - +1.691
     - 0
     - +0.067
     - 0
     - 0
     - 4
     - 90,657
     - 1.666
     - Timing models against the block's port timing
   * - 8621edf, first layout of the repaired RTL
     - full sign-off in the working tree, FAIL (clocks, and bench for the tests not yet written)
     - +1.877
     - 0
     - +0.040
     - 0
     - 0
     - 4
     - not recorded
     - 1.642
     - Release 1.3
   * - d97523e, trial 1, moved tree buffers resized
     - sign-off slack and clocks only, PASS
     - +1.508
     - 0
     - +0.038
     - 0
     -
     - 4
     - not recorded
     - not recorded
     - Release 1.3
   * - ec3b622, trial 2, constraints read after the first global route
     - sign-off slack and clocks only, PASS; the release layout
     - +1.648
     - 0
     - +0.050
     - 0
     -
     - 4
     - 87,435
     - 1.641
     - Release 1.3
   * - a7c3523, release 1.3
     - release, SIGNOFF PASS
     - +1.648
     - 0
     - +0.050
     - 0
     - 0
     - 4
     - 87,435
     - 1.641
     - Release 1.3
   * - 229a0da, tests for two faults
     - full sign-off, SIGNOFF PASS; release 1.3's layout
     - +1.648
     - 0
     - +0.050
     - 0
     - 0
     - 4
     - 87,435
     - 1.641
     - Two faults outside the mutant sample
