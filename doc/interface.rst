=====================================
hsdsch_enc: ports and registers
=====================================

The block takes MAC-hs transport blocks on a 32-bit AXI4-Stream, codes them for the HS-DSCH as
3GPP TS 25.212, "Multiplexing and channel coding (FDD)", sections 4.2 and 4.5 describe, and sends
QPSK or 16QAM symbols with cell and code tags to the spreader. Software sees a small AXI4-Lite
register file, and test equipment a TAP. This page gives everything that is visible at the ports.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     -
     - Core clock, 88.32 MHz
   * - ``clk_cfg``
     - in
     -
     - Register clock, 44.16 MHz, ``clk_core`` divided by 2 outside the block, rising with every second
       ``clk_core`` edge
   * - ``rst_core_n``
     - in
     - async
     - Core reset, active low
   * - ``rst_cfg_n``
     - in
     - async
     - Register reset, active low
   * - ``s_axis_tdata[31:0]``
     - in
     - clk_core
     - Ingress data
   * - ``s_axis_tvalid``
     - in
     - clk_core
     - Ingress word valid
   * - ``s_axis_tlast``
     - in
     - clk_core
     - Last word of a packet
   * - ``s_axis_tready``
     - out
     - clk_core
     - Ingress ready
   * - ``sym_data[31:0]``
     - out
     - clk_core
     - Symbol beat
   * - ``sym_cell[2:0]``
     - out
     - clk_core
     - Cell of the beat (0 to 5)
   * - ``sym_code[3:0]``
     - out
     - clk_core
     - Channelization code index of the beat (0 to codes - 1)
   * - ``sym_last``
     - out
     - clk_core
     - Last beat of a code
   * - ``sym_valid``
     - out
     - clk_core
     - Beat valid
   * - ``sym_ready``
     - in
     - clk_core
     - Spreader ready
   * - ``cfg_awaddr[11:0]``, ``cfg_awvalid``, ``cfg_awready``
     - in, in, out
     - clk_cfg
     - AXI4-Lite write address
   * - ``cfg_wdata[31:0]``, ``cfg_wstrb[3:0]``, ``cfg_wvalid``, ``cfg_wready``
     - in, in, in, out
     - clk_cfg
     - AXI4-Lite write data
   * - ``cfg_bresp[1:0]``, ``cfg_bvalid``, ``cfg_bready``
     - out, out, in
     - clk_cfg
     - AXI4-Lite write response
   * - ``cfg_araddr[11:0]``, ``cfg_arvalid``, ``cfg_arready``
     - in, in, out
     - clk_cfg
     - AXI4-Lite read address
   * - ``cfg_rdata[31:0]``, ``cfg_rresp[1:0]``, ``cfg_rvalid``, ``cfg_rready``
     - out, out, out, in
     - clk_cfg
     - AXI4-Lite read data
   * - ``cfg_irq``
     - out
     - clk_cfg
     - Interrupt, active high, level
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - in, in, in, out, in
     - tck
     - IEEE 1149.1 test access port, 25 MHz. ``tdo`` changes on the falling edge of ``tck``.
   * - ``test_mode``
     - in
     - static
     - Scan test mode. Every register is clocked by ``tck`` through the test clock muxes, and resets
       come straight from their ports. Low in functional use.
   * - ``scan_en``
     - in
     - tck
     - Scan shift enable. Low in functional use.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - tck
     - Eight scan chains

AXI4-Lite has no ``prot`` signals, because the block makes no use of them.

Ingress packets
===============

Every transport block (TB) arrives as one AXI4-Stream packet. The packet holds two descriptor
words and then, for new data, the TB itself. ``s_axis_tlast`` marks the last word.

Descriptor
----------

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 60

   * - Word
     - Bits
     - Field
     - Meaning
   * - 0
     - 31:28
     - pattern
     - Fixed, 0xA
   * - 0
     - 27:25
     - cell
     - Cell, 0 to 5
   * - 0
     - 24:19
     - buffer
     - HARQ buffer, 0 to 63
   * - 0
     - 18
     - new_data
     - 1 for a new TB with payload, 0 for a retransmission without payload
   * - 0
     - 17:15
     - xrv
     - Redundancy and constellation version X\ :sub:`rv`, 0 to 7
   * - 0
     - 14
     - qam16
     - 1 for 16QAM, 0 for QPSK
   * - 0
     - 13:0
     - tb_bits
     - TB size in bits, 1 to 16,344
   * - 1
     - 31:28
     - pattern
     - Fixed, 0x5
   * - 1
     - 27:24
     - codes
     - Number of HS-PDSCH codes, 1 to 15
   * - 1
     - 23:9
     - n_ir
     - Virtual IR buffer size N\ :sub:`IR` in bits, up to 16,384
   * - 1
     - 8
     - reserved
     - Must be 0
   * - 1
     - 7:0
     - check
     - CRC-8 over word 0 and bits 31:8 of word 1

