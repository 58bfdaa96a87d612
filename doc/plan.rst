===============================
hsdsch_enc: block specification
===============================

``hsdsch_enc`` is the HS-DSCH transmit channel coder of a WCDMA NodeB. It takes MAC-hs transport
blocks, attaches the CRC, scrambles, segments, turbo codes, applies both hybrid-ARQ rate-matching
stages, collects, segments and interleaves the bits for up to 15 HS-PDSCH codes and sends QPSK or
16QAM symbols to the spreader. It is one flat IHP SG13G2 block at 88.32 MHz with four turbo lanes
and 14 SRAM macros. The first estimate of about 32,000 cells was corrected at the trial synthesis to
65,394 logic cells (see Size). The processing follows 3GPP TS 25.212, "Multiplexing and channel
coding (FDD)", sections 4.2 and 4.5. Section numbers below refer to that document.

The ports, the descriptor, the registers, the MBIST and TAP interfaces and the reset behaviour seen
at the ports are specified in the interface specification (hsdsch_enc: ports and registers). This
page gives the structure behind them, the budgets and the floorplan.

Data path
=========

A transport block (TB) enters as one AXI4-Stream packet of two descriptor words and its payload. A
retransmission has no payload and starts at the second rate-matching stage. The units work on one
TB or one cell's TTI (a job) at a time and hand it on, so up to eight jobs are in flight.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Unit
     - Work
     - Rate
   * - ``ingress``
     - Descriptor check, CRC24 attachment (section 4.5.1), bit scrambling (section 4.5.1a), code block
       segmentation (section 4.5.2). Writes each code block into a free half of a lane buffer.
     - 32 bits a cycle
   * - ``turbo_setup``
     - Derives the internal interleaver's R, C, p, v and per-row constants from K (section 4.2.3.2.3),
       once per TB
     - a few hundred cycles a TB
   * - ``turbo_lane`` x LANES
     - Lane buffer, interleaver address generator, two RSC encoders and trellis termination
       (section 4.2.3.2)
     - one coded triple a cycle
   * - ``rate_setup``
     - Sequential multiply and divide engine for the parameters of both rate-matching stages and of
       the bit collection
     - tens of cycles a block
   * - ``rm1``
     - First rate-matching stage (section 4.5.4.2) per lane, packing into 64-bit HARQ words
     - one decision a stream a cycle
   * - ``harq_buf``
     - Eight 2048x64 macros, 64 buffers of 16,384 bits
     - one access a macro a cycle
   * - ``rm2``
     - Second rate-matching stage (section 4.5.4.3) in two engines, split by column halves
     - one column a cycle in all
   * - ``bitcol``
     - Bit collection (section 4.5.4.4), physical channel segmentation (section 4.5.5) and
       interleaver row mapping
     - one column a cycle
   * - ``il_buf``
     - Two 512x64 macros in ping-pong, one cell's TTI each
     -
   * - ``egress``
     - HS-DSCH interleaver read-out (section 4.5.6), constellation rearrangement (section 4.5.7),
       symbol beats
     - one beat a cycle
   * - ``tti_ctrl``
     - Job queue of eight entries, lane choice, ordering of HARQ writes and reads
     -
   * - ``cfg_regs``, ``mbist``, ``tap``, ``clk_rst``
     - Registers, memory BIST, test access port, clocks and resets
     -

Admitted transport blocks
-------------------------

N\ :sub:`IR` is at most 16,384 bits, the size of one HARQ buffer, and the first stage never
punctures systematic bits, so N\ :sub:`sys` = C(K + 4) must not exceed N\ :sub:`IR`. Five blocks
would need more than 4 x 5,114 bits, so a TB has at most four blocks. The largest TB with
N\ :sub:`sys` at most 16,384 is 16,344 bits (X = 16,368, C = 4, K = 4,092, no filler bits). The
admitted range is 1 to 16,344 bits.

HARQ buffer layout
------------------

The first stage's output of a TB is stored end to end in its buffer: the systematic stream from bit
0, parity 1 from bit N\ :sub:`sys`, parity 2 from bit N\ :sub:`sys` + N\ :sub:`p1`. Buffer bit j is
bit j mod 64 of word j div 64. Streams and lanes share boundary words under the macro's bit mask.
The output is min(N\ :sub:`IR`, N\ :sub:`TTI`) bits, so it always fits. Storing each stream from a
word boundary would not: the 15,976-bit TB with N\ :sub:`IR` = 16,384 has 16,016 systematic bits and
184 bits of each parity stream, which take 251 + 3 + 3 = 257 words.

Buffer b is held in macro b mod 8 at addresses (b div 8) x 256 to (b div 8) x 256 + 255. A register
bank at each macro's pin edge holds write data, mask, address and controls and captures read data.
Second-stage reads have priority over first-stage writes, and lane writes are served round robin.

Second rate-matching stage
--------------------------

