=====================
Full sign-off run
=====================

The first full pass ends with two full sign-off runs (``signoff run signoff/hsdsch_enc.toml``), each
on one routed database that did not change while it ran. Both are in every mode (func, shift,
mbist) at the slow, typical and fast corners, with the virus run as the power workload and the six
supply taps per rail as the IR sources.

Changes before the runs
=======================

The second routing of the earlier record left four layout items and a broken check. We fixed them
in the flow and reran it from the stage that each change touched:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Finding
     - Fix
     - Effect
   * - The lane buffers' pin channel was shut at its east end by the notch
     - the lane group starts 150 um west of the notch
     - placed slack +1.07 to +1.79 ns
   * - A Metal5 VSS pair half a row under the notch's edge put TopMetal1 via pads 0.69 um from it
     - the Metal5 pattern starts 7.5 rows up
     - the router's eight uncounted TopMetal1 spacing markers are gone
   * - ``scan_in_buffer[N]`` names did not match the extracted parasitics, so ``parasitics`` failed
       16 nets and ``power`` and ``ir`` stopped (a run on the trial outline, stopped early)
     - the buffers and nets are named ``scan_in_buffer_N`` and ``scan_in_buffered_N``
     - parasitics 3 of 3
   * - The floorplan check could not read a routed wire
     - it reads wires point by point and follows tck through its tree
     - ten of ten items on the final layout
   * - The routed cell area (1.674 mm2 without fill) gave 52.8% on the trial outline
     - outline 5,000.64 x 3,333.96 um, derived in the specification's Outline section
     - 52.1%

First full run: the new outline
===============================

The layout of commit 39e53c0, judged with the pending list of the first routed layout, passed
every check except one crossing item. Structure, slack, electrical, DRC and LVS failed only on the
pending rows that nothing failed under any more.

.. code-block:: text

   fail synchroniser/u_tap.handshake_request | u_tap.handshake_ack reaches scan_out[7], which is no flip-flop

Chain 7 ended on the TAP handshake's acknowledge, the clk_core flop nearest ``scan_out[7]``, so its
output had a second load besides the synchronizer. The stitch now passes over any flop whose fan-out
reaches a register on tck, and the pending list was emptied.

Second full run: the pass
=========================

The layout of commit f77d51c, with the pending list of commit d3f7772 (empty), ran with
``--record``, which wrote ``runs/signoff.csv``. The verdict:

.. code-block:: text

   SIGNOFF PASS hsdsch_enc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst slack in ns at each mode and corner, with extracted parasitics, 5% OCV and the clock
uncertainty. TNS is 0 everywhere.

.. list-table::
   :header-rows: 1
   :widths: 16 22 12 12 14 12 12

   * - Mode
     - Corner
     - Setup
     - Hold
     - Output setup
     - Recovery
     - Removal
   * - func, mbist
     - slow_1p08V_125C
     - +0.911
     - +0.245
     - +3.558
     - +3.677
     - +0.821
   * - func, mbist
     - typ_1p20V_25C
     - +3.860
     - +0.100
     - +4.296
     - +6.486
     - +0.486
   * - func, mbist
     - fast_1p32V_m40C
     - +4.534
     - +0.030
     - +4.724
     - +8.056
     - +0.302
   * - shift
     - slow_1p08V_125C
     - +16.885
     - +0.245
     - +8.636
     - +7.211
     - +0.423
   * - shift
     - typ_1p20V_25C
     - +17.667
     - +0.100
     - +8.724
     - +7.781
     - +0.298
   * - shift
     - fast_1p32V_m40C
     - +18.066
     - +0.030
     - +8.781
     - +8.084
     - +0.193

.. code-block:: text

   setup/func/slow_1p08V_125C  0.91127 ns, u_rate_setup.second_puncture/Q to u_rate_setup.sys_sent[6]/D
   hold/func/fast_1p32V_m40C   0.029873 ns, u_ingress.u_segment.wr_data[20]/Q to g_lane[1] lane buffer A_DIN[20]
   drc    deck: ran 590 KLayout rules (main rules; extra rules off above 10,000 cells, density not checked)
   lvs    top/hsdsch_enc: compared 502107 instances, 92063 nets and 213 ports; 0 opens, 0 shorts
   routing  rules: 0 violations; opens: 0 of 92061 signal nets; 0 nets above Metal5
   antenna  nets: 0 nets break an antenna rule
   power  total: 105.6 mW on the run test=virus, mode func, corner typ_1p20V_25C
   ir     drop/VDD: 1.0812 % (at most 1.6), 13 mV at u_il_buf.g_bank[1].u_sram_il.u_macro
   ir     drop/VSS: 1.0426 % (at most 1.6), 12.5 mV at u_il_buf.g_bank[1].u_sram_il.u_macro
   crossings  11 of 11, synchroniser/u_tap.handshake_request: 2 crossings
   coverage   lines 99.199 %, branches 97.738 %
   mutants    all 26 of 30, control 18 of 20

The routed block holds 91,096 instances without fill: 70,628 logic cells, 18,983 buffers (4,318 in
clock trees) and the 14 macros, with 411,011 fill cells. The flow's own figures on it were setup
+1.000 ns (slow) and hold +0.095 ns (fast). Sign-off reads the fast-corner hold 65 ps worse, at a
lane buffer's data input. The margin is thin but met.

Own checks on the same database
===============================

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Result on the final layout
     - Failing cases
   * - ``make scan-shift``
     - 8 chains of 1,952 or 1,953 flops shift their pattern through, in 32 s
     - lost scan enable, broken chain link: both fail
   * - ``make xcheck``
     - no control output unknown after reset, 30 symbol beats out
     - unreset ``sym_valid``: fails
   * - ``make mbist-netlist``
     - March C- over all 14 macros passes, in 103 s
     - bit 37 of interleaver buffer 1 stuck at 1: fails on macro 9 alone
   * - ``make check-floorplan``
     - 10 of 10, utilization 52.2% (cells 1.686 mm2, macros 4.836 mm2, L 12.504 mm2)
     - turned macro, open chain, wire in the notch: each fails
   * - ``make ir-map``
     - VDD 1.352% (16.22 mV), VSS 1.303% (15.64 mV) at 1.25 times the virus power, against 2%
     - cut line, 30 mV more drop in the southeast corner: both fail

The IR map (``doc/ir_map.png``, drawn by ``make ir-map`` from this run's voltage files) is the map
before any fix. The drop is worst at the east interleaver buffer under the notch and lowest near
the west leg's taps. The grid needs no fix at this power.

.. image:: ../doc/ir_map.png
   :width: 640
   :alt: IR drop maps of VDD and VSS at 1.25 times the virus power

Rebuild from a clean checkout
=============================

``make signoff`` in a clean clone of commit 0c542bc, with an empty HOME, rebuilt every stage and
wrote a routed DEF and netlist identical to those of the run above (same SHA-256). Its sign-off run
ended ``SIGNOFF PASS`` with ``record`` passing 22 of 22 figures against ``runs/signoff.csv``, every
own check passed and failed its cases as above, and make returned 0. It took about 1 h 28 min.

Open
====

- Hold at the fast corner is +30 ps, into the lane buffers' data inputs from the ingress segment
  registers.
- About 1,600 hold buffers go in during routing, 1,208 of them in one round. Their cause has not
  been traced.
- DRC ran the kit's main rules. The extra rules and density were not run.
- The block abstract and timing model are not written yet.
