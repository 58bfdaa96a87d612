=============
Design review
=============

The plan was reviewed before design work by reading only the requirements and the plan, with
concrete cases worked through by hand. A second reading of the plan added DR-13 to DR-16. A row
stays open until the test or run that covers it exists and passes. Statuses refer to commit
af825d1 or later.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 17 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - The six-cell job with the largest TB: with the second stage split by rows, an engine walks about
       28,150 systematic positions at two a cycle, about 14,000 cycles a cell and 91,000 for the job
     - high
     - Engines split the bit-collection matrix by column halves, one whole column every two cycles each
     - bench ``six_cells`` (six_cell_cycles), bench ``mixed`` (Nr 0 to 4, QPSK)
     - closed: ``six_cells`` 50,047 cycles, ``mixed`` reaches Nr 0 to 4, both pass (commit af825d1)
   * - DR-2
     - Oversized TB, short payload, zero codes and retransmission of an unwritten buffer are found
       only after the TB is committed
     - high
     - Every field is checked at entry, lanes start only after ``tlast`` with the right length,
       written flags gate retransmissions, rejected packets are drained and counted
     - bench ``errors``
     - closed: ``errors`` passes
   * - DR-3
     - MBIST started while the second stage reads a buffer corrupts the TTI and the buffer, and a
       write right after BIST_EN rises breaks the macro's timing rule
     - high
     - Grant only when idle and between packets, MEN and BIST_MEN low one cycle around each BIST_EN
       edge, gate enables include the BIST enable, end of MBIST clears the written flags
     - bench ``mbist``, assertion in every macro wrapper
     - closed: ``mbist`` passes, wrapper assertions hold in every run
   * - DR-4
     - Flushing merge registers asks 7,680 writes of one interleaver-buffer port in 7,200 cycles, and
       a held bit is written 9 cycles after its read address
     - medium
     - Each engine writes each finished column once, engine A on even cycles and engine B on odd ones
     - assertions in ``rm2_engine``, ``bitcol`` and ``il_buf`` (one write a cycle, 8-cycle latency) in every bench run
     - closed: the assertions hold in every run, largest latency 8 cycles in ``six_cells`` and ``virus``
   * - DR-5
     - A core reset at word 200 of 502 makes the restarted ingress take words 200 and 201 as a
       descriptor
     - medium
     - A fixed pattern and a CRC-8 in the descriptor. After a reset or a failed check the ingress
       drains to ``tlast`` and counts the event.
     - bench ``rst_core``
     - closed: ``rst_core`` passes
   * - DR-6
     - A register reset clears crossing registers at any point of a core cycle, and a one-cycle core
       event on an odd core cycle meets no clk_cfg edge
     - medium
     - Crossing registers reset synchronously in their own domain, core events counted in the core
       domain or stretched to two core cycles
     - bench ``rst_cfg``, ``rst_core``, ``errors`` (each event counted exactly once)
     - closed: ``rst_cfg``, ``rst_core`` and ``errors`` pass
   * - DR-7
     - A UE with N\ :sub:`IR` = 9,600 and a 7,000-bit TB cannot decode when the block assumes 16,384
     - medium
     - N\ :sub:`IR` is in the descriptor and drives the first stage
     - bench ``mixed`` (N\ :sub:`IR` below and above N\ :sub:`TTI`)
     - closed: ``mixed`` passes
   * - DR-8
     - The LANES rule could pick three lanes, which leaves under 0.5% of the slot
     - medium
     - LANES is set between 4 and 6 from the first placement's cell count
     - cell counts at first synthesis and first placement, recorded with the LANES decision
     - closed: run record "Trial netlist", LANES = 4
   * - DR-9
     - No input makes either stage access its HARQ buffer every cycle, so the IR analysis would miss
       about 24.5 mW of macro power
     - medium
     - A per-macro power adder of 3.07 mW in the IR analysis, derived from the macros' Liberty
     - sign-off power and IR on the virus run, with the bench's HARQ access counts
     - closed: 105.6 mW with the adders, drop 1.08% on VDD and 1.04% on VSS against 1.6% (run record
       "Full sign-off run")
   * - DR-10
     - HARQ 4, turned to face east at the south-west corner, faces HARQ 0 across 73 um with about 280
       nets and a 165-flop register bank
     - medium
     - The south row starts at about x = 1,000
     - floorplan check (pin-edge clearance), global-route congestion of the first placement
     - closed: floorplan check on the final layout, routing with 0 violations (run record "Full
       sign-off run")
   * - DR-11
     - HARQ 4 and 5, turned, have horizontal Metal4 supply stripes parallel to the Metal5 straps and
       get no via
     - medium
     - TopMetal1 straps connect to Metal4 through stacked vias on the turned macros
     - unconnected-supply check of the placed design, sign-off grid and macro checks
     - closed: sign-off's grid check (0 pins cut off) and LVS at the macros' edges pass (run record
       "Full sign-off run")
   * - DR-12
     - One set of interleaver constants per TB is overwritten while the lanes still encode the
       previous TB
     - low
     - Each lane-buffer half keeps its own constants
     - bench ``mixed`` (K changing back to back)
     - closed: ``mixed`` passes
   * - DR-13
     - MBIST requested at word 100 of a 500-word packet: the plan holds ``s_axis_tready`` low from the
       request, the packet never ends, and the grant waits for it forever
     - high
     - After a request the ingress accepts words up to the current packet's ``tlast``, then holds
       ``s_axis_tready`` low until the run ends
     - bench ``mbist`` (request in mid-packet)
     - closed: ``mbist`` passes
   * - DR-14
     - A 15,976-bit TB with N\ :sub:`IR` = 16,384 needs 251 + 3 + 3 = 257 words when each stream
       starts on a word boundary, and the buffer has 256
     - high
     - The three streams are stored end to end at bit offsets, sharing boundary words under the bit
       mask, and the check is on bits
     - bench ``six_cells`` (16,344 bits fill the buffer exactly), bench ``mixed``
     - closed: ``six_cells`` passes with a full buffer
   * - DR-15
     - Activity averaged over the whole virus run sees little more than half of the lane power and a
       fifth of the egress power, because the stages' rates differ
     - medium
     - Power is taken only over the window in which all units are active, with the egress aligned to
       it by ``sym_ready``, and the bench checks the overlap
     - bench ``virus`` (window figures), sign-off power window
     - closed: sign-off power counts 154,144 to 201,561 ns of the virus run (run record "Full sign-off
       run")
   * - DR-16
     - With ``rst_core_n`` low and ``rst_cfg_n`` high, a write of the MBIST start bit is accepted and
       answered, but the MBIST controller in reset misses the pulse
     - medium
     - The AXI4-Lite ready signals stay low from the fourth ``clk_cfg`` edge of a core reset until its
       release, and a transfer taken before is answered with SLVERR
     - bench ``rst_core`` (write during core reset, handshakes as the reset falls)
     - closed: ``rst_core`` passes