The bit-collection matrix has Nrow = 4 rows for 16QAM and 2 for QPSK, and Ncol = N\ :sub:`data` /
Nrow columns. It is filled column by column, so engine A builds columns 0 to Ncol/2 - 1 and engine
B the rest, each one whole column every two cycles. Each engine has its own systematic, parity-1 and
parity-2 accumulators, each taking two decisions a cycle in a one-cycle loop. A decision is one
step of the rate-matching loop of section 4.5.4.3: one input bit while puncturing, one output bit
while repeating. ``rate_setup`` gives engine B its stream positions, accumulator values and parity
phase at column Ncol/2. The decisions do not depend on the data, so they run ahead of the HARQ
reads and set their addresses. In heavy puncturing an engine can need more than two decisions for a
column and then stalls.

A split of the matrix by rows would make each engine walk nearly all positions of the systematic
stream: for the largest TB at 15 codes and 16QAM, N\ :sub:`t,sys` is about 28,150, so about 14,000
cycles a cell against 7,200 for the split by columns.

Interleaver buffer and egress
-----------------------------

A bit in row b and column c of the matrix goes to code p = c div 480, symbol m = c mod 480,
interleaver-buffer word 32p + m div 15, bit 4(m mod 15) + b for 16QAM and 2(m mod 15) + b for QPSK.
A word then holds one row of the HS-DSCH interleaver of section 4.5.6 (30 columns of two bits for
16QAM, where both interleavers see the same pattern). Engine A writes on even cycles and engine B on
odd ones, so the single port takes exactly one write a cycle. The egress reads a code's 32 words
into a transpose register, emits the 30 columns in the permuted order and sends 8 symbols (16QAM) or
16 symbols (QPSK) a beat.

Slot budget
===========

The six-cell job is six new TBs of 16,344 bits at 15 codes and 16QAM with ``sym_ready`` high. It
must end within one slot, 58,880 cycles, from the first descriptor word accepted to the last symbol
beat accepted. A cell has 28,800 physical channel bits in 7,200 columns, and the second stage takes
one column a cycle, so it needs 7,200 cycles a cell whatever the split between systematic and parity
bits.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - First TB received (513 words), interleaver setup, four blocks of 4,092 bits on four lanes
     - about 5,200
   * - Second stage for six cells, 7,200 each plus parameter setup
     - about 43,800
   * - Egress of the last cell, 15 x (32 reads + 60 beats)
     - about 1,400
   * - Total
     - about 50,400

That leaves about 14% of the slot. A four-block TB takes about 4,200 cycles on four lanes (one
cycle for each of the R x C interleaver positions, pruned ones included), so the lanes keep ahead
of the second stage, which needs about 7,300 cycles a cell.

The specification accepts 3 to 6 lanes, but three lanes do not fit the slot. A TB of four blocks
then needs two rounds on the lanes, about 8,400 cycles, which is longer than the second stage takes
for a cell, so the lanes set the pace of the whole job:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step at three lanes
     - Cycles
   * - First TB received (513 words), interleaver setup
     - about 1,000
   * - Six TBs on three lanes, two rounds of about 4,200 each
     - about 50,400
   * - Second stage for the last cell
     - about 7,300
   * - Egress of the last cell
     - about 1,400
   * - Total
     - about 60,100

The job would end about 1,200 cycles after the 58,880 of the slot. LANES is therefore held between
4 and 6. Each block of a TB goes to a lane of its own, which also needs at least four lanes.

A QPSK cell takes 7,200 cycles in the second stage too, because each engine builds one column every
two cycles whatever its height. Lanes beyond four therefore do not shorten QPSK jobs at 15 codes.

Size
====

The first estimate was about 32,000 cells. The trial synthesis at LANES = 4 gave 65,394 logic cells
(run record "Trial netlist"), where logic counts every cell but buffers, delay cells, ties and
macros, and that count is the planned size from then on. Most of it is storage: the 15,711
registers and the 13,776 a22oi cells, most of them the multiplexers in front of registers with a
load enable, are 45% of the logic cells.

The repaired RTL of release 1.3 synthesizes to 64,923 logic cells, and releases 1.0 to 1.2 had the
trial's count. The table below gives release 1.3's netlist per unit, with the cell area of the
slow-corner Liberty, and is generated by ``make cell-breakdown`` (``scripts/cell_breakdown.py``).
Synthesis names only the registers and the cells of the wrappers after their unit, so every other
cell is counted with the unit that most of its loads belong to, which is where the RTL writes the
logic in front of a register. The lanes' rows hold all four lanes, and ``rm1`` is the first
rate-matching stage of each lane.

