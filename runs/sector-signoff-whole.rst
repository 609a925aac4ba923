sector-signoff-whole
====================

Whole sign-off of ``scg_sector`` on the layout of commit 2815943 (core 2,146.08 x 661.50 um,
chains ending on flops), the RTL with the scheduler fix (9f11354) and the bench of commit bc5aee3,
with ``signoff run signoff/scg_sector.toml -j 6``.

The first whole run (``--record``) passed 29 checks and failed only ``record``, whose pending row
no longer had anything to hold. It wrote ``runs/signoff.csv``. The row was removed and the run
repeated, which took 34 minutes::

  PASS  drc          3 of 3 items passed, 2022 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS scg_sector: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - 0.354 ns (``func_a``, slow)
   * - Hold slack, worst mode and corner
     - 0.058 ns (fast)
   * - Cell area, core area
     - 463,822 um2, 1,419,630 um2
   * - Synthesized cells
     - 26,312
   * - Power, workload at the typical corner
     - 16.80 mW
   * - Static IR drop
     - 0.031% (limit 1.5%)
   * - Cluster path, bench
     - 12 cycles
   * - Mutants caught
     - 26 of 30 and 18 of 20 in control logic

Notes from the run that limit what it shows:

- Equivalence and the RTL comparison hold ``scan_en`` at 0 and leave out ``scan_out``. 49 of
  11,442 compare points (bits of the engines' sums) rest on random cycles, not a proof.
- The kit's SRAMs are black boxes in DRC and LVS. Density is left to the chip.
- Extraction is nominal, with max and min RC scaled by 1.12 and 0.88.
- Power comes from a zero-delay run, so glitch power is left out.
- The six surviving mutants are listed in ``runs/sector-function-and-power.rst``.
