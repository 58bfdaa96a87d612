=================
Integration notes
=================

``hsdsch_enc`` is one flat hard block on an L-shaped outline of 5,000.64 x 3,333.96 um. The
northeast quarter (x above 2,500.32 um and y above 1,666.98 um) is the notch, which holds the
spreader. The block takes transport blocks from the MAC-hs buffer across the die on its west edge,
sends symbols to the spreader from the notch's south edge, and is fed from the chip's TopMetal2
grid through six taps per rail.

Unless a table names another source, the figures below are from the layout of release 1.3 (commit
a7c3523) and its release run (``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, run
record "Release 1.3"), which passed in every mode and corner. The tables marked with a ``make``
target were measured on that layout's routed database, with the run's extracted parasitics, and are
taken again the same way on each new layout.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 14 30 44

   * - Pin
     - Frequency
     - Relation
     - Used by
   * - ``clk_core``
     - 88.32 MHz
     - the reference
     - every register of the data path, the 14 macros, MBIST, the core side of the register file
   * - ``clk_cfg``
     - 44.16 MHz
     - ``clk_core`` divided by 2 outside the block, synchronous
     - the AXI4-Lite register file (96 flip-flops)
   * - ``tck``
     - 25 MHz
     - asynchronous to both
     - the TAP in the functional modes, every register in the scan shift mode

The block's timing holds 3% of each period as setup uncertainty and 50 ps as hold uncertainty.
Jitter and any skew that the chip adds between synchronous pins must fit within them, except where
the section on clk_cfg below gives a wider window.

Insertion delay
---------------

The port budgets count from the mean clock arrival over all registers of a clock. The first table
gives that mean, and the second the arrival at the registers that capture from or launch to each
interface, through any logic. Latencies are midway between early and late arrival, so that the 5%
derates cancel, in ns from the clock's edge at its pin.

.. list-table:: Mean arrival over all registers (``make clock-insertion``)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Clock
     - Registers
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - ``clk_core``
     - 15,530
     - 3.170
     - 2.056
     - 1.410
   * - ``clk_cfg``
     - 96
     - 3.201
     - 1.994
     - 1.356
   * - ``tck``
     - 85
     - 3.008
     - 1.876
     - 1.265

.. list-table:: Arrival at the port registers, minimum / mean / maximum (``make clock-insertion``)
   :header-rows: 1
   :widths: 16 16 10 19 19 20

   * - Clock
     - Interface
     - Registers
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - ``clk_core``
     - ingress
     - 73
     - 3.162 / 3.178 / 3.213
     - 2.048 / 2.056 / 2.065
     - 1.400 / 1.409 / 1.415
   * - ``clk_core``
     - egress
     - 86
     - 3.096 / 3.116 / 3.161
     - 2.003 / 2.016 / 2.057
     - 1.377 / 1.386 / 1.420
   * - ``clk_cfg``
     - AXI4-Lite
     - 86
     - 3.196 / 3.202 / 3.206
     - 1.991 / 1.994 / 1.997
     - 1.353 / 1.356 / 1.358
   * - ``tck``
     - TAP
     - 10
     - 3.006 / 3.009 / 3.023
     - 1.873 / 1.878 / 1.912
     - 1.262 / 1.264 / 1.270

Both tables come from ``make clock-insertion INSERTION_ODB=... SPEF_DIR=...`` (script
``scripts/clock_insertion.tcl``), one corner per session, which reads the routed database, the
sign-off run's SPEF of that corner and ``constraints/func.sdc`` with the clock trees built. The
port registers lie within 0.08 ns of their clock's mean, which the sign-off run's timing of the
budgets already includes. Sixteen AXI4-Lite inputs reach no register (``cfg_awaddr[1:0]``,
``cfg_araddr[1:0]``, ``cfg_wdata[31:30]`` and ``cfg_wdata[15:6]``), as the register map ignores them.

clk_cfg and clk_core
--------------------