.. Generated by scripts/cell_breakdown.py from hsdsch_enc.v. 53,594 of
   69,403 cells have no unit prefix and are counted with the unit of most of their loads.

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 16 16 16

   * - Unit
     - Logic cells
     - Registers
     - Buffers and ties
     - Cell area (mm2)
     - Share of area
   * - ``ingress``
     - 3,613
     - 638
     - 234
     - 0.062
     - 5.0%
   * - ``turbo_setup``
     - 2,002
     - 376
     - 129
     - 0.034
     - 2.7%
   * - ``turbo_lane``
     - 18,025
     - 3,564
     - 1,122
     - 0.313
     - 25.1%
   * - ``rm1``
     - 7,917
     - 2,636
     - 512
     - 0.181
     - 14.5%
   * - ``rate_setup``
     - 5,888
     - 1,086
     - 403
     - 0.099
     - 7.9%
   * - ``harq_buf``
     - 2,944
     - 1,727
     - 139
     - 0.098
     - 7.8%
   * - ``rm2``
     - 10,347
     - 2,061
     - 688
     - 0.182
     - 14.6%
   * - ``bitcol``
     - 3,470
     - 441
     - 239
     - 0.051
     - 4.1%
   * - ``il_buf``
     - 137
     - 26
     - 10
     - 0.002
     - 0.2%
   * - ``egress``
     - 6,611
     - 2,102
     - 689
     - 0.147
     - 11.7%
   * - ``tti_ctrl``
     - 1,256
     - 577
     - 40
     - 0.035
     - 2.8%
   * - ``cfg_regs``
     - 923
     - 197
     - 41
     - 0.016
     - 1.3%
   * - ``mbist``
     - 1,345
     - 162
     - 188
     - 0.022
     - 1.7%
   * - ``tap``
     - 432
     - 110
     - 23
     - 0.008
     - 0.7%
   * - ``clk_rst``
     - 8
     - 6
     - 0
     - 0.000
     - 0.0%
   * - Top level
     - 5
     - 2
     - 9
     - 0.000
     - 0.0%
   * - Total
     - 64,923
     - 15,711
     - 4,466
     - 1.251
     - 100.0%

The four lanes with their first stages hold 25,942 logic cells, 40% of the total, and the second
stage, the egress and ``rate_setup`` another 22,846. Cell area grows from 1.251 mm2 at synthesis to
1.641 mm2 in the routed layout of release 1.3, with the scan flip-flops, the clock trees and the
repair and hold buffers (87,435 cells without macros, run record "Release 1.3").

Control and ordering
====================

``tti_ctrl`` keeps a queue of eight jobs in arrival order, and every later unit takes them in that
order. The ingress writes a TB's blocks into lanes of their own, rotating the first lane from TB
to TB, and starts them only after ``tlast``. A lane encodes its started blocks in start order and
keeps each block's K and interleaver constants with it.

The first stage may not write a buffer while an earlier job still has to read it. The second stage
takes the head job only when all its first-stage writes have reached the macro, or at once for a
retransmission. These two rules give the outcomes of the interface specification's ordering table.

``harq_buf`` returns read data exactly four cycles after the request cycle, so ``rm2`` needs no
tags on the bus beyond the stream that asked. The second stage has priority over first-stage writes,
and the lanes' writes are taken round robin.

Readings of TS 25.212
=====================

Where the standard leaves a choice open, or where the block meets a case that the standard does
not cover, we settled it as follows. The reference model, the RTL and the testbench follow the same
readings.

- CRC attachment (section 4.2.1.2) appends the parity bits with the coefficient of D\ :sup:`0`
  first, so the register's bit 0 leaves first and bit 23 last.
- Bit scrambling (section 4.5.1a) starts from y'(-15) = 1 and y'(-14) to y'(0) = 0, with
  taps g11, g13, g14 and g16. The first scrambling bits are 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
  1, 0, 1, 1, 0, 1, so the first bit of every TB is inverted.
- Filler bits of code block segmentation are zeros at the front of the first block, and a TB
  with fewer than 40 bits after CRC attachment uses K = 40.
- In the turbo internal interleaver (section 4.2.3.2.3), the exchange of U(p) and U(0) for
  C = p + 1 and K = R x C applies to row R - 1 before the inter-row permutation. For K = 40
  the pattern then starts 39, 25, 17, 9, 1, 35, 27, 21, 11, 5.
- Bit separation (section 4.5.4.1) takes every third bit of the concatenated turbo output,
  tail bits included, so each stream holds K + 4 bits per block and N\ :sub:`sys` = C(K + 4).
- The first rate-matching stage (section 4.5.4.2) punctures only the parity streams, with
  e\ :sub:`ini` = N\ :sub:`sys`. Parity 1 loses floor(ΔN/2) bits and parity 2 ceil(ΔN/2), both
  counted as negative numbers, so parity 1 is never longer than parity 2.
- The second stage (section 4.5.4.3) uses e\ :sub:`ini` = ((X - floor(r e\ :sub:`plus` /
  r\ :sub:`max`) - 1) mod e\ :sub:`plus`) + 1 when it punctures and
  ((X - floor((s + 2r) e\ :sub:`plus` / (2 r\ :sub:`max`)) - 1) mod e\ :sub:`plus`) + 1 when it
  repeats. In repetition N\ :sub:`t,sys` = floor(N\ :sub:`sys` N\ :sub:`data` / (N\ :sub:`sys` +
  2 N\ :sub:`p1`)). A repeated bit follows its original directly.
- Bit collection (section 4.5.4.4) fills each column from row 0 with its systematic bits, then
  with parity bits that alternate between the streams, starting with parity 2 and running on
  from column to column.
- For 16QAM, rows 0 and 1 of each bit-collection column go to the first HS-DSCH interleaver and
  rows 2 and 3 to the second (section 4.5.6). Both use the column pattern of section 4.2.11
  with 30 columns and 32 rows.
