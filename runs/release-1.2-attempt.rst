release-1.2-attempt
===================

The first release run of release 1.2, on commit 4b6c35d. We cloned the
commit into an empty folder beside the locked limits, with ``build/`` a link
to an empty scratch folder, and ran, from 14:14::

  make signoff SIGNOFF_FLAGS=--release

What it gave, read from ``build/signoff_logs`` at 17:07 while the ECO 1 chip's
sign-off was still running:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``sector_layout``, ``eco2_sector_layout``, ``chip_layout``, ``eco1_layout``
     - pass; the ECO 1 chip's and the partition ECO's ``6_final.def`` are byte
       for byte those of the earlier builds (md5 e854aa54 and 38b12119)
   * - ``sector_signoff``
     - SIGNOFF PASS scg_sector: 30 passed
   * - ``eco2_sector_signoff``
     - SIGNOFF PASS scg_sector_eco2: 31 passed
   * - ``chip_signoff``
     - SIGNOFF PASS mariner_scg: 31 passed (record 25 of 25; setup +0.604 ns,
       hold +0.097 ns, 93.589 mW)
   * - ``flat``, ``netlist_checks``, ``eco1_netlist_checks``
     - pass
   * - ``eco1_signoff``
     - not ended when this was written (frozen, equiv, rtl, lvs, crossings,
       routing, grid and mutants had passed)
   * - ``eco2_layout``
     - FAIL: the cone script refused the register comparison of the ECO 1 and
       ECO 2 top syntheses: "the checker found 927 failing points and
       reported 473"
   * - ``eco2_netlist_checks``, ``eco2_signoff``
     - FAIL: no ECO 2 chip layout

The release run did not pass, and release 1.2 is not signed off.

The ECO 2 comparison does not repeat
------------------------------------

Both syntheses were the same files as in the working build (md5 23a8f891 for
the ECO 2 top, 13de39fb for the ECO 1 top). The comparison's job is the same
at 6 threads. Run four times on them, it found a different number of failing
points each time, and the last session's runs had found 83:

.. list-table::
   :header-rows: 1

   * - Run
     - Failing points found
     - Listed
     - Undecided
   * - release run, 14:32
     - 927
     - 473
     - 0
   * - working build, 16:44
     - 1,864
     - 363
     - 14,732
   * - working build, 16:52
     - 253
     - 
     - 
   * - working build, 16:52
     - 733
     - 
     - 

Every run ends undecided on registers without a partner, as before, and the cone
script takes only a complete list of failing points, which none of these
gives. The ECO 2 stage's edits therefore cannot be made repeatably from this
comparison: the next step is to make the cone script's list independent of the
checker's run (for example by taking the changed registers' cones from the
ECO 2 synthesis alone, judged by the random patterns, or pairing the
registers by name before the comparison). Until then the chip ECO 2 layout of
run ``eco2-chip-closure-15`` cannot be rebuilt from a clean clone.
