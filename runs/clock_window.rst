Clock window between clk_cfg and clk_core
=========================================

Up to release 1.1 the constraints took the ``clk_cfg`` and ``clk_core`` pins as aligned, and the
flow repaired hold between the two clocks only against that. The skew that the chip could add was
whatever the layout left, 0.16 ns after ``clk_core`` by release 1.1's integration notes. The block
now asks the chip for a stated window, and its constraints, its flow and sign-off hold it.

Window and constraints
----------------------

The specification ("Window between clk_cfg and clk_core", under "Clocks, modes and resets")
derives the window from the kit's Liberty: the divider flop sg13g2_dfrbp_2 has a clock-to-output of
0.504, 0.336 and 0.228 ns at the slow, typical and fast corners, a chip that balances it with
buffers keeps about 0.33 ns of error over the corners, and one that does not balance it is late by
up to 0.50 ns. ``clk_cfg`` may reach its pin from 0.5 ns before to 0.5 ns after the matching
``clk_core`` edge, at every corner.

``constraints/clock_window.tcl`` sets it as an uncertainty between the two clocks in both
directions, read by ``func.sdc`` and ``mbist.sdc``. A value between two clocks replaces the capture
clock's own, so each one holds that value too: 0.55 ns for hold and removal, 0.84 ns for setup and
recovery into ``clk_core`` and 1.18 ns into ``clk_cfg``. The shift mode has none, since every
register then runs on ``tck``; with ``shift.sdc`` on release 1.1's layout no path starts or ends on
``clk_core`` or ``clk_cfg``. No exception was added between the two clocks.

On release 1.1's layout, with its sign-off parasitics, the window moved every setup and hold slack
between the clocks by exactly 0.5 ns and left the paths inside each clock as they were:

.. list-table:: Release 1.1 layout without and with the window, worst slack in ns (``make clock-insertion``)
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - Paths
     - Check
     - slow, without
     - slow, with
     - fast, without
     - fast, with
   * - ``clk_core`` to ``clk_core``
     - setup
     - +1.850
     - +1.850
     - +4.447
     - +4.447
   * - ``clk_core`` to ``clk_core``
     - hold
     - +0.271
     - +0.271
     - +0.061
     - +0.061
   * - ``clk_cfg`` to ``clk_cfg``
     - setup
     - +8.571
     - +8.571
     - +10.723
     - +10.723
   * - ``clk_cfg`` to ``clk_cfg``
     - hold
     - +0.319
     - +0.319
     - +0.086
     - +0.086
   * - register writes into the core
     - setup
     - +5.636
     - +5.136
     - +8.838
     - +8.338
   * - register writes into the core
     - hold
     - +1.208
     - +0.708
     - +0.401
     - -0.099
   * - status into the register file
     - hold
     - +0.324
     - -0.176
     - +0.110
     - -0.390
   * - reset catches
     - removal
     - +0.453
     - -0.047
     - +0.163
     - -0.337

The typical corner moved the same way (status -0.282, reset catches -0.201, register writes
+0.158 ns with the window).

Release 1.1's integration notes gave 0.16 ns as the limit after ``clk_core``, from the reset catch.
That figure came from the first path group that the script found, the asynchronous one; the least
slack of the status class was 0.110 ns, so the true limit on that layout was 0.11 ns. The script now
takes the least slack over every group and class.

Paths that missed
-----------------

With the window, release 1.1's layout missed at 49 path ends at the fast corner, 35 at the typical
and 13 at the slow one. The fast corner's, from ``make clock-insertion`` (the report's ``miss:``
lines, shortened):