The check is the CRC with generator x\ :sup:`8` + x\ :sup:`2` + x + 1, register cleared to zero,
taken over the 56 bits from word 0 bit 31 down to word 1 bit 8, with no final inversion. The
descriptor of a 100-bit TB for cell 2, buffer 17, new data, X\ :sub:`rv` 0, 16QAM, 15 codes and
N\ :sub:`IR` 16,384 is word 0 = 0xA48C4064 and word 1 = 0x5F800049.

A retransmission repeats ``tb_bits`` and ``n_ir`` of the TB that wrote the buffer. The block keeps
no copy of them, so a retransmission that gives other values is coded from the buffer as if they
were right.

Payload
-------

A new TB follows its descriptor in ceil(tb_bits / 32) words. The first bit of the TB (a\ :sub:`1`
in TS 25.212, section 4.2.1) is bit 31 of the first payload word, and bits run from bit 31 down to
bit 0 in each word. Unused bits of the last word are ignored. A retransmission has no payload, so
its ``tlast`` comes with descriptor word 1.

Descriptor check
----------------

The ingress checks each packet before anything is committed. A packet that fails is read to its
``tlast``, counted once in one error counter, raises its interrupt source, and gives no output. The
first failing rule in this order decides the counter:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Counter
     - Rule
   * - ``ERR_FRAMING``
     - Both patterns and the check are right. A packet shorter than two words fails here too.
   * - ``ERR_FIELD``
     - cell at most 5, codes 1 to 15, tb_bits 1 to 16,344, reserved bit 0, n_ir at most 16,384, at
       least N\ :sub:`sys` (the systematic bits of the TB after turbo coding, C(K + 4)) and not
       N\ :sub:`sys` + 1
   * - ``ERR_RETX``
     - A retransmission names a buffer written by an accepted new TB since the last core reset or
       MBIST run
   * - ``ERR_LENGTH``
     - ``tlast`` comes exactly with the last payload word (for a retransmission, with descriptor
       word 1)

N\ :sub:`IR` = N\ :sub:`sys` + 1 is refused because the first stage would keep one parity 2 bit and
no parity 1 bit, and a repeating second stage (section 4.5.4.3) would then have to send none of
that bit, which its loop cannot do.

A length error is found only at the end of the packet. The lanes start a TB only after its
``tlast`` has arrived with the right word count, so a short or long packet leaves no trace in any
buffer.

With N\ :sub:`IR` at most 16,384 and N\ :sub:`sys` at most N\ :sub:`IR`, a TB has at most four
code blocks. The largest admitted TB is 16,344 bits: with the CRC it segments into four blocks of
K = 4,092, and N\ :sub:`sys` = 16,384. The first rate-matching stage keeps the systematic bits and
min(N\ :sub:`IR`, N\ :sub:`TTI`) - N\ :sub:`sys` parity bits, so its output always fits the
buffer's 16,384 bits.

Order of processing
===================

Jobs leave the egress in the order in which their packets were accepted. Where requests meet on one
resource, the outcome is as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A new TB for a buffer that an earlier job is still reading for its transmission
     - The earlier job is sent from the old contents. The new TB is written only after that read
       has finished.
   * - A retransmission of a buffer whose new TB was accepted but is still being coded
     - Accepted. The retransmission is read after the new TB has been written, so it sends the new
       contents.
   * - Two new TBs for one buffer in a row
     - Both are coded and sent in order. The second overwrites the first once the first has been read.
   * - More than eight jobs in flight
     - ``s_axis_tready`` is held low until a queue entry is free
   * - AXI4-Lite read and write of one register in the same cycle
     - The write is done first, so the read returns the written value
   * - AXI4-Lite write of the same register from two bursts
     - Not possible: AXI4-Lite has one write at a time, and the block answers each before taking the next
   * - MBIST requested while packets are arriving
     - The ingress keeps accepting words up to the current packet's ``tlast``, including a packet that
       is being drained. ``s_axis_tready`` then stays low until the MBIST run ends. The run is granted
       once every accepted job has left the egress.
   * - MBIST requested from the TAP and from the registers in the same cycle
     - The TAP request is taken and the register request is ignored
   * - MBIST requested while a run is pending or running
     - Ignored. The requester sees the run as busy.
   * - Retransmission after an MBIST run
     - Rejected with ``ERR_RETX``, because the run clears every written flag

