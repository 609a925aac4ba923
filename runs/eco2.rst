eco2
====

ECO 2 (release 1.2) fixes the partition fault on the short-slice drop path
(``drop_hazard``) and the top's window handling by ECOs at both levels. This
record covers the partition's part, made with ``make eco2-sector`` on the
routed partition of release 1.0 and signed off with
``signoff/scg_sector_eco2.toml``.

Partition
---------

The partition patches are ``eco/eco2/1_sector_rtl.patch`` (candidate queues,
scheduler, gather engines, record buffer and the partition top) and
``eco/eco2/1_sector_tb.patch`` (model and partition testbench). The release's
files are unchanged.

Change
~~~~~~

The two syntheses differ in 1,072 register inputs. The 76 new registers
(the dead flags of the gather engine stages and of the record buffer entries,
and 36 new bits of the candidate queue entries) bring 228 of them with their
clock, reset and data pins. The other 844 are inputs of existing registers
and clock gates: 477 in the two candidate queues, 348 in the engines with
their clock gate enables, 16 in the scheduler and 3 in the record buffer.
The checker found 785 differing points that rest on no new register and
listed 16 of them, and the cone script's random patterns showed all 785
(every point that differs on a pattern differs in truth, so the list is
complete). The patched netlist's cones of the changed inputs hold 10,510
gates. The walk back
from the inputs stops at 773 nets that compute the same function of the same
registers as a net of the routed release partition, on 4,096 random
patterns, and takes those nets from the release, so the patch brings 7,815
gates with 1,593 leaves. The sign-off's equivalence check proves the result
against the patched synthesis, so a wrong match could not pass unseen.

The stage copied the cones in, rewired the changed inputs and swept the
4,880 old gates that then drove nothing. The global placer spread the new
cells with every old cell locked. Three new leaf buffers, copies of their
neighbours' ``sg13g2_buf_4``, were fed from parent nets 43 to 72 um away.
The repair of the new paths added 590 cells and touched no old cell, and the
incremental route and the antenna check found no violation. No driver was
over its capacitance limit at sign-off's scaling, and setup after routing met
the stage's margin of 0.1 ns, so no second repair was made::

    ECO: cells from the patched netlist: 7891
    ECO: gates swept: 4880
    ECO: repair cells: 590
    ECO: start cells moved after routing: 0
    ECO: setup after routing meets the margin of 0.1 ns, no repair
    ECO: pins and outline as at the start: 115 ports

The abstract's size and its 115 pins are those of the release
(``scripts/eco_pins.py``), with the same antenna figures.

Trial patch
~~~~~~~~~~~

The stage was first built against a throwaway patch that was never
committed: a flag per record buffer entry, ANDed into ``record_pop``, and
two flags per gather engine, ANDed into the clock gate enable (16 registers,
957 cone gates). Two faults came out of it.

- The register-by-register comparison paired the partition's unreset
  pipeline registers with the wrong partners once the patch added registers,
  and listed 2,435 points as differing. One sweep over the points pairs them
  by name (``run_differences`` in ``tools/tools.mk``).
- Each engine's new clock gate enable cone was placed at the clock gate,
  445 um from the registers that feed it, and the stage's own timing at
  sign-off's scaling read -0.071 ns. Three rounds that move each new gate to
  the median of the cells on its nets gave +0.250 ns.

The trial's timing and logic groups then passed (run ``eco2-trial``: setup
+0.316 ns, hold +0.057 ns, frozen with 400 swept gates and 16 new sinks).
Its mutant check failed, as the trial's flags are redundant logic.

Large change
~~~~~~~~~~~~

The first stage run on the release 1.2 patch (``eco2-congestion``) left the
new cells where legalizing put them next to their endpoints. Global routing
started with 22,481 overflows, and detailed routing ended with 23,890
violations, most of them in the queue area::

    [INFO GRT-0752] Incremental routing of 13198 nets left an overflow of 22481.
      419 at ( 825.50 401.80 ) - ( 849.22 425.61 ): more nets than tracks

``eco_spread`` now runs the global placer on the new cells alone, with every
old cell locked. The next run routed with no violation.

The estimate after placement then read setup at +0.51 ns, and the routed
result at sign-off's 1.12 capacitance scaling at -0.04 ns, on a release path
(``u_threshold.word_index[5]`` to ``second_pending[5]``) whose buffers now
drive the new cones too. ``eco_repair_routed`` repairs setup once more on
those parasitics and routes the changed nets again, which gave +0.09 ns.

A new record buffer flag joined a tree net that feeds only the engines'
clock gates, a level above the registers' leaves, and was clocked 0.41 ns
early. Fast-corner hold fell to +0.013 ns. A new register now joins only a
net that clocks registers, and hold came back to +0.092 ns. The chip ECO 1
stage gives the same DEF with this change (md5 ``e854aa54``).

With the nets taken from the release layout, the patch shrank from 10,510 to
7,815 gates, and sign-off's setup rose from +0.165 ns (run
``eco2-sector-full-cones``) to +0.271 ns.