The chip divides ``clk_cfg`` from ``clk_core``, and a rising edge of ``clk_cfg`` comes with every
second rising edge of ``clk_core``. The block times the two as one synchronous pair. Inside the
block, ``clk_cfg`` would reach its registers about 2 ns before ``clk_core`` reaches its own, because
its tree is small. The clock-tree stage therefore puts a chain of sg13g2_buf_4 between the
``clk_cfg`` port and its test clock mux until the mean latencies agree within half a buffer
(0.06 ns) at the slow corner. On this layout the chain has 19 buffers (flow log of the clock-tree
stage: mean latency 3.276 ns against 3.296 ns of ``clk_core``, on placement parasitics). On the
routed layout the ``clk_cfg`` mean comes 0.031 ns after the ``clk_core`` mean at the slow corner,
and 0.062 ns (typical) and 0.054 ns (fast) before it.

**Requirement on the chip.** The rising edge of ``clk_cfg`` must reach its pin no earlier than
0.5 ns before and no later than 0.5 ns after the matching ``clk_core`` edge reaches its own pin, at
every corner. The specification derives this window ("Window between clk_cfg and clk_core") from a
divider flop's clock-to-output in the kit's Liberty and the balance that a chip-level tree reaches
between a divided and an undivided branch. The block's constraints hold it in the func and mbist
modes as an uncertainty between the two clocks (0.55 ns for hold and removal, 0.84 ns for setup and
recovery into ``clk_core``, 1.18 ns into ``clk_cfg``), and the SDC views carry it. The shift mode
has no window, since every register then runs on ``tck``.

With the window applied, every class of path between the two clocks has this worst slack, with
uncertainty and derates:

.. list-table:: Paths between clk_core and clk_cfg with the window, worst slack in ns (``make clock-insertion``)
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Paths
     - Check
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - Register writes into the core, ``clk_cfg`` to ``clk_core``
     - setup
     - +3.143
     - +6.075
     - +7.640
   * - Register writes into the core, ``clk_cfg`` to ``clk_core``
     - hold
     - +1.473
     - +0.617
     - +0.208
   * - Status into the register file, ``clk_core`` to ``clk_cfg``
     - setup
     - +5.997
     - +7.584
     - +8.488
   * - Status into the register file, ``clk_core`` to ``clk_cfg``
     - hold
     - +0.801
     - +0.351
     - +0.049
   * - Reset catches, ``clk_core`` to ``clk_cfg``
     - recovery
     - +6.718
     - +7.951
     - +8.704
   * - Reset catches, ``clk_core`` to ``clk_cfg``
     - removal
     - +1.925
     - +1.043
     - +0.486
   * - Scan links, ``clk_cfg`` to ``clk_core``
     - setup
     - +7.395
     - +8.739
     - +9.409
   * - Scan links, ``clk_cfg`` to ``clk_core``
     - hold
     - +1.540
     - +0.577
     - +0.114
   * - Scan links, ``clk_core`` to ``clk_cfg``
     - setup
     - +7.356
     - +8.414
     - +9.051
   * - Scan links, ``clk_core`` to ``clk_cfg``
     - hold
     - +1.187
     - +0.522
     - +0.122
   * - Inside ``clk_core``, for comparison
     - setup
     - +1.647
     - +3.935
     - +4.492
   * - Inside ``clk_core``, for comparison
     - hold
     - +0.185
     - +0.093
     - +0.050
   * - Inside ``clk_cfg``, for comparison
     - setup
     - +7.694
     - +9.379
     - +10.348
   * - Inside ``clk_cfg``, for comparison
     - hold
     - +0.301
     - +0.166
     - +0.080