Egress
======

Every job sends one cell's TTI, code by code from code 0, each code as one packet that
``sym_last`` closes. A beat stays on the port while ``sym_valid`` is high and ``sym_ready`` is low.

.. list-table::
   :header-rows: 1
   :widths: 18 18 18 46

   * - Modulation
     - Symbols a beat
     - Beats a code
     - Packing
   * - 16QAM
     - 8
     - 60
     - Symbol n of the beat in bits 31 - 4n down to 28 - 4n, its first bit highest
   * - QPSK
     - 16
     - 30
     - Symbol n of the beat in bits 31 - 2n down to 30 - 2n, its first bit highest

The symbol bits are the output of the HS-DSCH interleaver (TS 25.212, section 4.5.6) after
constellation rearrangement for 16QAM (section 4.5.7), in their order of transmission.

Registers
=========

The register file sits on ``clk_cfg``. Addresses are byte addresses of 32-bit words, and the low two
address bits are ignored. Reads of unmapped addresses return 0 with SLVERR, and writes there are
ignored with SLVERR. Writes honour ``cfg_wstrb`` byte by byte, and writes to read-only registers
are ignored with OKAY.

A write takes its address and data together: ``cfg_awready`` and ``cfg_wready`` rise in the cycle
after both valid signals are high, and the register changes at that handshake. A read returns the
value that the register holds at the first ``clk_cfg`` edge after its handshake edge.
``cfg_bvalid`` and ``cfg_rvalid`` rise at the third ``clk_cfg`` edge after the handshake edge. A
response is SLVERR when ``rst_core_n`` falls before the first ``clk_cfg`` edge after the handshake
edge, and OKAY when it falls later. A write to a register of the cfg domain has
taken effect in either case.

.. list-table::
   :header-rows: 1
   :widths: 9 18 9 64

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x48534543
   * - 0x004
     - ``CONFIG``
     - RO
     - Bits 7:0 LANES, bits 15:8 the number of macros (LANES + 10)
   * - 0x008
     - ``STATUS``
     - RO
     - Bit 0 busy (a packet or job in the block), bit 1 MBIST pending, bit 2 MBIST running. Bits 12:8
       show which units hold work at the time of the read: bit 8 every lane encoding a block, bit 9
       the first rate-matching stage holding coded bits of a block, bit 10 the second stage reading a
       job's buffer (from taking the job to its last read), bit 11 the interleaver buffer being filled with a cell, bit 12 the egress sending
       a cell.
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - Interrupt sources: bit 0 framing error, bit 1 field error, bit 2 length error, bit 3 retransmission
       error, bit 4 MBIST done, bit 5 job done. Set by the event as given below, cleared by
       writing 1.
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - One enable for each source of ``IRQ_STATUS``. ``cfg_irq`` is high while any enabled source is set.
   * - 0x014
     - ``ERR_FRAMING``
     - RO, write clears
     - Framing errors, 16 bits, saturating. A write that strobes byte 0 or 1 clears it.
   * - 0x018
     - ``ERR_FIELD``
     - RO, write clears
     - Field errors, as above
   * - 0x01C
     - ``ERR_LENGTH``
     - RO, write clears
     - Length errors, as above
   * - 0x020
     - ``ERR_RETX``
     - RO, write clears
     - Retransmission errors, as above
   * - 0x024
     - ``JOB_COUNT``
     - RO
     - Jobs whose last beat has left the egress, 16 bits, wrapping
   * - 0x030
     - ``MBIST_CTRL``
     - RW
     - Bit 0 start (write 1 to request a run, reads 0). Bits 31:16 macro mask. The mask is cleared
       by a register reset and kept through a core reset. A write that sets start runs with the
       mask that it writes.
   * - 0x034
     - ``MBIST_STATUS``
     - RO
     - Bit 0 done, bit 1 fail, bit 2 busy (pending or running), bits 31:16 failing macros. Done, fail
       and the failing macros are cleared when the core takes a new request, and by a core reset.

Macro numbers in the MBIST masks: HARQ buffer macros 0 to 7 are bits 0 to 7, interleaver buffers 0
and 1 bits 8 and 9, lane buffers 0 to LANES - 1 bits 10 upward. Mask bits of absent macros are
ignored and read 0.

Each error counter and ``JOB_COUNT`` counts in the core domain and is cleared by a core reset. The
interrupt status and enables are cleared by a register reset.

