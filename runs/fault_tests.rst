=====================================
Two faults outside the mutant sample
=====================================

Two one-line faults passed every bench run of commit 72fd636 when they were applied to a copy of
its RTL. Neither is in the sample that the mutant check draws. Both show at the block's ports, so
each now has a test, written from the interface specification and the plan. The RTL is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Fault
     - Why no run saw it
     - Now caught by
   * - ``cfg_regs``: the clear command of ``ERR_FIELD`` never set (the assignment of
       ``command[CLEAR_FIELD]`` removed)
     - Only ``ERR_FRAMING`` was ever cleared by a write (``regs_tap``), and the sync points
       compare counters that only grow.
     - ``errors``: after the last sync each error counter takes a write to bytes 2 and 3, which
       must change nothing, and a write to byte 0 or byte 1 alone, which must clear that counter and
       no other
   * - ``turbo_lane``: the tail count advances while the output register is held (``tail ||
       out_free`` for ``tail && out_free``)
     - The first stage held a lane during its tail triples once in all runs (``mixed`` seed 1, a
       12,000-bit TB on three QPSK codes), and the second stage punctured the skipped tail bits away.
     - ``mixed``, both seeds: the scenario ``tail_words`` after a core reset

The first stage writes one HARQ word at a time. It holds the lane when two streams complete a word
at the same triple or at two triples in a row, and such a hold lands in the tail when the later
word ends at triple K - 2 to K + 1 of a block. ``model/tail_words.py`` finds these blocks from the
buffer layout and the model's first-stage puncturing, and ``model/formats.rst`` gives the rule. The
13 TBs of ``tail_words`` meet it at every tail position from -1 to 2, in TBs of one, two and three
blocks, one of them without first-stage puncturing (37 bits, N\ :sub:`sys` = 65). Each is sent
with N\ :sub:`data` at least min(N\ :sub:`IR`, N\ :sub:`TTI`), so every stored bit, tail bits
included, reaches the egress. ``model/test_model.py`` checks both properties for the scenario.

Failing and passing runs
========================

Each fault was applied to a copy of commit 229a0da and ``make bench`` was run there. The first
fault failed ``errors`` alone (16 of 17 items), after its last sync and the ``ERR_FRAMING`` clear
had passed:

::

   ERROR errors t=233172000 after a write of 0x00000000 with strobe 0010 to ERR_FIELD: ERR_FIELD = 8, expected 0

The second failed both ``mixed`` runs (15 of 17 items). Each passed its own scenario's sync first.
In ``tail_words`` of seed 1, 48 beats differed from the model (the first 12 are printed), nine jobs
left the egress, and the lane of the tenth TB never ended its block:

::

   ERROR egress t=364585000 beat 23 (job 0): expected cell 0 code 0 last 0 data 476b9f39, got cell 0 code 0 last 0 data 476b9f38
   ERROR mixed t=1132206000 watchdog: run not finished after 100000 core clock cycles

The four TBs that each left a lane in its tail for good with the fault stand last in the scenario,
so the nine before them are compared beat by beat before the watchdog ends the run. The counter
test's own guard was seen to fail on a bad input too: with the last ``ERR_RETX`` snapshot set to 0
it stopped with "counter clears: ERR_RETX is 0 in the last snapshot".

On commit 229a0da itself the full sign-off from a clean checkout with an empty HOME (``make signoff
CORES=8``, 2,673 s, rc 0) gave SIGNOFF PASS with 29 checks passed, and every own check and failing
case as expected. Its bench passed on the RTL (17 of 17 items) and on the synthesized and final
netlists (gatesim, 24 of 24). The routed DEF has the SHA-256 e847c3cc... of release 1.3, so every
layout figure is release 1.3's.

::

   PASS  bench        17 of 17 items passed, 74 s
   PASS  coverage     3 of 3 items passed, 432 s
   PASS  gatesim      24 of 24 items passed, 1419 s
   PASS  mutants      2 of 2 items passed, 1878 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS hsdsch_enc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - a7c3523 (release 1.3 run)
     - 229a0da (full sign-off)
   * - bench
     - 17 of 17 items
     - 17 of 17 items
   * - gatesim
     - 24 of 24 items
     - 24 of 24 items
   * - coverage
     - lines 99.3%, branches 97.8%
     - lines 99.5%, branches 98.1%
   * - mutants, all modules
     - 27 of 30
     - 27 of 30, the same three survivors
   * - mutants, control logic
     - 19 of 20
     - 19 of 20, the same survivor

``tail_words`` adds about 39,000 ``clk_core`` cycles to ``mixed`` seed 1 (it ends at 69,811) and
40,100 to seed 2 (86,035), so the run's watchdog went from 60,000 to 100,000 cycles. The counter
clears add about 700 cycles to ``errors``, which ends near 20,900 of its 40,000.

Not checked
===========

- The tail rule was compared with the RTL on 32 one-TB scenarios in a copy with the second fault:
  the 21 that the rule lists failed and the 11 that it does not passed. That does not prove the
  rule complete. No four-block TB meets it at any admitted N\ :sub:`IR`, so the scenario has none.
- The interface specification gives no latency for a counter clear, which crosses to ``clk_core``.
  The test reads each counter after the write's response, as the ``ERR_FRAMING`` check in
  ``regs_tap`` already did.
- The new parts run at LANES = 4 only.