- X\ :sub:`rv` maps to s, r and b by the tables of section 4.6.2.1, with r\ :sub:`max` = 2 for
  16QAM and 4 for QPSK. QPSK has no constellation rearrangement.

Cases that the standard does not cover
--------------------------------------

- When N\ :sub:`IR` = N\ :sub:`sys`, both parity streams are empty and the second stage sends
  systematic bits only. e\ :sub:`ini` of an empty stream is undefined, and the stage passes
  no bits for it. The largest admitted TB at N\ :sub:`IR` = 16,384 is such a case.
- When N\ :sub:`IR` = N\ :sub:`sys` + 1, parity 1 is empty and parity 2 holds one bit. A repeating
  second stage then gives parity 2 no transmitted bits, so its loop would have to drop the one
  bit, which a repetition loop cannot do.
  The descriptor check therefore rejects N\ :sub:`IR` = N\ :sub:`sys` + 1 as a field error.
- A retransmission takes its stream lengths from its own ``tb_bits`` and ``n_ir``. The first
  stage writes buffer bits 0 to N\ :sub:`sys` + N\ :sub:`p1` + N\ :sub:`p2` - 1 and leaves the
  rest of the buffer as it was.
- Buffer contents survive a core reset. An MBIST run leaves every buffer of a tested HARQ
  macro at zero, because March C- ends with a write of zeros. A job that would read a bit that
  was never written has no defined output, and the model refuses to predict it.

Rate matching at the largest TBs
--------------------------------

Figures from the reference model (``python3 model/gen_vectors.py --table 16344,16384,15`` and
``--table 15976,16384,15``), 15 codes, N\ :sub:`IR` = 16,384.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 12 12 12

   * - TB bits
     - First stage (sys, p1, p2)
     - Modulation
     - N\ :sub:`t` (sys, p1, p2)
     - Ncol
     - Nr
     - Nc
   * - 16,344
     - 16,384, 0, 0
     - 16QAM, repeat
     - 28,800, 0, 0
     - 7,200
     - 4
     - 0
   * - 16,344
     - 16,384, 0, 0
     - QPSK, puncture
     - 14,400, 0, 0
     - 7,200
     - 2
     - 0
   * - 15,976
     - 16,016, 184, 184
     - 16QAM, repeat
     - 28,153, 323, 324
     - 7,200
     - 3
     - 6,553
   * - 15,976
     - 16,016, 184, 184
     - QPSK, s = 1
     - 14,400, 0, 0
     - 7,200
     - 2
     - 0
   * - 15,976
     - 16,016, 184, 184
     - QPSK, s = 0
     - 14,032, 184, 184
     - 7,200
     - 1
     - 6,832

These sizes are the same for every X\ :sub:`rv` of a modulation (for QPSK at 15,976 bits they
depend on s only). X\ :sub:`rv` changes e\ :sub:`ini` alone. At 16,344 bits and 16QAM the
systematic e\ :sub:`ini` is 12,288, 16,384, 4,096, 8,192, 12,288, 12,288, 12,288 and 4,096 for
X\ :sub:`rv` 0 to 7, with e\ :sub:`plus` 16,384 and e\ :sub:`minus` 12,416. The six-cell job at
the largest TB therefore reads systematic bits only, and the parity accumulators stay idle.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 38 8 18 18

   * - Role
     - Macro
     - Count
     - Size (um)
     - Read access, slow corner
   * - Lane buffer
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - LANES
     - 685.49 x 219.77
     - 6.56 ns
   * - HARQ buffer
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - 8
     - 784.48 x 626.70
     - 9.00 ns
   * - Interleaver buffer
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 2
     - 784.48 x 191.34
     - 6.42 ns

The HARQ macros leave about 1.4 ns of the 11.322 ns period after the 5% derate and the setup
uncertainty, so their read data are captured by a register at the macro's pin edge and the bank mux
works in the next cycle. Read data reach ``rm2`` four cycles after the request. From the HARQ read
request to the interleaver-buffer write takes at most 8 cycles without contention: request, address
register, access, capture, bank mux, column mapping, write register, write.

Every macro sits behind a wrapper (``sram_harq``, ``sram_lane``, ``sram_il``) that ties its
``*_DLY`` pins to 1 and gates its clock. The gate's enable includes the BIST memory enable, so MBIST
clocks the macro in the mbist mode.

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1
   :widths: 12 44 14 15 15

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - clk_core
     - port ``clk_core``, 88.32 MHz, 23 times the chip rate
     - 11.322 ns
     - 0.34 ns
     - 0.05 ns
   * - clk_cfg
     - port ``clk_cfg``, clk_core divided by 2 outside the block
     - 22.644 ns
     - 0.68 ns
     - 0.05 ns
   * - tck
     - port ``tck``, 25 MHz, asynchronous to clk_core
     - 40.0 ns
     - 1.2 ns
     - 0.05 ns