``JOB_COUNT`` counts a job at the first ``clk_core`` edge after the edge of its last beat, and the
job-done source is set at the second or third. ``MBIST_STATUS`` shows done from the ``clk_core``
edge before the one at which the run's end lets ``s_axis_tready`` rise, and the MBIST done source
is set at most two edges after the rise. A refused packet is counted and flagged when the ingress
checks its descriptor (a length error at the word that shows it). That check follows the packets
ahead of it, so it can come before the packet's ``tlast`` or, under load, long after it.

MBIST
=====

A run tests the macros of its mask one at a time, in macro order, with March C- through the macros'
BIST ports (``⇕(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1) ⇓(r1,w0) ⇕(r0)``, with all-zero and all-one words).
A lane buffer is tested through port A, and its last element reads through port B as well. The
run starts when it is granted, as described under `Order of processing`_. At its end ``done`` and
``fail`` are set, the failing macros are flagged, the ``MBIST done`` interrupt source is set, every
written flag of the HARQ buffers is cleared, and the ingress opens again. A run with an empty mask
ends as soon as it is granted, without fail, and also clears the written flags.

A macro of N words takes 11N + 8 ``clk_core`` cycles: one March C- operation a cycle, an idle cycle
after each read of the last element, and 8 cycles to select, enable and release the macro. That is
22,536 cycles for a HARQ macro and 5,640 for an interleaver or lane buffer. A run requested while the
block is idle holds ``s_axis_tready`` low for the sum over its macros and 4 cycles more.

Test access port
================

The TAP follows IEEE 1149.1 with a 4-bit instruction register, reset by ``trst_n`` or by five
``tms`` ones. ``tck`` must keep running: a request crosses to the core over a handshake that needs
about ten ``tck`` cycles after Update-DR, and the status that Capture-DR loads can be one scan old.
The TAP ignores ``tms`` on the first two rising edges of ``tck`` after ``trst_n`` is released,
because the reset leaves through a two-stage synchronizer, so ``tms`` must be held high on them.
An MBIST request made from the TAP while the core is in reset is dropped. A request cut by
``trst_n`` before the core takes it either runs with its own mask or is dropped.
``tdo`` is driven at all times, also outside Shift-IR and Shift-DR.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Instruction
     - Code
     - DR length
     - Data register
   * - ``IDCODE``
     - 0001
     - 32
     - 0x04853001, selected after reset
   * - ``MBIST_CTRL``
     - 1000
     - 17
     - Update-DR with bit 16 set requests a run with the mask in bits 15:0. Capture-DR loads 0.
   * - ``MBIST_STATUS``
     - 1001
     - 19
     - Capture-DR loads busy (bit 18), done (bit 17), fail (bit 16) and the failing macros (bits 15:0)
   * - ``BYPASS``
     - 1111
     - 1
     - Bypass; also every unused code

Resets
======

Each domain has its own reset, asserted asynchronously and released through a two-stage
synchronizer on its clock.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Its own domain
     - Other domains
   * - ``rst_core_n``
     - Every job, queue entry, lane, buffer flag, counter and MBIST state is cleared.
       ``s_axis_tready`` and ``sym_valid`` are low. After release the ingress takes the first word
       as descriptor word 0, so a packet cut by the reset fails the descriptor check and is drained
       to ``tlast`` as a framing error.
     - The AXI4-Lite ready signals can still be high at the first three ``clk_cfg`` edges after
       ``rst_core_n`` falls, and a transfer taken then is answered with SLVERR. From the fourth
       edge they stay low until the release is seen on ``clk_cfg``. A TAP MBIST request is
       ignored.
   * - ``rst_cfg_n``
     - The interrupt status and enables are cleared, ``cfg_irq`` is low, and the AXI4-Lite ready
       and valid signals are low.
     - Traffic goes on. No register command reaches the core while the register reset is
       asserted, and core events during it are not seen by ``IRQ_STATUS``, while the counters still
       count them.
   * - ``trst_n``
     - The TAP goes to Test-Logic-Reset with ``IDCODE`` selected.
     - An MBIST run in progress goes on, and its result stays readable in ``MBIST_STATUS``.

After a release the ports follow their normal rules from these edges: ``s_axis_tready`` rises at
the third ``clk_core`` edge after ``rst_core_n`` rises, and the AXI4-Lite ready signals follow the
one-cycle rule from the sixth ``clk_cfg`` edge after ``rst_core_n`` rises and from the fifth after
``rst_cfg_n`` rises.

Throughput
==========

The six-cell job, six new TBs of 16,344 bits at 15 codes and 16QAM with ``sym_ready`` held high,
ends within one slot, 58,880 ``clk_core`` cycles from the first descriptor word accepted to the
last symbol beat accepted.