.. code-block:: text

   reset catches (clk_core to clk_cfg, removal), 2 ends
     -0.337 u_clk_rst.u_core_reset_sync.q/Q -> u_cfg_regs.u_core_reset_catch.meta/RESET_B
     -0.337 u_clk_rst.u_core_reset_sync.q/Q -> u_cfg_regs.u_core_reset_catch.q/RESET_B
   status into the register file (clk_core to clk_cfg), 36 ends
     -0.390 u_cfg_regs.event_second[5]/Q -> u_cfg_regs.irq_status[5]/D
     -0.389 u_cfg_regs.event_second[1]/Q -> u_cfg_regs.irq_status[1]/D
     -0.375 u_cfg_regs.event_first[3]/Q  -> u_cfg_regs.irq_status[3]/D
     -0.339 u_cfg_regs.err_retx[5]/Q     -> u_cfg_regs.cfg_rdata[5]/D
     -0.301 u_mbist.fail_flags[9]/Q      -> u_cfg_regs.cfg_rdata[25]/D
     -0.286 u_cfg_regs.active[0]/Q       -> u_cfg_regs.cfg_rdata[8]/D
     -0.187 u_cfg_regs.err_retx[1]/Q     -> u_cfg_regs.cfg_rdata[1]/D
     (29 more into irq_status and cfg_rdata, -0.191 to -0.390)
   register writes into the core (clk_cfg to clk_core), 9 ends
     -0.099 u_cfg_regs.command[4]/Q -> u_mbist.state[1]/D
     -0.018 u_cfg_regs.command[2]/Q -> u_cfg_regs.err_length[0]/D
     -0.010 u_cfg_regs.command[3]/Q -> u_cfg_regs.err_retx[9]/D
     (6 more into err_field and err_retx, -0.000 to -0.005)
   scan links, 2 ends
     -0.058 u_ingress.u_segment.wr_data[0]/Q -> u_clk_rst.u_cfg_reset_sync.q/SCD
     -0.048 u_cfg_regs.mbist_mask[5]/Q -> u_harq_buf.g_bank[7].address[2]/SCD

Each is a direct hand-over between the two register banks: the status and interrupt registers of
the register file sample core registers through at most a read multiplexer, and the core's command
and counter registers take the register file's command bits through a clear or load gate. The scan
links are chain steps between the two clocks' flops into a scan flop's SCD pin, which the
functional modes time too. None of them has a delay of its own, so a ``clk_cfg`` edge 0.5 ns late
(or early) breaks their hold.

Fix by class
------------

- Status into the register file, register writes into the core and scan links: hold repair on the
  data path. With the window in the constraints the flow's hold repair (tree stage and routed
  rounds) pads these paths like any other hold miss; nothing else was needed. Neither a placement
  change nor a structure change fits: the paths are one register to the next, and their hold
  requirement is the window itself.
- Reset catches: the removal check runs from the core reset synchronizer to both stages of its copy
  in the ``clk_cfg`` domain. On the release layout it meets the window without a hold cell: the
  reset reaches the catch through the core reset's buffer tree, 1.77 ns after the synchronizer's
  output at the fast corner in the flow's own extraction (trial 3 below), and the check has 1.32 ns
  to spare. ``make clock-insertion`` fails the release if it drops below zero. No exception was put
  on the catch's first stage.

Trials
------

Each trial ran the whole flow (``make gds``, eight router threads) in a build folder of its own.
Setup and hold are the route stage's own figures (slow-corner setup, fast-corner hold, func mode),
extracted as sign-off extracts. Hold ends are counted at the fast corner before the stage's hold
repair.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 10 10 13 13

   * - Trial
     - Hold ends, global route
     - Hold ends, first route
     - Setup (ns)
     - Hold (ns)
     - Hold cells
     - Window's hold cells
   * - 1: window in every constraint file
     - 41
     - 12
     - +0.911
     - +0.063
     - 504
     - 116
   * - 2: as 1, setup repair on routes to +1.0 ns
     - 41
     - 13
     - +1.520
     - +0.065
     - 506
     - 117
   * - 3: as 2, synthesis without the window
     - 0
     - 26
     - +1.548
     - +0.073
     - 370
     - 139