The setup uncertainty is 3% of each period. clk_cfg is a generated clock of clk_core on its own port,
and the two are timed as one synchronous pair. Setup closes at the slow corner (1.08 V, 125 C) with
5% OCV derates, hold at the slow and fast corners.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Mode
     - Clocks
     - Held by case analysis
   * - func
     - clk_core, clk_cfg, tck for the TAP
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - shift
     - tck on every register through the test clock muxes
     - ``test_mode`` = 1, ``scan_en`` free, so shift and capture are both timed
   * - mbist
     - clk_core, clk_cfg, tck
     - ``test_mode`` = 0, ``scan_en`` = 0, every macro's BIST enable = 1

Each domain has its own reset (``rst_core_n``, ``rst_cfg_n``, ``trst_n``), asserted asynchronously
and released through a two-stage synchronizer. Registers whose outputs cross between clk_cfg and
clk_core take their domain's synchronized reset as a synchronous reset, so a reset of one domain
never changes a timed crossing signal in mid-cycle. A control pulse from the cfg side lasts two core
cycles. A core event is counted in the core domain and stretched to two core cycles for the
interrupt status, so a clk_cfg edge always sees it.

The core reset reaches the clk_cfg domain through two synchronizers in a row. The first follows
the assertion at once, and only the second (``core_ready``) feeds the register port, so the ready
signals and the register enables change only at a clk_cfg edge.

The tck crossings (TAP to MBIST and back) use synchronizers with a handshake, and the MBIST mask is
stable before its start pulse. A TAP reset clears the handshake but not the request's mask, which
the core can still sample for two cycles.

Window between clk_cfg and clk_core
-----------------------------------

The chip makes ``clk_cfg`` with a divider flop of its own and balances two trees to the block's
pins: one behind that flop and one straight from the clk_core source. The block asks the chip to
hold the rising edge of ``clk_cfg`` at its pin within 0.5 ns before to 0.5 ns after the matching
``clk_core`` edge, at every corner, and its constraints time every path between the two clocks
against that window.

The window is derived from the kit's Liberty (sg13g2_stdcell, the three sign-off corners, rising
output, at the table point of 0.0966 ns input slew):

.. list-table:: Divider flop and balancing buffer, delay in ns
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arc
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - sg13g2_dfrbp_2, CLK to Q, 46.8 fF
     - 0.504
     - 0.336
     - 0.228
   * - sg13g2_buf_4, A to X, 93.6 fF
     - 0.273
     - 0.189
     - 0.136

- A chip that does not balance the divider at all delivers ``clk_cfg`` late by the flop's
  clock-to-output: 0.23 to 0.50 ns over the corners, at the edge of the window.
- A chip that balances the undivided branch with buffers at the typical corner leaves the difference
  in how the flop and the buffers scale: the flop's delay rises by 1.50 times from typical to slow
  and the buffer's by 1.44 times, which leaves 0.02 ns at slow; at fast (0.68 and 0.72 times) it is
  0.01 ns the other way.
- Two trees of different size, balanced at one corner, drift apart at the others. This block's own
  pair (clk_cfg behind a buffer chain, balanced on the mean latency at the slow corner on placement
  parasitics) ends 0.071 ns late at the slow corner and 0.036 ns early at the typical one once
  routed, a spread of 0.11 ns (integration notes, "clk_cfg and clk_core").
- On-chip variation: 5% late on one branch and 5% early on the other, over a chip-level insertion
  of about 2 ns to the pins, gives up to 0.2 ns.

A balanced chip thus needs about 0.02 + 0.11 + 0.2 = 0.33 ns and an unbalanced one up to 0.50 ns,
so the window is 0.5 ns on either side. In the constraints (func and mbist, where both clocks run
their registers) it is an uncertainty between the two clocks in both directions, which replaces the
capture clock's own value: 0.55 ns for hold and removal, 0.84 ns for setup and recovery into
clk_core and 1.18 ns into clk_cfg. Paths inside one clock keep their own values. The shift mode has
no window, because every register then runs on tck. Synthesis reads the functional constraints
without the window (``constraints/synth.sdc``): the window moves only hold, which synthesis does not
repair, and setup on paths between the clocks that keep 5 ns of slack or more, and with it
synthesis remapped the whole netlist (run record "Clock window between clk_cfg and clk_core").

Clock trees
-----------

One tree is built from each clock port, and the test clock muxes at the root let tck drive the
core tree in the shift mode. The tree builder does not see that the lane buffers can be crossed
upright only at their ends and in the street between their columns, so two steps keep its branches
from running round them:

- Before the tree is built, the sinks of a clock or clock gate that its driver can reach only
  across the lane buffers are put behind a buffer of their own at the nearest of those ways into
  their region (the pin channel, the strip north of the lane buffers, or the south). These buffers
  are held while the tree is built, since the tree builder would otherwise move and copy them.
- After the tree is built, a tree buffer that its driver reaches only across the lane buffers moves
  to the nearest way into its region, and its loads on the driver's side move to the driver's net
  while the fanout limit of 8 allows.

Next to a HARQ or interleaver macro's pin edge, the macro's own nets fill Metal3 and Metal5 for
about 80 um, and clock nets that run along the edge there wind through the layers. Tree buffers
that drive only other tree buffers are therefore moved 100 um out from the pin edges, so that the
trunks run beyond that band and only the leaves reach into it. Three further changes are made to
the tree as built:

- clk_cfg's branch starts behind its clock mux, about 2 ns earlier than the core tree, so a chain of
  buffers between the ``clk_cfg`` port and the mux brings its mean latency to clk_core's.
- Each macro's clock gate is fed from higher up the tree through repeaters of its own, about 1.0 ns
  earlier at the slow corner (0.45 ns at the fast one) than the registers around it. The SRAMs hold
  their data and mask inputs up to 0.41 ns after the clock edge at the fast corner, longer than a
  register's clock to output, while their writes have over 4 ns of setup slack and their reads are
  the block's longest paths. The repeaters (sg13g2_buf_16, one every 1,000 um) follow the shortest
  way round the macros on a 10 um grid, with one more wherever the way turns back along either
  axis, and keep out of the pin bands. HARQ 3 and interleaver buffer 1 lie farthest from the clock
  entry, and their chains start at the core clock mux, the root of the tree, so in release 1.1 they
  gained 0.83 and 0.93 ns instead of 1.0 ns (HARQ 2 0.97 ns, interleaver buffer 0 1.10 ns, the
  other macros 1.0 to 1.4 ns). That lead is enough. The 1.0 ns hold 0.1 ns for the spread of the
  launching registers, and only the earliest of them need hold cells for the rest. Release 1.3 has
  18 on macro inputs: 9 on interleaver buffer 0's, 4 on interleaver buffer 1's, 1 on HARQ 2's, 2 on
  HARQ 5's BIST data and 2 on lane buffer 0's, and none on the other nine macros (release 1.3 run,
  ``make hold-classes``).
- Every port has a buffer of its own, held against later repairs, and logic that reads an output
  port's net takes the signal ahead of that buffer, so the chip's load never slows an inner path.

The run record "Hold repair traced to its causes" gives the figures.

The tree is balanced and its hold repaired on placement estimates, so a clock net that global
routing takes round the macros or the lane buffers shows up only as a late branch, whose hold
paths the routed round then pads. We therefore compare every routed clock net (USE CLOCK) with the
rectilinear Steiner length of its pins. A net that is routed more than 1.25 times that estimate and
more than 200 um over it is a detour, and the flow stops after routing when it finds one.

- The 200 um follow from the fast corner, where hold is tightest. There the commonest tree buffer
  (sg13g2_buf_4) slows by 0.45 ns per pF, and Metal3 and Metal4 carry about 0.175 fF and 1.1 ohm
  per um in the flow's RC values. 200 um of extra wire delays the branch by about 16 ps through the
  buffer and 7 ps through the wire into four buffer inputs, 23 ps in all before the slower slew
  reaches the next stage. That is close to half of the 50 ps hold uncertainty.
- The ratio keeps long trunks out, whose layer changes and pin access add length along their
  straight path. On the release layout (commit 69c3c12), half of the 4,493 clock nets are routed
  within 1.8% of their estimate, and of the 490 nets with an estimate of 200 um or more, 90% lie
  within 1.074 times it and 95% within 1.156 times.

The estimate is exact for two and three pins, where it is the half perimeter of their box. For more
pins it starts from the rectilinear spanning tree and adds Steiner points, each at the median of a
tree node and two of its neighbours, while they shorten it, so it is never longer than the spanning
tree. Pins are placed at the centre of their shapes, and the routed length is the sum of the wire's
path segments.

Power virus and IR drop
=======================

The power-virus run is the testbench run ``virus``. All lanes encode random data, the first stage
writes and the second stage reads the HARQ buffers, ``bitcol`` writes one TTI while the egress sends
the previous one. Four TBs of 16,344 bits at 15 codes and 16QAM follow each other, and the bench lets
the egress take only one beat in seven until the lanes finish, so that the egress still streams
while the lanes and both stages are busy. The bench checks the overlap through the activity bits of
``STATUS`` and prints the window. The power analysis uses only that window, because the average over the whole
run would see little more than half of the lane power and a fifth of the egress power.

The data path touches a HARQ macro only when a 64-bit word is full or needed, at most about 0.19
accesses a cycle for each stage. The requirement's load has one write and one read in every cycle
for the eight macros together.
From the typical-corner Liberty of RM_IHPSG13_1P_2048x64_c2_bm_bist, a write costs 155.37 pJ and a
read 122.39 pJ on ``A_CLK``, so one of each per cycle at 88.32 MHz is

   (155.37 + 122.39) pJ x 88.32 MHz = 24.53 mW, or 3.07 mW for each of the eight macros.

This power is added to each HARQ macro in the IR analysis, on top of the accesses that the run makes.

