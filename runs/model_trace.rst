Timing models against the block's port timing
=============================================

Release 1.2's timing models differ from the block's own port timing by up to +15.5 ps (slow), +13.7
ps (typical) and +12.1 ps (fast). Release 1.1's models differed by up to +7.7, +6.8 and +5.4 ps. In
release 1.2 the largest difference at every corner is the setup of ``cfg_awaddr[11]`` against
``clk_cfg`` for a rising input. The tolerance is 20 ps. This record traces that difference on the
release 1.2 layout. The views and the comparison were not changed.

Run
---

At commit 32fa23b, ``make views model-trace`` ran on the release 1.2 build folder, which holds the
routed database of the release run of 614ec37 (routed DEF SHA-256 bc71f6f9...). The views' inputs
had not changed since that run, so the model and the parasitics were not written again. The only
change at that commit was in ``scripts/port_timing.tcl``, so the port timing ran again. Its tables
came out identical to the release run's at all three corners.

``make model-trace`` takes one input (``TRACE_PORT``, by default ``cfg_awaddr[11]``) at one corner
(``TRACE_CORNER``, by default slow). It times that input twice:

- with every other input switching ideally, as ``make views`` does;
- with every other input at the largest transition of the model's check tables, 2.507 ns.

Each time it compares the input's arcs with the model and reports the worst setup path for each
edge. Slow corner:

.. code-block:: text

   trace: cfg_awaddr[11] (rise), every other input at a transition of 0 ns: setup 0.74103 ns at u_cfg_regs.irq_status[2]$_DFF_PP0_/D
   model against the block, every other input at a transition of 0 ns:
   cfg_awaddr[11] clk_cfg hold_rising fall: model 2.40005 ns, block 2.40005 ns, difference +0.00 ps
   cfg_awaddr[11] clk_cfg hold_rising rise: model 2.49242 ns, block 2.49242 ns, difference +0.00 ps
   cfg_awaddr[11] clk_cfg setup_rising fall: model 1.23012 ns, block 1.23011 ns, difference +0.01 ps
   cfg_awaddr[11] clk_cfg setup_rising rise: model 0.75648 ns, block 0.74103 ns, difference +15.45 ps
   trace: cfg_awaddr[11] (rise), every other input at a transition of 2.507348 ns: setup 0.75648 ns at u_cfg_regs.irq_status[2]$_DFF_PP0_/D
   model against the block, every other input at a transition of 2.507348 ns:
   cfg_awaddr[11] clk_cfg setup_rising rise: model 0.75648 ns, block 0.75648 ns, difference +0.00 ps

The same target at the typical and fast corners (``TRACE_CORNER=typ``, ``fast``) gave:

.. code-block:: text

   typ:  setup_rising rise: model 0.44439 ns, block 0.43064 ns, difference +13.75 ps
         others at 2.507346 ns: model 0.44439 ns, block 0.44439 ns, difference +0.00 ps
   fast: setup_rising rise: model 0.22883 ns, block 0.21670 ns, difference +12.13 ps
         others at 2.507343 ns: model 0.22883 ns, block 0.22883 ns, difference +0.00 ps

Cause
-----

The model writer times each input's setup with the other inputs at the largest transition of its
tables. A Liberty arc cannot depend on another pin's slew, so this choice covers the worst
neighbour. The timer then gives a gate the worse of the slews that arrive on its inputs. Wherever a
path from one input shares a gate with another input, the model's setup for that input includes the
slew that the other input causes there. With every other input held at 2.507 ns, the block's own
setup equals the model's to 0.01 ps at all three corners.

On ``cfg_awaddr[11]`` that gate is ``_055835_``, a sg13g2_nor2_2. Its input B comes from
``cfg_awaddr[11]`` through ``port_buffer33``, and its input A from ``cfg_awaddr[10]`` through
``port_buffer31`` (routed netlist of the views). The worst setup path, from
``trace_slow/ports_0.log`` and ``trace_slow/ports_2.507348.log`` (cap, slew, delay and time in pF and
ns):

.. code-block:: text

   others at 0 ns:
      0.01667    0.06036    0.07366    0.18938 v _055835_/Y (sg13g2_nor2_2)
      0.02200    0.16296    0.15868    0.34975 ^ _055841_/Y (sg13g2_nand3_1)
      0.00917    0.07576    0.22758    0.57936 ^ _055861_/X (sg13g2_or3_1)
                                       3.39494   data arrival time
   others at 2.507348 ns:
      0.01667    0.07862    0.07366    0.18938 v _055835_/Y (sg13g2_nor2_2)
      0.02200    0.17215    0.16940    0.36047 ^ _055841_/Y (sg13g2_nand3_1)
      0.00917    0.07596    0.23223    0.59472 ^ _055861_/X (sg13g2_or3_1)
                                       3.41039   data arrival time

The delay of the nor2 stays the same, but its output slew rises from 0.060 to 0.079 ns. Most of
the 15.45 ps comes from the next two gates, 10.7 ps in the nand3 and 4.6 ps in the or3.

