release-1.2
===========

The release run of commit 40533e7. We cloned the commit into an empty folder
beside the locked limits, with ``build/`` a link to an empty scratch folder,
and ran, from 03:01::

  make signoff SIGNOFF_FLAGS=--release

It rebuilds the partition and the chip of release 1.0 from the RTL to GDS,
ECO 1 on the routed chip, the partition ECO on the routed partition and the
chip ECO 2 on the ECO 1 chip, runs the sign-off command with the release
bars on the five configurations, our own scripts and the three hand-off view
sets. Logs are in ``build/signoff_logs``.

Layouts
-------

All five layouts were built. The partition ECO's, the ECO 1 chip's and the
ECO 2 chip's ``6_final.def`` are byte for byte those of the working builds
(md5 38b12119, e854aa54 and af493d29, the last that of run
``eco2-chip-closure-22``, on which the ECO 2 chip's record was written).

Partition and partition ECO
---------------------------

::

  PASS  slack        63 of 63 items passed, 992 s
  PASS  lvs          11 of 11 items passed, 1301 s
  PASS  drc          3 of 3 items passed, 1585 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS scg_sector: 30 passed; not applicable: frozen, rebuilt, levels, faults

  PASS  lvs          11 of 11 items passed, 1828 s
  PASS  slack        63 of 63 items passed, 1841 s
  PASS  drc          3 of 3 items passed, 2013 s
  PASS  mutants      8 of 8 items passed, 2141 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS scg_sector_eco2: 31 passed; not applicable: rebuilt, levels, faults

The partition's figures equal release 1.0's (setup +0.354 ns, hold
+0.058 ns, 16.80 mW). The partition ECO's: setup +0.271 ns, hold
+0.056 ns, 17.43 mW; 8,484 cells added, 4,880 removed, none moved or
resized, 15,489 nets rerouted.

Chip, release 1.0 rebuilt
-------------------------

::

  PASS  slack        72 of 72 items passed, 4266 s
  PASS  lvs          24 of 24 items passed, 5378 s
  PASS  ir           2 of 2 items passed, 5747 s
  PASS  mutants      2 of 2 items passed, 6357 s
  PASS  drc          3 of 3 items passed, 6819 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS mariner_scg: 31 passed; not applicable: frozen, rebuilt, faults

Setup +0.604 ns, hold +0.097 ns, 93.59 mW, as in release 1.0. Flat timing
(``flat``) passes: mode A setup +0.245 ns, hold +0.067 ns at the fast
corner, core skew 0.240 ns. The netlist checks of the release chip and of
ECO 1 pass, and those of ECO 2 (reset, clock switch, scan shift at the flop
counts) pass, with the ECO 1 order rejected by the stricter scan check.

ECO 1
-----

::

  PASS  frozen       7 of 7 items passed, 204 s
  PASS  lvs          24 of 24 items passed, 3725 s
  PASS  equiv        6 of 6 items passed, 5406 s
  PASS  slack        72 of 72 items passed, 6191 s
  PASS  drc          3 of 3 items passed, 8104 s
  PASS  ir           2 of 2 items passed, 9817 s
  PASS  mutants      16 of 16 items passed, 10890 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS mariner_scg_eco1: 32 passed; not applicable: rebuilt, faults

As in release 1.1: setup +0.517 ns, hold +0.102 ns, 93.33 mW; 690 cells
added, 119 removed, none moved or resized, 1,296 nets rerouted. Its flat
timing (``eco1_flat``) passes (mode A setup +0.245 ns).

ECO 2 chip
----------

At 07:36 the sign-off of ``mariner_scg_eco2`` was still running, with 18
groups passed and none failed::

  PASS  frozen       7 of 7 items passed, 1370 s
  PASS  drc          3 of 3 items passed, 9105 s
  PASS  equiv        6 of 6 items passed, 10822 s
  PASS  grid         ... passed, 10823 s
  PASS  lvs          ... passed, 11511 s
  PASS  parasitics, electrical, slack, corners   12779 to 12781 s

(lock, size, design, structure, antenna, crossings, placement, routing and
macros passed too). Its bench runs had ended at 07:12; coverage, mutants,
gate simulation, power, IR drop, clocks, the constraint groups, levels,
goals and record had not reported, and its flat timing and the hand-off view
sets come after it. The session that ran it ended before it did, so the
ECO 2 chip, and with it release 1.2, is not signed off by this run: the
next step is that configuration's sign-off again (the other four need not
be repeated for it, since their layouts are byte for byte those signed off
here).

ECO 2 chip, finished
--------------------

The ECO 2 chip's sign-off was run again to its end in a later session, on
another machine, from main at commit 58c0b6c, whose RTL, patches, scripts,
constraints and configurations for that chip are those of commit 40533e7
(``git diff 40533e7 58c0b6c`` touches documents and run records only). The
chain was rebuilt first (``make final-scg_sector views-scg_sector``,
``make eco2-sector``, the release chip, ``make eco1``, ``make eco2``), and the
five DEFs came out byte for byte as in the release run (38b12119, e854aa54,
af493d29 among them). The partition ECO's release sign-off ran first in the
same build folder (``signoff run signoff/scg_sector_eco2.toml --release``,
SIGNOFF PASS, 31 checks), then, from 18:45::

  signoff run signoff/mariner_scg_eco2.toml --release -j 5

  PASS  equiv        6 of 6 items passed, 3168 s
  PASS  lvs          24 of 24 items passed, 4891 s
  PASS  drc          3 of 3 items passed, 8723 s
  PASS  slack        72 of 72 items passed, 9699 s
  PASS  power        6 of 6 items passed, 9844 s
  PASS  ir           2 of 2 items passed, 10752 s
  PASS  mutants      16 of 16 items passed, 11872 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS mariner_scg_eco2: 32 passed; not applicable: rebuilt, faults

Setup +0.237 ns in mode A, hold +0.096 ns, static IR drop 0.26% (VDD),
power 97.28 mW (the recorded 97.2836 mW, within the record check's 2%);
8,596 cells added, 6,577 removed, 2 resized, none moved, 22,383 nets
rerouted. Its flat timing (``make eco2-flat``) passes: mode A setup
+0.021 ns, hold +0.064 ns, core skew 0.348 ns. ``make handoff-eco2`` wrote
the third view set.

With this run every configuration of release 1.2 has given SIGNOFF PASS with
the release bars on the same layouts, and release 1.2 is signed off. The
release was not signed off by one ``make signoff``: the ECO 2 chip's
configuration was finished by the run above, on layouts rebuilt from a
commit with the same inputs.

