release-1.0
===========

The release run of commit 1bcf4d2. We cloned the commit into an empty folder
beside the locked limits, with ``build/`` a link to an empty scratch folder, and
ran::

  make signoff SIGNOFF_FLAGS=--release

It rebuilt both levels from the RTL to GDS, ran the sign-off command on each
with the release bars, then flat timing with skew and insertion, the netlist
checks on the routed netlists and the hand-off views. It started at 07:24 and
ended at 09:10 (105 min 42 s), exit status 0::

  == sector_layout
     pass
  == chip_layout
  == sector_signoff
     pass
     pass
  SIGNOFF PASS scg_sector: 30 passed; not applicable: frozen, rebuilt, levels, faults
  == chip_signoff
  == netlist_checks
     pass
     pass
  SIGNOFF PASS mariner_scg: 31 passed; not applicable: frozen, rebuilt, faults
  == flat
     pass
  == handoff
     pass

The layouts are the same as those built in the working tree: the partition's
``6_final.def`` is byte for byte that of commit 2815943's layout, and the chip's
that of ``build/h_tv2`` in ``chip-bond-pad-markers`` (grid cuts over the VDD
pads removed). Both sign-off runs judged the lock (the limits folder sat beside
the clone) and compared every main figure with ``runs/signoff.csv``
(``record``: partition 16 of 16, chip 25 of 25 within 2%).

Partition
---------

::

  PASS  slack        63 of 63 items passed, 623 s
  PASS  lvs          11 of 11 items passed, 653 s
  PASS  ir           2 of 2 items passed, 734 s
  PASS  drc          3 of 3 items passed, 780 s
  PASS  mutants      2 of 2 items passed, 858 s
  PASS  record       16 of 16 items passed, 0 s

  drop/VDD 0.030833 % (at most 1.5)
  mutants all 90 % (at least 85), 27 of 30 caught
  coverage lines 99.063 %, branches 98.71 %

Chip
----

::

  PASS  slack        72 of 72 items passed, 2438 s
  PASS  lvs          24 of 24 items passed, 2797 s
  PASS  ir           2 of 2 items passed, 3265 s
  PASS  mutants      2 of 2 items passed, 3493 s
  PASS  drc          3 of 3 items passed, 5319 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       25 of 25 items passed, 0 s

  drop/VDD 0.24625 % (at most 1.5), 2.96 mV at _08731_ (518.185, 2165.61)
  drop/VSS 0.19742 % (at most 1.5)
  power total 93.59 mW on the run test=workload, mode func_a, corner typ_1p20V_25C
  mutants all 86.667 % (at least 85), 26 of 30 caught; control 95 %, 19 of 20

Worst slack by mode and corner, in ns (setup includes recovery, hold includes
removal):

.. list-table::
   :header-rows: 1

   * - mode
     - partition setup slow
     - partition hold fast
     - chip setup slow
     - chip setup fast
     - chip hold fast
   * - func_a
     - 0.354
     - 0.058
     - 0.604
     - 3.253
     - 0.101
   * - func_b
     - 2.223
     - 0.058
     - 1.579
     - 3.776
     - 0.101
   * - shift
     - 12.398
     - 0.095
     - 0.972
     - 2.857
     - 0.097

Our own scripts
---------------

Flat timing of both levels, on the sign-off's chip extraction::

  FLAT RESULT func_a slow setup WNS 0.245 TNS 0.000 hold WNS 0.199 TNS 0.000
  FLAT RESULT func_a fast setup WNS 3.133 TNS 0.000 hold WNS 0.067 TNS 0.000
  FLAT RESULT func_b slow setup WNS 1.542 TNS 0.000 hold WNS 0.199 TNS 0.000
  FLAT RESULT func_b fast setup WNS 3.722 TNS 0.000 hold WNS 0.067 TNS 0.000
  FLAT RESULT shift slow setup WNS 0.887 TNS 0.000 hold WNS 0.291 TNS 0.000
  FLAT RESULT shift fast setup WNS 2.801 TNS 0.000 hold WNS 0.069 TNS 0.000
  FLAT RESULT skew func_a slow sinks 19381 (SRAM 36) skew 0.240 variation 0.540 insertion from the pad 4.341 latest late 4.558 (from the source 4.624, 4.855)
  FLAT RESULT skew func_b slow sinks 19381 (SRAM 36) skew 0.240 variation 0.540 insertion from the pad 4.420 latest late 4.641 (from the source 4.703, 4.938)

Netlist checks on the routed netlists of both levels::

  CHECK PASS reset_sector: 7 control outputs known in all 200 cycles after reset
  CHECK PASS reset_chip: 5 control outputs known in all 400 cycles after reset
  CHECK PASS clock_switch: seed 7, rx_clk phase 0.00, shortest core clock pulse 4.1665 ns, 6 of 6 slices and 298 of 298 records matched
  CHECK PASS clock_switch: seed 7, rx_clk phase 0.50, shortest core clock pulse 4.1665 ns, 6 of 6 slices and 298 of 298 records matched
  CHECK PASS clock_switch: seed 23, rx_clk phase 0.00, shortest core clock pulse 4.1665 ns, 6 of 6 slices and 308 of 308 records matched
  CHECK PASS clock_switch: seed 23, rx_clk phase 0.50, shortest core clock pulse 4.1665 ns, 6 of 6 slices and 308 of 308 records matched
  CHECK PASS scan_shift: 3 chains, longest 1175
  CHECK PASS scan_shift: 16 chains, longest 1385

The chip bench's ``mode_b`` run in the chip's sign-off gave equal slice
latency, 312 core cycles in modes A and B (``bench_latency_cycles_a`` and
``_b``, compared with the record). The hand-off views were built::

  HANDOFF mariner_scg: 11 files
  HANDOFF scg_sector: 14 files
  HANDOFF PASS 25 files, 364.8 MB, manifest build/handoff/MANIFEST.tsv

What the run leaves out
-----------------------

- At a release of over 10,000 cells the sign-off runs the kit's main DRC rules
  without its extra ones. The partitions, pads and bond pads are black boxes in
  the chip's DRC and LVS. The pad ring was checked apart, with the kit's main
  deck on four strips (``chip-bond-pad-markers``): 1,234 Pad.fR markers of a
  recommended rule remain, from the kit's pad cells.
- The netlist checks are zero-delay runs, and flat timing has no typical
  corner.
- No chip clone run wrote ``runs/signoff.csv``; it compared with the figures of
  the fourth whole run (``chip-signoff-whole``).
