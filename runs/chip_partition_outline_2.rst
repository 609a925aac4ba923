Chip on the rebuilt partition outline
=====================================

The whole sign-off of the chip started at 19:26 on the layout for the
2,216.64 um partition. One minute later the partition flow wrote a rebuilt
partition (2,155.68 x 669.06 um, chains ending on their last flop) with a new
LEF, GDS and timing views in the same place, which the chip's sign-off reads
for its macro. The run was stopped, because it would have judged the old
layout against the new views. Before that it had passed::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    13 of 13 items passed
    PASS  placement    3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed

The chip floorplan picked up the new abstract without a change of script.
The die shrank by 61 um in width:

.. list-table::
   :header-rows: 1

   * - Figure
     - 2,216.64 um partition
     - 2,155.68 um partition
   * - Die
     - 3,477 x 3,702 um
     - 3,416 x 3,702 um
   * - Top cells, area
     - 19,833, 526,051 um2
     - 19,819, 525,675 um2
   * - Setup, hold, slow corner, mode A (own extraction)
     - 1.80 ns, 0.24 ns
     - 1.38 ns, 0.23 ns
   * - Hold, fast corner
     - 0.06 ns
     - 0.06 ns
   * - Router markers
     - 0
     - 0
   * - Top register clock arrivals (1 to 99 %)
     - 4.73 to 4.85 ns
     - 5.11 to 5.19 ns

The routed netlist is again proved equal to the RTL. Sign-off's timing,
electrical, clock, placement, grid and antenna checks on the new layout (not
flat, by the partition's views)::

    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    OPEN  slack        71 of 72 items passed
          fail output_setup/shift/slow_1p08V_125C: -1.6735 ns (at least 0), u_tx_divider.tx_clock_q$_DFF_NN0_/Q to tx_clk; 1 of 20 endpoints miss
    PASS  electrical   28 of 28 items passed
    PASS  grid         11 of 11 items passed
    FAIL  clocks       30 of 31 items passed (a pending row that covers nothing)
    figures: setup_slack_ns=-1.6735 hold_slack_ns=0.11023

With the partitions' chains now ending on flops, their ``scan_out`` paths
meet the tester budget. The one miss left is ``tx_clk`` in scan shift: its
divider flop is launched by the falling ``clk_b`` edge, 20 ns into the 40 ns
cycle, and the 5 ns of clock insertion and the 4.3 ns output pad into 10 pF
then arrive 1.7 ns after the 10 ns tester budget allows. A shorter clock path
to that one flop would move ``tx_clk`` ahead of the transmit data in the
functional modes, where its hold margin at the receiver is 2 ns, so we leave
the layout as it is and hand the item to the constraints: ``tx_clk`` is not a
scan output.

The next sign-off run on this layout found two crossing faults that the
earlier layout had not shown, because the new placement changed the walk
order::

    fail synchroniser/u_spi.control_q: ... stage 1 of 2 (u_clock_mux.u_sync_select_a.stage1_q) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_chain12_clock_...
    fail reset/rst_n: ... stage 1 of 2 (u_reset_sync_clock_b.stage1_q) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_chain12_clock_b, u_reset_sync_clock_b.stage2_q

The source-clock segments of chain 12 ended on a synchronizer's first stage,
which then fed the segment's lockup latch. Only the ends of whole chains were
kept clear of such stages. Every segment is now, and the layout was rebuilt
(commit 5d6eb07)::

    PASS  crossings    13 of 13 items passed
    PASS  structure, placement, antenna, equiv, electrical, grid
    OPEN  slack        fail output_setup/shift/slow_1p08V_125C: -1.2167 ns, u_tx_divider.tx_clock_q$_DFF_NN0_/Q to tx_clk; 1 of 20 endpoints miss

The routed netlist is proved equal to the RTL again (exit 0). Clocks,
routing, power, IR drop and the constraint checks of this run, the filled GDS
(the kit's metal fill takes 34 minutes) and the whole sign-off on this layout
had not finished when this record was written.
