eco2-sector-mutants
===================

The mutant check of the partition ECO's configuration (``signoff/scg_sector_eco2.toml``) caught 24
of the 30 mutants drawn over the changed modules, against a bar of 26, with the testbench patch of
commit 75f8850. We added tests for three of the six survivors to ``eco/eco2/1_sector_tb.patch``.
The RTL and the draw are unchanged.

Run, on the patched copy (``make eco2-sector-source``) of commit 7cf80e6::

  signoff run signoff/scg_sector_eco2.toml --only lock,design,bench,coverage,mutants -j 2

  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        14 of 14 items passed, 593 s
  PASS  coverage     3 of 3 items passed, 594 s
  PASS  mutants      8 of 8 items passed, 845 s
  mutants all 90 % (at least 85), 27 of 30 caught; control 95 %, 19 of 20 (1 proved equivalent)
  coverage lines 100 %, branches 100 %

The same run on the new bench before the keep list of commit 5019f9f caught the same 27 of 30 but
failed on its keep item for ``scg_bank_arbiter``, which has no instance under that name. That
list no longer names it, and the draw is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - mutants caught, all drawn
     - 24 of 30
     - 27 of 30 (bar 26)
   * - mutants caught, control logic
     - 19 of 20
     - 19 of 20 (bar 14)
   * - bench runs passing
     - 11 of 11
     - 11 of 11
   * - ``stat_drop`` pulses in ``drop_stress``
     - 555
     - 562

Mutants caught
--------------

- 0 and 9 remove the restart term from the drop of the main and the last-row queue in
  ``scg_scheduler``. A candidate at a queue head at S then leaves one edge late, and so does its
  flag. The bench only held ``stat_drop`` to its count and to the earliest edge a drop can come,
  so a late flag passed. ``drop_stress`` now starts with two cases that have no flag waiting and
  checks ``stat_drop`` in each cycle from S - 1 to S + 3. In the main queue case four maxima of row
  0 are released by the next slice's first word, two are loaded, and S finds (0, 8) at the head
  with (0, 12) behind it, so ``stat_drop`` is high after S and S + 1 only. In the last-row case a
  cut after word 499 releases (30, 10), (30, 20) and (31, 7), and S finds (31, 7) at the head of
  the last-row queue with the main queue empty, so ``stat_drop`` is high after S only. The
  loaded maxima are flagged after S + 8 and later. Both cases use fixed codes, so the later
  groups get the same random cells as before.
- 23 makes engine 3 take position 7 (the cell below the candidate) from the other port of the same
  bank. That port holds the last word read on it, which is normally the cell above the candidate
  from the engine's own first batch. Engine 3 is loaded only while engines 0 to 2 are busy, and in
  full slices and plain bulk releases it only gets row-31 candidates or candidates whose row below
  was not written, so position 7 was always masked. ``contention`` now ends with a slice of 500
  words whose word 499 releases (30, 5), (30, 6) and (31, 5), followed 2 cycles later by the next
  slice. That slice's first write blocks port A of the even-row banks in the cycle in which (30, 5)
  and (30, 6) read row 30, so their engines stay busy a cycle longer, (31, 5) takes engine 2, and
  the cut's release of (30, 7) goes to engine 3. The mutant gives record ``bc724008`` (sum 0x240,
  mask 0x08) where the model gives ``bc724f48`` (sum 0x24F, mask 0x48).

Each case was also shown on a hand-mutated copy of the patched RTL in the simulator: every run
passes on the patched RTL, and on the copies only ``drop_stress`` fails for mutants 0 and 9 (2
errors each, at S and S + 2 or S + 1) and only ``contention`` fails for mutant 23 (1 error).

Survivors
---------

- 2 and 20 change main-queue positions 19 and 25, which only 20 or more queued words reach.
- 28 changes the capture enable of positions 6 to 8 in engine 2 for row-31 candidates, whose
  positions 6 to 8 lie outside the grid and are masked.
- 108 (control) stops engine 1 from narrowing its pending second batch after a partial grant, which
  changes only the timing of a record under bank contention.

None of these has a test.