The table comes from ``make clock-insertion`` (script ``scripts/clock_insertion.tcl``), which fails
if any class is below zero. Reset catches are the removal checks from the core reset synchronizer
to its copy in the ``clk_cfg`` domain; scan links are chain steps between the two clocks' flops,
which the functional modes time at the SCD pin. Hold cells that the window added are counted as
classes of their own by ``make hold-classes`` (run record "Clock window between clk_cfg and
clk_core").

tck
---

``tck`` has no phase relation to the other clocks. The TAP hands requests to the core and status
back through two-stage synchronizers with a four-phase handshake. The data behind the handshake
are held until it is acknowledged. ``trst_n`` drops the handshake at once but leaves the request's
mask, so a request that it cuts either runs with that mask or is dropped. These paths are bounded
by one ``clk_core`` period and have no hold check. ``tck`` must keep running while the TAP is used,
because a request needs about ten ``tck`` cycles after Update-DR to cross.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 14 34 10 12 12 18

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
     - Pins
   * - Ingress
     - ``s_axis_tdata[31:0]``, ``s_axis_tvalid``, ``s_axis_tlast`` in, ``s_axis_tready`` out
     - clk_core
     - 5.4 ns
     - 5.4 ns
     - west edge
   * - Egress
     - ``sym_data[31:0]``, ``sym_cell[2:0]``, ``sym_code[3:0]``, ``sym_last``, ``sym_valid`` out,
       ``sym_ready`` in
     - clk_core
     - 4.0 ns
     - 4.0 ns
     - notch's south edge
   * - AXI4-Lite
     - ``cfg_*``
     - clk_cfg
     - 9.8 ns
     - 9.8 ns
     - west edge
   * - TAP
     - ``tms``, ``tdi`` in, ``tdo`` out
     - tck
     - 10 ns
     - 10 ns
     - west edge
   * - Scan
     - ``scan_in[7:0]``, ``scan_en`` in, ``scan_out[7:0]`` out
     - tck, shift mode
     - 10 ns
     - 10 ns
     - west edge
   * - Resets
     - ``rst_core_n``, ``rst_cfg_n``, ``trst_n``
     - asynchronous
     - one period of the clock that releases each
     -
     - west edge
   * - Test mode
     - ``test_mode``
     - static
     -
     -
     - west edge

The delays are the time that the chip may use outside the block, as maximum input and output
delays, and every minimum delay is 0. They count from the mean clock arrival over the registers of
their clock (first table above): the constraints take the register nearest that mean as the
reference pin. For the chip this means that the outside register is timed against the clock edge at
the block's pin plus that mean insertion delay. ``tdo`` is launched on the falling edge of ``tck``,
so the block itself has half a period less the 10 ns budget. In the shift mode every port is timed
on ``tck`` with 10 ns on each side, and outside it the scan ports carry nothing.

Every input is analysed as driven by an sg13g2_buf_4 and every output with 20 fF of load. A weaker
driver or a larger load must be checked again. Every port except the clocks meets a buffer of its
own inside the block.

Supply
======

VDD and VSS each enter through six TopMetal2 taps, which land on the block's TopMetal1 straps: three
over the south edge near W/6, W/2 and 5W/6, and three on the west leg's centre line (x = W/4) at H/6,
H/2 and 5H/6. Each tap lies on the strap of its net nearest the planned point. The full sign-off run
puts ideal sources at these twelve points.

.. list-table:: Current through each tap (``make tap-currents``)
   :header-rows: 1
   :widths: 10 26 20 22 22

   * - Rail
     - Tap (um)
     - Place
     - At the virus power (mA)
     - At 1.25 times (mA)
   * - VDD
     - (828.44, 30.00)
     - south, W/6
     - 4.55
     - 5.68
   * - VDD
     - (2,495.32, 30.00)
     - south, W/2
     - 13.94
     - 17.42
   * - VDD
     - (4,162.20, 30.00)
     - south, 5W/6
     - 16.01
     - 20.01
   * - VDD
     - (1,245.16, 555.66)
     - west leg, H/6
     - 15.48
     - 19.34
   * - VDD
     - (1,245.16, 1,666.98)
     - west leg, H/2
     - 20.85
     - 26.07
   * - VDD
     - (1,245.16, 2,778.30)
     - west leg, 5H/6
     - 17.47
     - 21.84
   * - VSS
     - (838.44, 30.00)
     - south, W/6
     - 4.77
     - 5.96
   * - VSS
     - (2,505.32, 30.00)
     - south, W/2
     - 15.49
     - 19.36
   * - VSS
     - (4,172.20, 30.00)
     - south, 5W/6
     - 15.74
     - 19.67
   * - VSS
     - (1,255.16, 555.66)
     - west leg, H/6
     - 14.27
     - 17.84
   * - VSS
     - (1,255.16, 1,666.98)
     - west leg, H/2
     - 21.73
     - 27.16
   * - VSS
     - (1,255.16, 2,778.30)
     - west leg, 5H/6
     - 16.30
     - 20.38

``make tap-currents`` (``scripts/tap_currents.py``) sums the branch currents that leave each tap's
pad in the run's static IR analysis (``ir/VDD.current.csv`` and ``ir/VSS.current.csv``) at the
virus power of 106.0 mW (typical corner, the virus window of the bench run ``virus``). The pad is a
square of the strap's width (16 um) on the strap under the tap, where the analysis places its
source. The six taps of each rail carry 88.3 mA, against the 88.3 mA of the analysis's load, and
the script fails when a rail's sum misses the load by more than 2%. The column at 1.25 times the
power scales the currents, because static drop and currents are linear in the load.

The target is a static drop of at most 2% per rail (24 mV) at 1.25 times the virus power, for the
block and the chip together. On this layout the block's drop at that power is:

.. list-table:: Static IR drop at 1.25 times the virus power (``make ir-map`` on the run's voltages)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Block, from the taps
     - Left for the chip
     - Worst point
   * - VDD
     - 0.680% (8.16 mV)
     - 1.320% (15.84 mV)
     - west edge (49, 1,830)
   * - VSS
     - 0.737% (8.84 mV)
     - 1.263% (15.16 mV)
     - supply pin of HARQ 4, southwest (323, 404)

The drop in the chip's TopMetal2 grid up to the taps adds to the block's, so the chip's share is
what the block leaves of the 2%. Before the grid fix the block took 1.352% and 1.303% (run record
"IR-drop fix round"), in release 1.0 0.759% and 0.782%, at the clock entry on the west edge, where a
TopMetal1 pair now stands, in release 1.1 0.678% and 0.726%, and in release 1.2 0.685% and
0.724%.

Layers and the notch
====================

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Layer
     - Block
     - Chip
   * - Metal1 to Metal5
     - signal routing, Metal1 rails, Metal5 straps, pins on Metal2 and Metal3
     - no routing over the block
   * - TopMetal1
     - supply straps, the landing pads of the taps
     - no routing over the block
   * - TopMetal2
     - none
     - the chip's supply grid and taps, and routing over the block
   * - Notch
     - no rows, cells, wires, grid or pins, on any layer
     - the spreader

The block's GDS holds standard fill cells but no metal fill. Metal fill and the density rules are
the chip's, after its own fill, and the block's sign-off run did not check density.

Test
====

Scan
----

Full scan in eight chains, stitched after global placement, the flip-flops of one clock gate after
one another and in strips across the die. Each chain runs from
``scan_in[n]`` to ``scan_out[n]`` and holds 1,952 or 1,953 flip-flops, 15,621 in all, without
inversion (scan check ``make scan-shift`` on the routed netlist of this layout). The 90 registers
outside the chains are the TAP's registers on ``tck`` and the first stages of the synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Pin
     - Use
   * - ``test_mode``
     - Static. High for scan test: every register is clocked by ``tck`` through the test clock
       muxes, and the resets come straight from their ports. Low in functional use.
   * - ``scan_en``
     - High to shift, low to capture, on ``tck``. It reaches the flip-flops through a buffer tree
       (2,244 buffers in four levels, flow log of the placement stage) and is also the test enable
       of every clock gate. Low in functional use.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - Chain ports. ``scan_out`` carries the chain's last flip-flop, which is a ``clk_core``
       register, also outside the shift mode.

TAP and MBIST
-------------

The TAP is IEEE 1149.1 with a 4-bit instruction register and ``IDCODE`` 0x04853001. Besides
``IDCODE`` and ``BYPASS`` it has ``MBIST_CTRL`` (request a run with a macro mask) and
``MBIST_STATUS`` (busy, done, fail and the failing macros). ``tms`` must be held high on the first
two rising edges of ``tck`` after ``trst_n`` is released. An MBIST run can also be requested through
the ``MBIST_CTRL`` register. It tests the macros of its mask one at a time with March C-, and is
granted once every accepted job has left the egress. The ingress stays closed until the run ends,
and the run clears the HARQ buffers' written flags, so retransmissions need new data after it.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released through a
two-stage synchronizer on its own clock. Registers that cross between ``clk_cfg`` and
``clk_core`` take the synchronized reset synchronously, so both clocks must run while
``rst_core_n`` or ``rst_cfg_n`` is asserted. The block needs no order between the three resets. At
power-up the testbench asserts all three for eight ``clk_core`` cycles with the clocks running and
releases them together.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset alone
     - Its own domain
     - The rest of the block
   * - ``rst_core_n``
     - jobs, lanes, written flags, counters and MBIST cleared, ``s_axis_tready`` and ``sym_valid``
       low
     - AXI4-Lite ready low from the fourth ``clk_cfg`` edge after the reset is asserted until the
       release is seen, a transfer taken before answered with SLVERR, a TAP MBIST request ignored
   * - ``rst_cfg_n``
     - interrupt status and enables cleared, ``cfg_irq`` low, AXI4-Lite ready and valid low
     - traffic goes on, and the counters keep counting
   * - ``trst_n``
     - TAP to Test-Logic-Reset with ``IDCODE``
     - an MBIST run goes on, and its result stays readable

The testbench applies each reset alone in mid-traffic and makes an access in the first cycle after
its release (bench runs ``rst_core``, ``rst_cfg`` and ``trst``). The core reset comes in the middle
of a packet but with no job in the back end, because the model does not predict jobs cut in
flight.

Views
=====

``make views`` writes the hand-off views of the final routed database into ``build/flow/views/``,
and ``make signoff`` builds them too. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - View
   * - ``hsdsch_enc.gds``
     - the layout, with the kit's cell and macro layouts merged
   * - ``hsdsch_enc.lef``
     - the abstract: outline, pins, supply pads and obstructions
   * - ``hsdsch_enc_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models of the func mode at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, each
       written in a session of its own with only that corner's libraries and parasitics
   * - ``hsdsch_enc.v``, ``hsdsch_enc_supplies.v``
     - the routed netlist, without the fill cells and without supply pins, and with every instance
       and its supply pins
   * - ``hsdsch_enc_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of the routed wires, extracted as the sign-off run extracts them, with the
       capacitance scaled by 1.12 and 0.88 at the slow and fast corners
   * - ``hsdsch_enc_func.sdc``, ``_shift.sdc``, ``_mbist.sdc``
     - the constraints of each mode, with the port budgets resolved

The timing models are written from the constraints without the ports' driving cells, so that the
chip's own drivers set the input slews. ``make views`` compares each model with the block's own
timing at its ports (setup and hold at the inputs, clock to output at the outputs, against
``clk_core``, ``clk_cfg`` and ``tck``) and fails above a difference of 20 ps. That is under half the
hold uncertainty of 50 ps, so a model within it cannot move a hold check at the chip by as much as
the margin kept for clock variation. ``make views-case`` changes one arc of a model by 50 ps and
passes only if the comparison then fails on that arc.

The models' setup arcs at the inputs can be larger than the block's own timing. The model writer
times each input's setup with every other input at the largest transition of its tables, 2.507 ns.
Where two inputs meet in one gate, the timer keeps the worse of the two slews. In release 1.3 this
adds up to 9.4 ps (slow), 10.0 ps (typical) and 7.4 ps (fast) to the setup of ``cfg_awaddr[11]``
against ``clk_cfg``, whose worst path ends at ``u_cfg_regs.irq_status[2]`` through the
address-decoding gate that it shares with ``cfg_awaddr[10]``. With every other input held at
2.507 ns, the block's own setup of that input equals the model's at the slow corner (``make
model-trace`` on the release layout; run record "Timing models against the block's port timing"
traces the same gate on release 1.2's).

The hold arcs agree with the block's own timing to within 0.01 ps. The late clock-to-output arcs
are up to 7.3 ps later than the block at the slow corner and the early ones up to 4.0 ps earlier,
both on the chip's safe side. The largest differences on the other side are 0.72 ps (a late arc at
the fast corner, ``sym_data[19]``) and 0.21 ps (an early arc at the typical corner). The cause of
the clock-to-output spread was not traced.

The constraints source a file of the sign-off install that finds, for each clock, the register
nearest the mean clock arrival, which the port budgets count from. The hand-off SDC is written from
a session that reads the final database with propagated clocks and every corner's parasitics, runs
each mode's constraints and writes them back out, so that every budget names its reference register
as a ``-reference_pin``. A written SDC must name nothing of the sign-off install, give the same
worst slack at every corner when it is read back alone, and read into the static timer without a
warning.

The L in the abstract
---------------------

The abstract's ``SIZE`` is the outline's bounding box, 5,000.64 x 3,333.96 um, and an ``OVERLAP``
obstruction of two rectangles draws the L itself, so the northeast quarter (x above 2,500.32 um, y
above 1,666.98 um) lies outside the block for any tool that reads ``OVERLAP`` shapes. No pin,
obstruction or supply pad of the block lies in that quarter on any layer, and TopMetal2 is free over
the whole block. Metal1 to Metal5 are obstructed over the whole L except a channel from each signal
pin to the edge, TopMetal1 over the grid straps, and VDD and VSS are pins only at 6 x 6 um pads
under the six TopMetal2 taps of each rail. A tool that ignores ``OVERLAP`` shapes sees the full
rectangle and must be told to let the spreader overlap it. ``make views`` reads the abstract back
and holds its size, one supply pad for each tap, and the notch and TopMetal2 free of obstructions.
``make views-case`` adds a Metal3 obstruction in the notch to a copy and passes only if that check
then fails.

Not checked
===========

- Density and metal fill, which are the chip's (see above).
- The release run checked the kit's 590 main rules, since the sign-off command leaves the extra
  rules off for designs of more than 10,000 cells. The 272 extra rules passed with no marker in
  runs of their own on the layouts of releases 1.0 and 1.2 (run record "DRC with the kit's extra
  rules"), and were not run to the end on this layout. The SRAM macros are black boxes in DRC and LVS.
- The SRAMs have a fast view at -55 C only, which stands in for -40 C in the fast corner.
- The slow and fast parasitics are the nominal extraction with its capacitance scaled by 1.12 and
  0.88, because the kit's extraction rules are nominal only.
- The power comes from a simulation without cell delays, so glitch power is left out. The IR
  analysis is static, with ideal sources at the taps.
- Hold at the fast corner has 49.6 ps of slack in the func mode, on a status path from
  ``u_cfg_regs.err_length[1]`` into ``cfg_rdata`` with the clock window applied, and 49.7 ps in
  the shift mode, into an interleaver buffer's mask input.
- The router's own check skips some of the LEF's LEF58_ENCLOSURE rules.
- The crossings are checked for their structure. Pulse widths and the stability of the data behind
  a handshake are left to the testbench.
- Equivalence of the RTL and the routed netlist is proved with scan held off, except for 30 of
  51,307 compare points (bits of the lanes' interleaver addresses among them), which rest on 20,000
  random cycles.