Hold is not affected. The hold arcs of all 86 inputs agree with the block's own timing to within
0.01 ps at all three corners, with the other inputs switching ideally. This comes from the views of
the sign-off run of a5438ad below, compared with ``scripts/compare_liberty.py --ports`` given every
input that has a hold arc, one corner at a time. The largest hold differences were +0.01 ps at
``cfg_awaddr[4]`` (slow), ``cfg_araddr[7]`` (typical) and ``s_axis_tdata[5]`` (fast).

At the slow corner, eleven other input setup arcs differ by more than 2 ps:

- ``cfg_awaddr[2]`` to ``[4]`` and ``[6]`` to ``[10]`` for a rising input, 4.85 to 14.22 ps;
- ``cfg_arvalid`` for a rising input, 2.70 ps;
- ``cfg_wdata[18]`` and ``[24]`` for a falling input, 2.76 and 2.89 ps.

``make model-trace TRACE_PORT=...`` ran on each of these ports. With the other inputs held, every
one of them agreed with the model to within 0.01 ps.

Why it grew in release 1.2
--------------------------

In release 1.1 the worst setup path of ``cfg_awaddr[11]`` for a rising input ended at
``u_cfg_regs.mbist_mask[0]`` (-0.40104 ns), through a sg13g2_or4_1. That gate's own output slew,
0.117 ns, is larger than any slew a neighbour gives it, so the model differed by +0.37 ps there.
This trace of release 1.1 ran ``scripts/port_timing.tcl`` of 32fa23b by hand on release 1.1's
database and views. ``make`` was not used for it, because it would have written release 1.1's views
again with release 1.2's constraints.

In release 1.2 the clock window puts hold cells on the status paths from ``clk_core`` into the
register file. The hold-cell list of the release run has two sg13g2_dlygate4sd3_1,
``hold4687`` and ``hold4688``, in front of ``u_cfg_regs.irq_status[2]``, for the path from
``u_cfg_regs.event_first[2]`` (class "clock window: status into the register file"). The register
file's address decoding reaches the same D pins, so those paths grew by 1.30 ns at the slow corner.
They became the worst setup paths of ``cfg_awaddr[10]`` and ``[11]``, and they pass through
``_055835_``. Release 1.1 had no hold cell on any ``irq_status`` register.

Model writing
-------------

The views' scripts do not cause the difference, and no change to them removes it. In scratch
sessions on the release 1.2 layout, the model was written twice more, outside ``make``:

- with every input given a transition of 0.1 ns in the constraints;
- with a maximum transition of 0.5 ns on the inputs.

Both times the arc stayed at 0.75648 ns. The model writer sets the transitions itself. The
difference is therefore a margin that the models keep on input setup and never on hold. The views,
the 20 ps tolerance and the views' failing case stay as they are.

Not traced
----------

The clock-to-output arcs differ by a smaller amount, and always to the safe side. At the slow
corner the late arcs are up to 7.2 ps later than the block's own timing and the early arcs up to
4.2 ps earlier. At the fast corner the figures are 1.6 and 1.5 ps. Release 1.1 showed the same
spread, with +7.7 ps at ``cfg_rdata[3]``. Scratch sessions on ``cfg_rdata[6]`` at the slow corner,
outside ``make`` and without derates, showed the following:

- The model's early arc equals the block's own clock-to-output at the model's first two load
  points, 31.3 and 156 fF. At the 20 fF that the comparison adds, it is 1.8 ps earlier. That part is
  the straight line between the two load points.
- The model's late arc lies a constant 8.66 ps above the block's own timing at both load points and
  at clock transitions of 0 and 0.174 ns. The block has one path to this output, and its early and
  late times are equal.
- None of these moved the arcs: holding every other input and clock at 2.507 ns, lifting the case
  analysis of ``test_mode`` from the clock multiplexer, or loading every other output with 1.2 pF.

The cause of the 8.66 ps was not traced.

Sign-off after the trace
------------------------

The trace changed ``scripts/port_timing.tcl``, ``scripts/compare_liberty.py`` and
``flow/views.mk``, so the whole sign-off ran again. A clean checkout of a5438ad ran ``make signoff
SIGNOFF_ARGS=--record CORES=8`` with an empty HOME, on a machine that had not built the block
before:

.. code-block:: text

   SIGNOFF PASS hsdsch_enc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   build/flow/views/hsdsch_enc_slow.lib: 719 arcs compared, largest unlisted difference +15.5 ps at cfg_awaddr[11] setup_rising (rise) against clk_cfg, tolerance 20 ps: PASS
   build/flow/views/hsdsch_enc_typ.lib: 719 arcs compared, largest unlisted difference +13.7 ps at cfg_awaddr[11] setup_rising (rise) against clk_cfg, tolerance 20 ps: PASS
   build/flow/views/hsdsch_enc_fast.lib: 719 arcs compared, largest unlisted difference +12.1 ps at cfg_awaddr[11] setup_rising (rise) against clk_cfg, tolerance 20 ps: PASS

The run took 97 minutes and ended with status 0. Every own check and failing case gave the expected
result. The routed DEF has the same SHA-256 as release 1.2's (``bc71f6f9...``), and the
``runs/signoff.csv`` that the run wrote is identical to release 1.2's. Release 1.2 stays the
release.