The testbench counts those accesses at the pins of the eight HARQ macros. In the window of the run
recorded in "Testbench and mutants" (4,188 cycles) they see 252 writes and 148 reads, 0.060 and
0.035 a cycle for the eight together (figures ``bench_virus_harq_writes`` and
``bench_virus_harq_reads``). Over the whole run they see 1,024 of each, one for every word of the four
TBs, and the bench fails on any other count. The added load stands for 4,188 writes and 4,188 reads
in the same window, so the IR analysis sees 1.060 writes and 1.035 reads a cycle, of which the run
makes 6% and 3.5%. In power, the counted accesses average (252 x 155.37 + 148 x 122.39) pJ over
47.4 us, or 1.21 mW, against the adder's 24.53 mW. The HARQ share of the virus power therefore
rests on the adder and not on the run's own traffic.

The target is a static drop of at most 2% per rail (24 mV) at 1.25 times the virus power. Static
drop scales with current, so sign-off holds the drop at the virus power to 1.6%.

Floorplan
=========

Outline
-------

The outline is an L. Its bounding box is W x H at about 3:2, and the spreader takes the northeast
quarter, so the south leg is W wide and H/2 high and the west leg W/2 wide and H high. The L's area
is 3WH/4. The outline follows from the area at 52% utilization (cells and macros over the L's
area). The plan's first estimate of the cells gave 4,720 x 3,150 um, and the trial placement
(commit af825d1, scan flops in, before the clock trees) set the trial outline. The first full pass
fixes it from the routed cell area of its second routing (commit 04f777e), which holds the clock
trees, the repair and hold buffers and the antenna diodes, and no fill:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - First estimate (mm2)
     - Trial placement (mm2)
     - First full pass (mm2)
   * - Eight HARQ macros
     - 3.933
     - 3.933
     - 3.933
   * - Two interleaver buffers
     - 0.300
     - 0.300
     - 0.300
   * - Four lane buffers
     - 0.603
     - 0.603
     - 0.603
   * - Standard cells
     - 0.95
     - 1.564
     - 1.674
   * - Total
     - 5.79
     - 6.400
     - 6.510
   * - L at 52%
     - 11.13
     - 12.31
     - 12.52
   * - Bounding box, 3WH/4 = L and W = 1.5H
     - 4,720 x 3,150 um
     - 4,961 x 3,308 um
     - 5,004 x 3,336 um

W is rounded to whole sites (0.96 um) and H to whole rows (7.56 um), so that W/2 and H/2 fall on the
grids. The outline at RTL freeze is:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Trial outline
     - Outline at freeze
   * - Bounding box
     - 4,967.04 x 3,311.28 um
     - 5,000.64 x 3,333.96 um
   * - South leg
     - 4,967.04 x 1,655.64 um
     - 5,000.64 x 1,666.98 um
   * - West leg
     - 2,483.52 x 3,311.28 um
     - 2,500.32 x 3,333.96 um
   * - L's area
     - 12.335 mm2
     - 12.504 mm2
   * - Utilization of the first full pass's area
     - 52.8%
     - 52.1%

The outline at freeze is a target of the sign-off limits (``die_area_um2`` between 16,671,000 and
16,672,000 um2, the bounding box). The layout on it is measured in the run records "Full sign-off
run" and "Closure sign-off run".

Macros
------

The HARQ macros line the outer edges with their pins toward the logic, and the logic gathers toward
the inner corner, where ``rm2`` and the bank mux sit.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Macros
     - Place
     - Orientation
   * - HARQ 0 to 3
     - a row along the south edge from about x = 1,000, so that HARQ 4's pin edge keeps a channel of
       over 300 um
     - pins north
   * - HARQ 4, 5
     - stacked along the west edge from the south-west corner
     - pins east
   * - HARQ 6, 7
     - along the north edge of the west leg
     - pins south
   * - Lane buffers
     - a 2 x 2 group in the west leg, pins facing a shared channel, ending 150 um west of the
       notch so that the channel is open at both ends, with a street of 160 um between the two
       columns
     - pins north or south
   * - Interleaver buffers
     - side by side under the inner north-facing edge, east of the egress pins
     - pins south

Channels between macros are at least 40 um, and every macro has a placement halo. The floorplan
script finds the macros by master and index and places them from these rules, so a change of LANES
or of the outline needs no hand edits.

The lane buffers block Metal1 to Metal4, so a wire from the south to their pin channel or to HARQ 6
and 7 can pass over them on Metal5 but can cross them upright only at their ends or in the street
between the two columns. The street holds no cells. Its width follows from the nets that need it.
On the release 1.0 layout (commit 69c3c12), 518 signal nets and 12 clock nets had pins on both
sides of the lane buffers and their shortest way across through the street rather than round an
end, while the 40 um channel of that layout carried 135 nets at mid height and held the global
router's overflow. Metal2 and Metal4 have a track every 0.48 um, and the global router keeps back
30% of Metal2 and 10% of Metal4, which leaves 3.33 tracks per um for the two layers together. The
530 nets therefore need 159 um, and the street is 160 um wide. The clock nets among them route on
Metal4 alone and need 12 of its tracks, 6 um.

Pins
----

The ingress, AXI4-Lite, clock, reset and test pins are on the west edge above the stacked HARQ
macros (about y = 1,650 to 3,100), with the front end beside them. The egress pins are on the inner
north-facing edge next to the inner corner, under the spreader. The notch gets no rows, cells,
wires, grid or pins.

Power grid
----------

