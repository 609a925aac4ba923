chip-signoff-whole
==================

Whole sign-off of ``mariner_scg`` with ``signoff run signoff/mariner_scg.toml -j 8``, on the
partition's layout of commit 2815943, whose own whole run passed (``sector-signoff-whole``).

First run
---------

The chip layout of commit 46940c6 (``chip-transmit-clock-and-shift-padding``), its GDS built with
the kit's metal fill script, and the bench of commit 761255d. It took 73 minutes and passed 28
checks::

  FAIL  drc          3 of 10 items passed, 4376 s
        fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
        fail rule/M2Fil.h: 30 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
        fail rule/M3Fil.h: 27 ...   fail rule/M4Fil.h: 23 ...   fail rule/M5Fil.h: 30 ...
        fail rule/Slt.c.TM1: 3 of 'Max. TopMetal1 width without requiring a slit = 30.00'
        fail rule/Slt.c.TM2: 15 of 'Max. TopMetal2 width without requiring a slit = 30.00'
  FAIL  levels       1 of 2 items passed, 0 s
        fail pending/*: nothing fails under the pending row mariner_scg:levels: remove the row
  OPEN  record       0 of 1 items passed, 0 s
  SIGNOFF FAIL mariner_scg (not signed off): 28 passed; failed: drc, levels; open: record

LVS passed (24 items), with the partitions, pads and bond pads as black boxes and the partition's
own LVS taken from its report. The causes and fixes of the DRC misses:

- Density. The kit's fill squares could not enter the narrow gaps between the partitions' wires,
  so Metal2 to Metal5 fell under 25% in many 800 um windows over the partitions. Our own fill
  follows the free area of each layer (``runs/chip_density.rst``, commits 1fd1897 and a4360f4).
- Slits. The supply pad feeds were up to 65 um wide on TopMetal1 and TopMetal2 (for example
  981.5 to 1046.5 um by 300 to 388.12 um on TopMetal1). Each feed now keeps the middle 28 um of
  its span (523e0b7). The route still has no marker, and the static drop on VDD went from 0.27%
  on an earlier outline to 0.245% (run ``signoff_chip_slack4``).
- The levels and record rows of ``signoff/pending`` were removed for the second run, which
  records its figures.

Second run
----------

The chip layout of commit 523e0b7 with the GDS rules of commit 1fd1897, run with ``--record``.

It took 85 minutes, most of it in the DRC decks, while a CI run shared the machine. It passed 29
checks and wrote the chip's figures into ``runs/signoff.csv``::

  FAIL  drc          3 of 5 items passed, 5035 s
        fail rule/Slt.c.TM1: 1 of 'Max. TopMetal1 width without requiring a slit = 30.00' at (603.81, 3343.78) in mariner_scg
        fail rule/Slt.c.TM2: 2 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (357.74, 3317.26) in mariner_scg, (3058.42, 3318.76) in mariner_scg
        note: not counted: 1234 markers inside black boxes, where a bond pad meets its I/O cell
  PASS  levels       1 of 1 items passed, 0 s
  N/A   record       23 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL mariner_scg (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, faults, record

Every density rule passes. The three slit markers are feeds near the north corners that run
beside a ring end or a core strap of their own net, for example a 28 um VSS feed on TopMetal1
from 587.37 to 615.37 um beside a 10 um strap at 610.24 to 620.24 um, which merge into one shape
32.87 um wide.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - 0.604 ns (``func_a``, slow)
   * - Hold slack, worst mode and corner
     - 0.097 ns (``shift``, fast)
   * - Mode B and shift setup, slow corner
     - 1.579 ns and 0.972 ns
   * - Static IR drop
     - VDD 0.245%, VSS 0.196% (limit 1.5%)
   * - Power, workload at the typical corner
     - 93.6 mW, each partition at the 16.8 mW of its own run
   * - Top cell area, wire
     - 528,898 um2, 1.60 m
   * - Synthesized top cells
     - 13,532
   * - Lines, branches
     - 99.0%, 98.6%
   * - Mutants caught
     - 26 of 30, 19 of 20 in control logic
   * - Bench throughput, latency
     - 120 Mcells/s, 312 core cycles in modes A and B
   * - Transmit setup and hold room, bench
     - 1.5 and 0.5 core cycles

Notes from the run that limit what it shows:

- The partitions, pads and bond pads are black boxes in DRC and LVS. The partition's own DRC and
  LVS passed in its whole run.
- Timing is by the partition's Liberty views, not flat. Flat timing is our own run.
- Equivalence and the RTL comparison hold ``scan_en`` and ``test_mode`` at 0.
- The IR drop leaves out the pads' own current, and each partition counts with the power of its
  own run.
- Mode ``shift`` was not searched by the crossing check.

Third run, supply wiring only
-----------------------------

Since commit 18f08c1 each feed takes, of the pieces that cover a same-net shape beside it or keep 3 um clear of
it, the widest whose merged width stays within 28 um. On the rebuilt chip, the NETS and
COMPONENTS sections of ``6_final.def`` are identical to those of the second run's layout, so
only the supply wiring changed. The checks that read it ran on the new layout with
``--only drc,lvs,grid,routing,antenna,ir,slack,levels`` (``build/signoff_chip_feed``)::

  PASS  antenna      1 of 1 items passed, 52 s
  PASS  slack        72 of 72 items passed, 162 s
  PASS  grid         11 of 11 items passed, 196 s
  PASS  routing      5 of 5 items passed, 1673 s
  PASS  ir           2 of 2 items passed, 1832 s
  PASS  lvs          24 of 24 items passed, 2241 s
  PASS  drc          3 of 3 items passed, 4100 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PARTIAL mariner_scg (not signed off): 8 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, power, corners, parasitics, clocks, electrical, sdc, constrained, exceptions, rebuilt, goals, faults, record

  drop/VDD 0.24525 % (at most 1.5), 2.94 mV at _08731_ (518.185, 2165.61)
  drop/VSS 0.19742 % (at most 1.5), 2.37 mV at u_sector1 (1605.28, 2167.71)

Flat timing on this layout, with the parasitics of that run, gave the same figures as in
``chip-transmit-clock-and-shift-padding``: setup +0.245 ns and hold +0.067 ns at worst, skew
0.240 ns (0.540 ns with OCV), insertion from the pad 4.558 ns (A) and 4.641 ns (B).


Fourth run, first SIGNOFF PASS
------------------------------

The whole run on the layout of commit 18f08c1, unchanged since the third run, with the limits
that hold the outline as a die-area goal (commit 98dc826), ``signoff run signoff/mariner_scg.toml
-j 8 --record``. It took 92 minutes while other runs shared the machine, and wrote the same
figures into ``runs/signoff.csv``::

  PASS  slack        72 of 72 items passed, 1362 s
  PASS  lvs          24 of 24 items passed, 2652 s
  PASS  ir           2 of 2 items passed, 3148 s
  PASS  gatesim      22 of 22 items passed, 3198 s
  PASS  mutants      2 of 2 items passed, 4484 s
  PASS  drc          3 of 3 items passed, 5462 s
        note: not counted: 1234 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS mariner_scg: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.604 ns, hold +0.097 ns, power 93.6 mW and die area 12,646,000 um2 (goal at most
12,650,000) are the figures of the second run. The black-box markers are treated in
``chip-bond-pad-markers``.
