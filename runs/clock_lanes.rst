Clock routing across the lane buffers
=====================================

In release 1.0 the four lane buffers stood in two columns 40 um apart, and the tree builder placed
its buffers without regard to them. The lane buffers block Metal1 to Metal4, and clock nets have no
upright layer above Metal4, so a clock net from the south to the lane buffers' pin channel or to
HARQ 6 and 7 could cross them only in that channel or at the ends of the group. The channel held
the global router's overflow, and the clock nets that lost it ran round the lane buffers. The worst,
``clknet_6_2__f__000903_``, took 3,671 um against 1,634 um and clocked lane 1's gate 0.28 ns late at
the fast corner (run record "Hold repair traced to its causes"), and the routed round put 352 hold
cells on register-to-register paths behind it. The clock detour check listed 13 clock nets of that
layout (run record "Clock detours on the release layout").

Cause and fix
-------------

We found three causes and fixed each in the floorplan or in the tree's structure. No repair step
was changed.

- The channel was too narrow for the nets that need it. The street between the columns is now
  160 um wide and holds no cells. The specification ("Macros") derives the width from the 530 nets
  whose shortest way across the lane buffers it is.
- The tree builder formed clusters and branches across the lane buffers. Sinks that a clock or
  clock gate reaches only across them now hang behind a buffer at the nearest way into their
  region (an end of the group or the street), held while the tree is built. After the tree stands,
  a tree buffer that its driver reaches only across the lane buffers moves to that way, and its
  loads on the driver's side move to the driver's net. HARQ bank 6 and 7's access gates were among
  these clocks.
- Macro clock repeaters lay on straight lines across macros (``macro_clock_lead401``, 1,609 um for
  849 um). The chains now follow the shortest way round the macros on a 10 um grid, with a repeater
  at every turn back.

Two more changes came from the trials. Next to the HARQ and interleaver pin edges the macros' own
nets fill Metal3 and Metal5, and tree nets that ran along the edges there wound through the layers
(``clknet_0__000961_``, HARQ bank 2's access tree, 709.7 um against 507.9 um in a trial). Tree
buffers that drive only tree buffers, and the chains' repeaters, now keep 100 um out from the pin
edges. The chains also use sg13g2_buf_16 every 1,000 um instead of sg13g2_buf_8 every 500 um, which
raised the far macros' clock lead. The wider street moved the west column of lane buffers 120 um
west, and the drop at the clock entry on the west edge rose to 0.809% on VSS at 1.25 times the
virus power in a trial, so a TopMetal1 pair now stands over that entry.

Trials
------

Each trial ran the flow from the floorplan or from the tree stage in a build folder of its own, at
the flow's thread counts. The release layout was first built again in the same way with only the
count of hold ends added to the stage reports; its routed DEF has the release's SHA-256
(904e63de...), so its counts stand for release 1.0. Hold ends below zero are counted before any
hold repair of the stage, at the fast corner in the func mode, after global routing and after the
first detailed route. Detoured nets are those over both limits of the clock detour check. Setup is
the route stage's own figure at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 30 9 9 9 9 9 9 16

   * - Trial
     - Hold ends, global route
     - Hold ends, first route
     - Detoured clock nets
     - Hold cells
     - Routed round, register to register
     - Setup (ns)
     - Far macros' lead (ns)
   * - Release 1.0, rebuilt
     - 417
     - 397
     - 13
     - 870
     - 352
     - +0.913
     - 0.53 to 0.86
   * - Street of 160 um alone
     - 0
     - 1
     - 14
     - 558
     - 0
     - +1.137
     - not read
   * - Street of 100 um alone
     - 8
     - 0
     - 12
     - 469
     - 0
     - +1.347
     - not read
   * - 160 um, regions by bands, chains round the macros
     - 45
     - 0
     - 3
     - 396
     - 0
     - +1.200
     - 0.41 to 0.76
   * - The same, chains of sg13g2_buf_16 every 1,000 um
     - 51
     - 2
     - 1
     - 277
     - 0
     - +1.569
     - 0.75 to 1.01
   * - The same, trunks off the pin edges
     - 44
     - 9
     - 0
     - 232
     - 0
     - +1.358
     - 0.75 to 1.01
   * - Regions by barred ways, crossing tree buffers moved
     - 0
     - 0
     - 0
     - 269
     - 0
     - +1.362
     - not read
   * - The same, TopMetal1 pair at the west edge
     - 0
     - 0
     - 1
     - 311
     - 0
     - +1.566
     - not read
   * - The same, chains off the pin bands (release 1.1)
     - 0
     - 0
     - 0
     - 311
     - 0
     - +1.710
     - 0.83 to 1.10

The 40 um channel carried 135 nets at mid height (61 on Metal2, 74 on Metal4), and all 14 gcell
edges that the global router's congestion report named lay in it. The 160 um street carries 471
(218 and 253), and 3 of the 4 named edges lie at its corners with the pin channel, none of them
short of tracks.

The first regions were bands above, between and below the lane buffers, so a sink just west of
them counted as across them, and the tree builder moved and copied the region buffers until they
were held. Those trials still
listed tree nets that entered the pin channel from a tree buffer placed in it with loads on both
sides (``clknet_2_0_0__000924_``, 1,629.5 um against 1,198.3 um). Regions are now cut by whether
both L-shaped ways between driver and sink run upright through a lane buffer. Moving a crossing
tree buffer with loads on both sides without taking its far loads to the driver's net listed one
more net (``clknet_4_7__f__000925_``, 1,310.4 um against 762.9 um). In the trial with the west-edge
pair, one chain net still ran along the HARQ 2 and 3 pin edge (``macro_clock_lead437``, 1,118.2 um
against 872.4 um), which keeping the chains' repeaters out of the pin bands removed.

Release 1.1
-----------

The release 1.1 layout is the last trial's, built again from a clean checkout (routed DEF SHA-256
099991ac... in both, run record "Release 1.1"). Its clock detour check:

.. code-block:: text

   clock detours: listed above 1.25 times and 200 um over the Steiner estimate
   clock detours: 4587 clock nets, 471405 um of clock wire, 0 listed, 0 unrouted, 0 unmeasured
   PASS clock_detours: no clock net of build/flow/final/hsdsch_enc.def detours

and the flow's stage reports before hold repair, fast corner, against release 1.0:

.. code-block:: text

   global_route fast: setup WNS 4.506 TNS 0.00, hold WNS -0.310 TNS -64.76, 417 hold ends below zero
   route_first fast: setup WNS 4.493 TNS 0.00, hold WNS -0.274 TNS -48.91, 397 hold ends below zero

   global_route fast: setup WNS 4.310 TNS 0.00, hold WNS 0.057 TNS 0.00, 0 hold ends below zero
   route_first fast: setup WNS 4.388 TNS 0.00, hold WNS 0.061 TNS 0.00, 0 hold ends below zero

Below, release 1.0 is its release run and the rebuild above, release 1.1 its release run. Clock
wire and detoured nets come from the clock detour check, clock load from ``make clock-load`` (slow
corner), hold cells from ``make hold-classes``, the rest from the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Clock nets over the detour limits
     - 13 of 4,493
     - 0 of 4,587
   * - Clock wire
     - 476,940 um
     - 471,405 um
   * - Clock net capacitance, wire / with pins
     - 70.93 / 134.91 pF
     - 68.87 / 133.03 pF
   * - Hold ends below zero, global route, fast / slow
     - 417 / 62
     - 0 / 0
   * - Hold ends below zero, first detailed route, fast / slow
     - 397 / 62
     - 0 / 0
   * - Hold cells in all
     - 870
     - 311
   * - Hold cells of the routed round on register-to-register paths
     - 352
     - 0
   * - Hold cells on macro inputs (on HARQ 2, 3 and the interleaver buffers)
     - 200 (163)
     - 19 (19)
   * - Far macros' clock lead, slow corner, placement estimates
     - 0.53 to 0.86 ns
     - 0.83 to 1.10 ns
   * - Worst hold slack, fast corner
     - +0.044 ns
     - +0.047 ns
   * - Worst setup slack, func and mbist, slow corner
     - +1.034 ns
     - +1.852 ns
   * - Power in the virus window, of it in the clock network
     - 106.5 mW, 18.1 mW
     - 105.7 mW, 17.6 mW
   * - Static IR drop at 1.25 times, VDD / VSS
     - 0.759% / 0.782%
     - 0.678% / 0.726%
   * - Utilization over the L
     - 51.9%
     - 51.8%

.. image:: ../doc/lane_clock_before.png
   :width: 640
   :alt: Release 1.0: clock wiring over the lane buffers, with a 40 um channel between the columns

.. image:: ../doc/lane_clock_after.png
   :width: 640
   :alt: Release 1.1: clock wiring over the lane buffers, with a 160 um street between the columns

Both pictures show the clock wiring alone between x = 600 and 2,700 um and y = 1,450 and 2,800 um
(``make clock-picture CLOCK_DEF=...`` on each release's routed DEF).

Not checked
-----------

- The kit's extra DRC rules were not run on the release 1.1 layout.
- The trials were judged by the flow's own timing, the clock detour check and the hold-cell list.
  Sign-off's slack, electrical, power and IR groups ran on two of them before the release run, and
  the full command only on release 1.1.