Signals use Metal1 to Metal5. The grid uses Metal1 rails, Metal5 straps and TopMetal1 straps, and
TopMetal2 is left to the chip. The macros' supply pins are vertical Metal4 stripes, so Metal5
straps cross them on every macro in R0 or MX. On HARQ 4 and 5, turned to face east, the stripes run
horizontally, so the TopMetal1 straps over them connect down to Metal4 through stacked vias.
VDD and VSS each enter through six TopMetal2 taps landing on TopMetal1 straps: three over the south
edge (at W/6, W/2 and 5W/6) and three on the west leg's centre line (x = W/4, at H/6, H/2 and
5H/6). These are the power sources of the IR analysis.

The TopMetal1 straps come in VDD and VSS pairs every W/48 (104.18 um), each strap 16 um wide with
4 um between the two. TopMetal1 carries no signals, so the straps can be wide. At the first width
of 6 um, the current of each south tap ran along a single strap, and those straps held about
12.5 mV of the 13.0 mV drop at the far interleaver buffer. The Metal1 rail vias under each strap
keep the 14 columns that a 6 um strap gave them, so that Metal2 to Metal4 keep their tracks under
the wider straps. The run record "IR fix round" gives the maps before and after.

One more pair of the same straps stands over the clock and test entry at the west edge (VDD from
12 to 28 um, VSS from 32 to 48 um), 76 um short of the pattern's first pair. With the wider street
between the lane buffers, the drop there had risen to 0.809% on VSS at 1.25 times the virus power
in a trial. With the pair, release 1.1 has 0.678% on VDD and 0.726% on VSS, worst in the middle of
the lower leg (run record "Clock routing across the lane buffers").

Verification
============

The reference model (``model/``) codes a TB bit by bit and models the block at packet level:
descriptor check, written flags, HARQ buffer contents, error counters and job order. It writes the
testbench's vectors from the scenario files in ``tests/cases/``. The self-checking testbench is
written from the interface specification and compares every symbol beat and counter with the
model. Its conventions are:


- Counters are compared only at sync points, with the egress empty, so ``JOB_COUNT`` does
  not depend on timing.
- A core reset in the vectors is applied with the egress empty. Jobs cut by a reset in flight
  depend on timing, and the model does not predict them.
- An MBIST request that arrives in mid-packet takes effect after that packet's ``tlast``.

Random traffic seldom makes the first stage hold a lane while it sends a block's tail bits, so the
scenario ``tail_words`` does it on purpose, at each tail position. In one block of each of its TBs
two streams complete a HARQ word at one triple or at two triples in a row near the end of the block
(``model/tail_words.py`` finds them). The ``errors`` run ends by clearing each error counter with a
write that strobes byte 0 or byte 1, after one that strobes bytes 2 and 3 only and must change
nothing.

Test
====

- Full scan, eight chains stitched by location after global placement, all registers on tck in the
  shift mode. The flops behind one clock gate follow each other in a chain, in strips across the
  die, so that a chain crosses between gated branches of the tree once for each gate. The registers clocked by tck (the TAP) and the synchronizers' first stages stay out of
  the chains. At commit af825d1 the chains hold 15,621 flops, 1,952 or 1,953 each, and each starts
  and ends at the clk_core flop nearest its ports, so the functional bound on the tck crossing
  holds for the chain ends too. A chain never ends on a flop whose fan-out reaches a register on
  tck, because scan_out would then be a second load of a crossing's source.
- The TAP and scan ports have a budget of 10 ns outside the block on tck, in and out. ``tdo``
  changes on the falling edge, which leaves 10 ns inside the block. In the shift mode every port is
  timed on tck with the same budget.
- Clock gates are sg13g2_slgcp_1 with the test enable on ``scan_en``, one per lane, per stage and
  per memory. On the layouts of commit f77d51c, of release 1.0 and of release 1.3, 68 of the 82
  gates clock flip-flops and the other 14 the macros, and 12,954 of the 15,711 flip-flops (82.5%)
  are behind a gate. The rest are 2,576 on ``clk_core``, 96 on ``clk_cfg`` and 85 on ``tck``
  (``make gated-share`` on the placed netlist, which traces each flip-flop's clock back through
  buffers, inverters and the test clock muxes).
- MBIST tests one macro at a time to stay below the power virus. The grant rule and the reset of the
  written flags are in the interface specification.
- The testbench runs short MBIST passes on a few macros: a lane buffer from the TAP, and HARQ
  macros 4 and 6 with the last lane buffer from the registers. In the run ``mbist`` HARQ macro 6
  holds a stuck read bit, and the registers and the TAP must both report that macro alone. The full
  run over all 14 macros on the netlist is a check of its own (``make mbist-netlist``).

RTL freeze
==========

The RTL is frozen at commit 6f8b351, the RTL of the first full pass. That pass ran the full
sign-off on the routed layout in every mode and corner, and none of its findings called for an RTL
change. Its failures were in the flow and the sign-off configuration (scan chain ends, instance
names, the pending list). From here on an RTL change needs a reason from a report, a review or a
failing test, which its commit names. The outline was derived from the same pass (see Outline).