- Trial 1 read the window in synthesis too. Synthesis remapped the netlist (69,848 cells against
  release 1.1's 69,881), and the layout came out different throughout: 57 hold cells on lane 3's
  first rate-matching stage, whose ``next`` and ``current`` registers sit behind two clock gates
  that the tree clocks about 0.18 ns apart at the fast corner, 44 on HARQ data inputs, and a
  slow-corner path in ``rm2`` at +0.911 ns whose first flop drives 0.13 pF. The hold cells were over
  the target of 500 and setup under +1.0 ns.
- Trial 2 kept the netlist and set the setup repair on global and detailed routes to work on every
  path below +1.0 ns (``routed_setup_margin``). Setup rose to +1.520 ns; the hold cells stayed at 506.
- Trial 3 gave synthesis the functional constraints without the window (``constraints/synth.sdc``).
  The window moves only hold, which synthesis does not repair, and the setup of paths between the
  two clocks, which keep 5 ns of slack or more. The netlist is release 1.1's again (same SHA-256),
  and so are the floorplan and the power grid; placement differs, since its timing repair reads the
  window. Its hold cells are 370. This is the release 1.2 setting.

On trial 3's layout the global-route setup repair, now working to +1.0 ns, found two endpoints
below it and went over the whole design: it removed 211 buffers, inserted 1,853 and resized 2,972
cells for +0.2% of area, and the slow-corner setup rose from +1.430 to +1.670 ns. Utilization over
the L stays at 52.0%.

Release layout
--------------

The release run of commit 614ec37 (record "Release 1.2") rebuilt trial 3's layout (same routed DEF)
and passed sign-off with the window in the constraints. ``make clock-insertion`` on it, with the
run's parasitics, passed at every corner; before and after against release 1.1's layout without the
window, worst slack in ns:

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - Paths
     - Check
     - slow, 1.1 without
     - slow, 1.2 with
     - fast, 1.1 without
     - fast, 1.2 with
   * - ``clk_core`` to ``clk_core``
     - setup
     - +1.850
     - +1.689
     - +4.447
     - +4.461
   * - ``clk_core`` to ``clk_core``
     - hold
     - +0.271
     - +0.266
     - +0.061
     - +0.081
   * - ``clk_cfg`` to ``clk_cfg``
     - setup
     - +8.571
     - +7.603
     - +10.723
     - +10.335
   * - ``clk_cfg`` to ``clk_cfg``
     - hold
     - +0.319
     - +0.327
     - +0.086
     - +0.087
   * - register writes into the core
     - setup
     - +5.636
     - +3.785
     - +8.838
     - +7.800
   * - register writes into the core
     - hold
     - +1.208
     - +1.549
     - +0.401
     - +0.166
   * - status into the register file
     - setup
     - +7.384
     - +6.027
     - +9.410
     - +8.502
   * - status into the register file
     - hold
     - +0.324
     - +0.808
     - +0.110
     - +0.068
   * - reset catches
     - removal
     - +0.453
     - +3.703
     - +0.163
     - +1.310
   * - scan links
     - hold
     - +1.271
     - +1.658
     - +0.442
     - +0.249

The typical corner, with the window: register writes +0.611, status +0.370, reset catches +2.188,
scan links +0.772 ns of hold. The inside-clock figures moved because the layout is a new one; on
one layout the window leaves them as they are (first table). The release 1.2 figures between the
clocks include the window: without it each of their hold slacks would read 0.5 ns larger.

Hold cells added for the window, by class (``make hold-classes``): status into the register file
71 on 36 ends (52 at the tree stage, 1 after global routing, 18 in the routed rounds), register
writes into the core 68 on 27 ends (all at the tree stage), and none on the reset catches or the
scan links between the clocks. All hold cells: 370, against 311 in release 1.1.

Not done
--------

- The window is checked in the func mode by ``make clock-insertion`` and in the func and mbist
  modes by sign-off. The flow repairs hold in func and shift only.
- The window's hold cells were not trimmed: the register writes keep 0.17 to 0.93 ns of hold slack
  at the fast corner through them.
- No chip-level tree was built to confirm the derivation's 0.33 ns for a balanced divider.