Targets
~~~~~~~

The configuration sets the ECO's own targets as goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derivation
     - ECO 2
   * - ``cells_added``
     - at most 15,800
     - 7,815 cone gates, 76 registers and up to five leaf buffers, and as
       many again for repair
     - 8,484
   * - ``cells_removed``
     - at most 7,815
     - no more gates than the new cones bring
     - 4,880
   * - ``cells_moved``
     - 0
     - every start cell locked
     - 0
   * - ``cells_resized``
     - at most 10
     - only drivers that the new wires push over their limit
     - 0
   * - ``nets_rerouted``
     - at most 23,600
     - about two nets for each patch cell and one for each gate that the
       sweep may remove
     - 15,489

The last column is the sign-off's ``frozen`` figures (fill cells are not
counted), the same in runs ``eco2-sector`` and ``eco2-sector-whole``.

Sign-off
~~~~~~~~

Run ``eco2-sector`` signed the stage's result off group by group with
``--only``, each in a folder of its own (``build/sig_eco2s_*``). Every check
of the timing, logic, layout, gatesim and deck groups passed, as did lock,
design, bench (all eleven runs, ``drop_hazard`` included) and coverage. The
mutant check failed on the bench of the testbench patch of commit 75f8850::

    FAIL  mutants      7 of 8 items passed, 705 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

The keep list then still named the bank arbiter, which the draw finds under
another name, and that keep item failed too. The list now leaves it out
(``--renamed`` of ``scripts/eco_mutants.py``), and the testbench patch of
commit 7cf80e6 added tests for three of the six survivors
(``runs/eco2-sector-mutants.rst``).

Run ``eco2-sector-whole`` then ran the whole configuration once with the
release bars (``signoff run signoff/scg_sector_eco2.toml --release``, 23 min)
on the same layout and the patches of commit 7cf80e6. All 31 judged checks
passed but ``record``, which found three timing figures that the earlier
``--record`` run had not written::

    PASS  mutants      8 of 8 items passed, 1391 s
    PASS  goals        7 of 7 items passed, 0 s
    FAIL  record       12 of 13 items passed, 0 s
            fail listed: 3 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, timed_endpoints
    SIGNOFF FAIL scg_sector_eco2 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

A ``--record`` run of the constrained and exceptions checks wrote them
(``build/sig_eco2_rec2``), and every other recorded figure equalled the whole
run's. The whole run was not repeated, so the configuration has no whole run
that passes yet. The figures below are the whole run's, and the release
column is the release 1.1 run's partition.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release partition
     - ECO 2
   * - Setup slow, func_a, func_b, shift (ns)
     - 0.354, 2.223, 12.398
     - 0.271, 2.190, 12.365
   * - Hold fast, func_a and func_b, shift (ns)
     - 0.058
     - 0.056, 0.086
   * - Clock insertion, mean and skew, slow (ns)
     - 1.467, 0.113
     - 1.501, 0.179
   * - Clock insertion, mean and skew, fast (ns)
     - 0.622, 0.053
     - 0.637, 0.080
   * - Registers, synthesized cells
     - 3,525, 26,312
     - 3,601, 29,467
   * - Placed cells, cell area
     - 30,245, 463,822 um2
     - 33,904, 499,680 um2 (54.6% utilization)
   * - Wire length
     - 1.69 m
     - 1.90 m
   * - Static IR drop, VDD
     - 0.031%
     - 0.035%
   * - Power, workload in mode A
     - 16.8 mW
     - 17.4 mW
   * - DRC (kit's main rules), LVS
     - clean, clean
     - clean, clean
   * - Mutants caught, all and control
     - 27 of 30, 18 of 20 (all modules)
     - 27 of 30, 19 of 20 (changed modules, bank arbiter and top)
   * - Cells added, removed, moved, resized; nets rerouted
     - (start)
     - 8,484, 4,880, 0, 0; 15,489

The clock insertion rows come from the flow's own timing reports
(``reports/timing_6_final_*.rpt``), without derates.

What is open
~~~~~~~~~~~~

- The configuration has no passing whole run yet: its one whole run failed
  only on the three unrecorded figures, since written. ``make signoff
  SIGNOFF_FLAGS=--release`` runs it again.
- The bank arbiter cannot be kept out of the draw by name (the draw finds no
  instance of it), so its mutants are drawn with the changed modules'.

- The placed partition holds 33,904 cells at 54.6% utilization, against the
  plan's 32,000 cells and the 52% of the outline. The outline and the pins
  are unchanged, and the synthesized netlist (29,467 cells) is within the
  size check.
- The new registers are not scanned, so the chains and ``scan_chains.txt``
  are the release's.
- The clock tree's mean insertion at the slow corner is 34 ps later than the
  release's and its skew 66 ps wider, from the new sinks and leaf buffers on
  its nets. The port skew stays within its bar (0.122 ns against 0.5 ns),
  and the chip's part of ECO 2 must read this ECO's views, not the
  release's.
