DRC with the kit's extra rules
==============================

The release run checks the kit's main rules only, because the sign-off command leaves the extra
rules out of a release of more than 10,000 cells, and ``signoff/hsdsch_enc.toml`` does the same for
every run. The extra rules are the kit's latch-up (LU), well (NW and others) and fill rules. They run
through their own configuration, ``signoff/hsdsch_enc_extra.toml``, which takes the same limits and
layout and sets ``extra_rules = true``, in an output folder of their own::

   signoff run signoff/hsdsch_enc_extra.toml --only drc -D final=FOLDER --out build/signoff/OUT -j 7

FOLDER holds the routed DEF, GDS, database and netlist of one layout. The deck splits the extra
rules into six scripts, and each runs flat on one core. On this block the well rules and LU.c, LU.c1
take about 2 h 25 min each, so a run lasts about three hours.

Release 1.2 layout
------------------

The run on the release 1.2 layout ended with no marker on any of the 862 rules. Its folder held the
routed files of trial 3 of the record "Clock window between clk_cfg and clk_core", which the
release run of 614ec37 then rebuilt: the same routed DEF (SHA-256 ``bc71f6f9...``), and a GDS that
differs only in the structures' date stamps (KLayout's ``strmcmp`` finds no difference). It ran
from 07:57 to 11:20 on 21 December (3 h 23 min, 12,154 s in the command's report), beside the
release run for most of that time. From its output:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 12154 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist,
                 RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules; markers in build/signoff/drc_extra/drc
   gds/wires: 0 shapes of the database are missing from the GDS
   gds/cells: 0 cells differ between the GDS and the database

The command ends a run of one group with "SIGNOFF PARTIAL (not signed off)", since it ran only
``drc``; the release's verdict is the release run's. Each script's marker database holds no item.
Times, from the scripts' logs (the layout was read and held to the database first, 32 min):

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Rules
     - Script
     - Started
     - Time
     - Markers
   * - NW and the other well rules
     - extra0
     - 08:29
     - 2 h 50 min
     - 0
   * - LU.a
     - extra1
     - 08:29
     - 26 min
     - 0
   * - LU.d
     - extra2
     - 08:29
     - 39 min
     - 0
   * - LU.d1
     - extra3
     - 09:28
     - 47 min
     - 0
   * - LU.c, LU.c1
     - extra4
     - 08:29
     - 2 h 46 min
     - 0
   * - metal, via, slot and metal fill rules
     - extra5
     - 09:35
     - 37 min
     - 0
   * - main rules (front end, back end, wells)
     - front, back, wells
     - 08:55, 09:08, 09:17
     - 22, 20, 18 min
     - 0

Release 1.0 layout
------------------

The run on the release 1.0 layout ended with no marker. Its folder held the routed files of the release
run (DEF SHA-256 904e63de...), and it ran from 21:53 on 20 December to 00:49 with four scripts at a time. Before the
rules, the command read the layout and held the GDS to the database (27 minutes). From its output:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 10527 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist,
                 RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules; markers in .../drc_extra_s4/drc
   gds/wires: 0 shapes of the database are missing from the GDS
   gds/cells: 0 cells differ between the GDS and the database

The 862 rules are the 590 main rules, which the release run had passed, and 272 extra rules:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Rules
     - Script
     - Rules run
     - Time
     - Markers
   * - NW and the other well rules
     - extra0
     - 179
     - 2 h 25 min
     - 0
   * - LU.a
     - extra1
     - 1
     - 22 min
     - 0
   * - LU.d
     - extra2
     - 1
     - 32 min
     - 0
   * - LU.d1
     - extra3
     - 1
     - 30 min
     - 0
   * - LU.c, LU.c1
     - extra4
     - 2
     - 2 h 28 min
     - 0
   * - metal, via, slot and metal fill rules (M1 to M5, V1 to V4, Slt, M1Fil to M5Fil, TM1Fil,
       TM2Fil)
     - extra5
     - 88
     - 23 min
     - 0
   * - main rules (front end, back end, wells)
     - front, back, wells
     - 590
     - 18 min each
     - 0

The block keeps to the extra rules as it stands, so no marker needed a fix. Density was not
checked, because metal fill and the density rules are the chip's after its own fill (integration
notes, "Layers and the notch"). An earlier run on the same layout (folder ``drc_extra_final``) was
stopped with the machine after LU.a and LU.d had passed. The first run, on the layout of f77d51c, is
kept below for its times.

Layout of f77d51c
-----------------

A first run on the layout of f77d51c (output folder ``drc_extra_before``) was stopped after the
closure layout had replaced it. Its extra scripts stood as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Rules
     - Script
     - Time
     - Markers
   * - LU.a
     - extra1
     - 31 min
     - 0
   * - LU.d
     - extra2
     - 47 min
     - 0
   * - M1.c to M5.d and M1Fil.a1 to M5Fil.d, the first 30 of the script's 88 rules; the run was
       stopped in the 31st
     - extra5
     - 72 min
     - 0 in those 30
   * - LU.d1
     - extra3
     - stopped after 41 min
     - not judged
   * - NW and the other well rules, 179 outputs
     - extra0
     - stopped after 3 h 12 min
     - not judged
   * - LU.c, LU.c1
     - extra4
     - stopped after 3 h 12 min
     - not judged
