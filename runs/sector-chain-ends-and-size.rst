sector-chain-ends-and-size
==========================

The partition was rebuilt from the synthesized netlist of commit 9f11354 with two changes: each
scan chain now ends on its last scan flop, and the core is sized with an allowance for the tree and
repair measured on the routed layout.

Cause
-----

Chain ends. Each of the three chains left the partition through an ``sg13g2_dllrq_1`` lockup latch
that launched ``scan_out`` on the falling edge, so the three ``scan_out`` paths missed their output
budget in every mode (-1.651 ns ``func_a``, -2.193 ns ``func_b``, -5.768 ns ``shift``, slow corner).
A lockup latch serves where a flop of another clock tree follows the chain. Each partition chain
leaves the partition straight for a ``tx_data`` pad and the tester in the chip, so no such flop
follows it, and the latch's falling-edge launch leaves no room in the tester's locked shift budget
(outputs 0 to 10 ns against ``clk_b`` at 40 ns, where the chip measured -2.16 ns).

Size. The floorplan allowed 15% of the synthesized area for the clock tree and repair on top of the
exact scan swap, but the routed layout grew only 10.0% (466,617 um2 against 377,604 um2 synthesized
and 51,166 um2 of scan swap), and landed at 50.7% against the required 52%.

Fix
---

* ``flow/common/scan_stitch.tcl`` connects ``scan_out[i]`` to the last flop's output net; port
  buffering then puts a buffer between them. No latch and no tie cell are made, ``scan_en`` keeps
  its buffer tree, and the chains stay at 1,175 flops each, stitched by location.
  ``scan_chains.txt`` keeps its format, and its lengths count flops only.
* The ``[[allow]]`` entry for the lockup latches was removed from ``signoff/scg_sector.toml``,
  since it would match no cell.
* ``area_growth`` in ``flow/scg_sector/setup.tcl`` went from 15 to 9. A calibration run at 10%
  (core 2,157.12 um) measured a growth of 9.1% and landed at 51.8%; without the latches the scan
  outputs no longer need setup repair, which took about a point of growth away. At 9% the core is
  2,146.08 x 661.50 um (175 rows) and the routed layout lands at 52.0% (growth 9.2%). The
  derivation is in ``doc/floorplan.rst`` (it was in the flow README when this run was made).
* The first run at the new size hung ``u_bank3.u_ram/A_CLK`` on a level-2 tree buffer that also
  drove a clock gate, which the common ``leaf_buffers`` took for a leaf: that pin was clocked at
  0.646 ns against 1.41 to 1.66 ns for the registers (skew 1.009 ns with the SRAM pins, slow).
  ``flow/scg_sector/cts.tcl`` now takes as leaves only the buffers that drive sinks and no other
  tree buffer, and every SRAM clock pin sits at register depth again.

Before and after
----------------

Flow constraints (scan pins free), extracted parasitics on the routed layout, one corner a session;
sign-off slack from the quick run below, at the slow corner.

=======================================  ==================  ==================
Figure                                   Before (6dee6a5)    After
=======================================  ==================  ==================
Core                                     2,211.84 x 661.50   2,146.08 x 661.50
Standard cells, routed                   30,494              30,245
Standard cell area, routed               466,617 um2         463,523 um2
Utilization, routed                      50.7%               52.0%
Utilization, placement / tree            49.8% / 50.6%       51.4% / 51.9%
Setup WNS, slow (flow)                   -1.744 ns           0.546 ns
Setup WNS without scan_out, slow (flow)  0.11 ns             0.546 ns
Setup WNS, fast (flow)                   -1.351 ns           2.055 ns
Hold WNS, fast (flow)                    0.083 ns            0.084 ns
Clock insertion, slow, with SRAM pins    1.656-1.795 ns      1.412-1.525 ns
Clock skew, slow / fast, with SRAM pins  0.139 / 0.056 ns    0.113 / 0.053 ns
Register clock pins                      3,528 (3 latches)   3,525
Global route overflow                    0                   0
Router violations                        0                   0
Sign-off setup, func_a / func_b / shift  -1.651 / -2.193     0.354 / 2.223
                                         / -5.768 ns         / 12.398 ns
Sign-off hold, fast                      0.064 ns            0.058 ns
=======================================  ==================  ==================

After the tree the slow corner read 0.607 ns of setup WNS, 0.091 ns of skew and 1.51 to 1.60 ns of
insertion; at global route 0.756 ns, 0.105 ns and 1.44 to 1.54 ns. Global routing leaves one gcell
edge one track over its adjusted capacity, with free tracks left. Detailed routing reached 0
violations in its fourth iteration (183, 9, 1, 0). The worst sign-off setup path runs from
``u_threshold.word_index[8]`` to ``g_engine[3].u_engine.second_pending[5]`` (0.354 ns, ``func_a``,
slow); the worst sign-off output path is ``stat_drop`` with 1.124 ns, so every ``scan_out`` path
has more.

Checks
------

* ``make ci`` passes: the placed block's checks under the flow and mode constraints, and the
  stitched netlist equal to the RTL (``scan_en`` held at 0, ``scan_out`` left out).
* The routed netlist (``6_final.v``) proves equal to the RTL under the same conditions.
* ``make check-scan-sector``: 128 bits pass through each of the three chains of 1,175 flops.
* ``make check-reset-sector``: the 7 control outputs are known in all 200 cycles after reset.
* Quick sign-off (``slack, electrical, parasitics, routing, antenna, placement, macros, grid,
  clocks, structure``, output in ``build/signoff_sector_quick2``): structure, placement, grid,
  antenna, macros, electrical, routing and clocks pass on every item. Slack passes 63 of 64 items
  and parasitics 3 of 4 (0 of 30,444 loaded nets without parasitics); each fails only because its
  row in ``signoff/pending`` (the ``scan_out`` lockup timing and the unannotated input nets) has
  nothing left to hold, and sign-off asks for the row to be removed.

Not checked
-----------

The whole sign-off run (DRC, LVS, gate-level benches, crossings, size, power and IR) was not run on
this layout, and the kit's DRC and LVS decks last passed on the earlier, wider layout. The chip
was not rebuilt against the new abstract, timing views and chain ends, so the chip-level shift
timing to ``tx_data`` and ``make check-scan-chip`` are unchecked here.
