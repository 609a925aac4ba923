release-1.1
===========

The release run of commit dc4eb84. We cloned the commit into an empty folder
beside the locked limits, with ``build/`` a link to an empty scratch folder, and
ran::

  make signoff SIGNOFF_FLAGS=--release

It rebuilt both levels of release 1.0 from the RTL to GDS, made ECO 1 on the
routed chip with ``make eco1``, ran the sign-off command with the release bars
on ``scg_sector``, ``mariner_scg`` and ``mariner_scg_eco1``, then our own
scripts and both hand-off view sets. It started at 16:21 and ended at 18:11 (109 min 37 s), exit status 0.

The three layouts are byte for byte those of the working tree's build from
the same scripts (``6_final.def`` of the partition, the release chip and the
ECO chip), on which the ECO's figures in ``runs/signoff.csv`` were recorded.

Partition
---------

::

  PASS  slack        63 of 63 items passed, 780 s
  PASS  lvs          11 of 11 items passed, 789 s
  PASS  ir           2 of 2 items passed, 842 s
  PASS  drc          3 of 3 items passed, 910 s
  PASS  mutants      2 of 2 items passed, 953 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS scg_sector: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal release 1.0's (setup +0.354 ns, hold +0.058 ns, power
16.8 mW).

Chip, release 1.0 rebuilt
-------------------------

::

  PASS  slack        72 of 72 items passed, 1139 s
  PASS  lvs          24 of 24 items passed, 3388 s
  PASS  ir           2 of 2 items passed, 3951 s
  PASS  mutants      2 of 2 items passed, 4288 s
  PASS  drc          3 of 3 items passed, 4958 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS mariner_scg: 31 passed; not applicable: frozen, rebuilt, faults

  drop/VDD 0.24625 % (at most 1.5), drop/VSS 0.19742 %
  power total 93.59 mW on the run test=workload, mode func_a, corner typ_1p20V_25C
  mutants all 26 of 30 caught, control 19 of 20
  coverage lines 99.234 %, branches 98.844 %

Release 1.0's chip was rebuilt with every figure of its record within 2%
(setup +0.604 ns, hold +0.097 ns, 93.59 mW, as in release 1.0). The chip bench
now also has the drop test in its ``overflow`` run and the ``worst_contention``
run, which raise line coverage from 99.0% to 99.2%.

ECO 1
-----

::

  PASS  frozen       7 of 7 items passed, 254 s
  PASS  equiv        6 of 6 items passed, 1130 s
  PASS  slack        72 of 72 items passed, 3062 s
  PASS  ir           2 of 2 items passed, 4380 s
  PASS  drc          3 of 3 items passed, 4526 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS mariner_scg_eco1: 32 passed; not applicable: rebuilt, faults

  goals cells_added 690 (at most 870), cells_removed 119 (at most 424), cells_moved 0 (at most 0),
        cells_resized 0 (at most 10), nets_rerouted 1296 (at most 2000)
  lvs top/mariner_scg compared 112321 instances, 20618 nets and 51 ports
  drop/VDD 0.25283 % (at most 1.5), drop/VSS 0.19783 %
  power total 93.33 mW on the run test=workload, mode func_a, corner typ_1p20V_25C
  mutants all 28 of 30 caught, control 15 of 20 (drawn over the changed modules)
  coverage lines 99.26 %, branches 98.626 %

Equivalence proved the ECO netlist against the patched RTL's synthesis, and
``frozen`` found no change to the ports, pins, pin order, outline, placement
or clock tree beyond the listed exceptions.

Worst slack by mode and corner, in ns, release 1.0 rebuilt and ECO 1 (setup
includes recovery, hold includes removal):

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - func_a
     - 0.604, 0.517
     - 3.253, 3.249
     - 0.340, 0.343
     - 0.101, 0.102
   * - func_b
     - 1.579, 1.567
     - 3.776, 3.770
     - 0.340, 0.343
     - 0.101, 0.102
   * - shift
     - 0.972, 0.972
     - 2.857, 2.860
     - 0.340, 0.343
     - 0.097, 0.102

Mode A's worst path (``enabled_q`` to ``u_rx_fifo.read_word_q[10]``) lost
0.087 ns, because the ECO's ``enabled_last_q`` is one more load on the core
enable net. DRC and LVS are clean on both chips.

Our own scripts
---------------

Flat timing of both levels, on the ECO chip's sign-off extraction::

  FLAT RESULT func_a slow setup WNS 0.245 TNS 0.000 hold WNS 0.199 TNS 0.000
  FLAT RESULT func_a fast setup WNS 3.130 TNS 0.000 hold WNS 0.067 TNS 0.000
  FLAT RESULT func_b slow setup WNS 1.530 TNS 0.000 hold WNS 0.199 TNS 0.000
  FLAT RESULT func_b fast setup WNS 3.717 TNS 0.000 hold WNS 0.067 TNS 0.000
  FLAT RESULT shift slow setup WNS 0.886 TNS 0.000 hold WNS 0.293 TNS 0.000
  FLAT RESULT shift fast setup WNS 2.804 TNS 0.000 hold WNS 0.069 TNS 0.000
  FLAT RESULT skew func_a slow sinks 19390 (SRAM 36) skew 0.229 variation 0.538 insertion from the pad 4.370 latest late 4.588 (from the source 4.653, 4.886)

Netlist checks on the ECO chip's routed netlist (ID 0x5C62)::

  CHECK PASS reset_chip: 5 control outputs known in all 400 cycles after reset
  CHECK PASS clock_switch: seed 7, rx_clk phase 0.00, shortest core clock pulse 4.1665 ns, 6 of 6 slices and 298 of 298 records matched
  CHECK PASS clock_switch: seed 7, rx_clk phase 0.50, shortest core clock pulse 4.1665 ns, 6 of 6 slices and 298 of 298 records matched
  CHECK PASS clock_switch: seed 23, rx_clk phase 0.00, shortest core clock pulse 4.1665 ns, 6 of 6 slices and 308 of 308 records matched
  CHECK PASS clock_switch: seed 23, rx_clk phase 0.50, shortest core clock pulse 4.1665 ns, 6 of 6 slices and 308 of 308 records matched
  CHECK PASS scan_shift: 16 chains, longest 1385

The release chip's netlist checks and flat timing passed as well (steps
``netlist_checks`` and ``flat``), and both hand-off view sets were built::

  HANDOFF PASS 43 files, 365.3 MB, manifest build/handoff/MANIFEST.tsv
  HANDOFF PASS 20 files, 280.3 MB, manifest build/handoff/mariner_scg_eco1/MANIFEST.tsv

What the run leaves out
-----------------------

- At a release of over 10,000 cells the sign-off runs the kit's main DRC rules
  without its extra ones. The partitions, pads and bond pads are black boxes in
  the chips' DRC and LVS.
- The netlist checks are zero-delay runs, and flat timing has no typical
  corner.
