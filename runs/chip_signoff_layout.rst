Sign-off of the routed chip without its GDS
===========================================

While the kit's metal fill ran, every check that reads the database, the
netlists and the constraints ran on the routed chip of commit 62d6976 (28
minutes). The function group, drc and lvs were left out: the first belongs to
the benches, the other two need the filled GDS.

Every check passed its own items. Most still fail on a row of the pending
list that no longer covers a failure, which the owners of that list have to
remove::

    fail pending/*: nothing fails under the pending row mariner_scg:electrical: remove the row

The same line stands for size, equiv, rtl, structure, crossings, placement,
macros, grid, routing, antenna, power, ir, corners, parasitics, clocks, sdc,
constrained and exceptions. What is left::

    OPEN  slack   fail output_setup/shift/slow_1p08V_125C: -2.1581 ns (at least 0), u_sector3/scan_out[2] to tx_data[11]; 13 of 20 endpoints miss
    OPEN  levels  fail scg_sector: no run of its own has judged this GDS
    ERROR goals   error bench_mcells_per_s: this run measured no figure bench_mcells_per_s

The first is the partitions' chain-end latch (``chip_signoff_slack``). The
second waits for a whole run of the partition on its present GDS, and the
third for the benches, which this run left out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Hold slack, every mode and corner
     - 0.104 ns
   * - Worst setup slack (shift output, above)
     - -2.158 ns
   * - Static IR drop, VDD
     - 0.27% (3.19 mV), limit 1.5%
   * - Static IR drop, VSS
     - 0.05% (0.59 mV)
   * - Power (the partitions by their Liberty only)
     - 25.98 mW
   * - Top cell area, wire
     - 526,050 um2, 1.66 m
   * - Synthesized cells
     - 13,513

The IR drop is fed at the 20 supply pads' own pins, over the straps from
each pad to the core ring. It is an estimate, since the partitions' power is
only what their Liberty states.
