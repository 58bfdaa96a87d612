Clock detours on the release layout
===================================

The clock detour check (``make clock-detours``, limits in the specification, "Clock trees") was
first run at commit 4c55239 on a copy of the release layout, the final routed DEF of commit 69c3c12
(SHA-256 904e63de...). It fails there. 13 of the 4,493 clock nets are routed more than 1.25 times
and more than 200 um over the Steiner length of their pins::

   make clock-detours CHECK_DEF=build/rel/hsdsch_enc.def

.. code-block:: text

   clock detours: listed above 1.25 times and 200 um over the Steiner estimate
   net                             pins   routed um  estimate um  ratio  excess um
   clknet_6_2__f__000903_             5      3669.8       1505.2   2.44     2164.7
   clknet_0__000959_                  4      2570.5       1362.7   1.89     1207.8
   clknet_3_3_0__000925_              6      1930.9        861.2   2.24     1069.7
   clknet_5_31__f__000923_            4      1346.3        355.8   3.78      990.5
   macro_clock_lead405                2      1502.6        587.7   2.56      914.9
   macro_clock_lead401                2      1607.1        848.9   1.89      758.2
   macro_clock_lead411                2      1337.5        602.4   2.22      735.1
   clknet_5_36__f__000922_            3      1016.8        415.0   2.45      601.9
   clknet_2_2_0__000923_              2      1369.1        955.1   1.43      413.9
   clknet_2_1_0__000922_              3      1142.4        744.1   1.54      398.3
   macro_clock_lead481                2       987.4        653.3   1.51      334.1
   clknet_2_4_0__000924_              5       897.4        631.6   1.42      265.8
   macro_clock_lead397                2       911.0        657.4   1.39      253.7
   clock detours: 4493 clock nets, 476940 um of clock wire, 13 listed, 0 unrouted, 0 unmeasured
   FAIL clock_detours: 13 detoured, 0 unrouted and 0 unmeasured clock nets in build/rel/hsdsch_enc.def

The 13 nets hold 20,289 um of clock wire, 10,108 um of it over their estimates. Three of them are
traced in the run record "Hold repair traced to its causes": ``clknet_6_2__f__000903_`` runs round
lane buffers 0 and 1, ``clknet_0__000959_`` is HARQ bank 6's access tree across the lane buffers,
and ``macro_clock_lead401`` is a macro clock chain net round the macros. The other ten were not
traced. One more net is over 200 um but stays under the ratio (``clknet_4_1_0__000903_``, 1,695.4
um against 1,429.7 um, 1.19 times).

The route stage's layout of the same run (``route.def``, SHA-256 a8775236...) has the same clock
wiring and fails with the same 13 nets. With that copy as the only stage file of a scratch build
folder and ``make finish -o route.def``, make ran the check, stopped before fill and left no
``route_clock_detours.txt``.

Case and pass
-------------

``make clock-detours-case`` on the same copy added 1 mm of Metal4 to ``clknet_leaf_0__000903_``
(routed 1,102.7 um, now 2,102.7 um, against 1,091.3 um). The check listed that net among 14, so
the case passed. With the limits raised for a trial (``CLOCK_DETOUR_RATIO=5
CLOCK_DETOUR_LENGTH=3000``) the check passed with no net listed. A copy with the wire of
``clknet_leaf_0__000903_`` removed failed with that net unrouted.

Each run of the check took 18 to 25 s, most of it in reading the DEF, and the case 27 s with its
copy.

Lengths
-------

The database's own wire length reaches Tcl only as a pointer, so the check sums the segments of the
wire's paths. On three nets that sum equals a sum taken from the DEF text (3,669.84, 2,570.52 and
1,607.065 um), while the database's length, read through its Python interface, is 0.8 to 2.9 um
longer (3,671.76, 2,573.40 and 1,607.905 um) because it counts the patches at the pins. On all 4,493
nets, the estimate came out 0.3% longer on average than an iterated 1-Steiner tree over the
Hanan grid, and 17.8% longer at most, so the check errs towards passing a net. Those comparisons
ran in scratch scripts that are not kept.

Not run
-------

The flow was not rerun, and no detour was mended. The release layout stays as it is, and ``make
gds`` now stops after routing on this design until the 13 nets are routed within the limits.
