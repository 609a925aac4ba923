Sign-off timing of the routed chip
==================================

``signoff run signoff/mariner_scg.toml --only slack,electrical`` ran twice on
the routed chip, timed by the partition's own views (not flat). Electrical
passed both times, apart from a row in the pending list that no longer
covers a failure::

    fail pending/*: nothing fails under the pending row mariner_scg:electrical: remove the row
    note: 20 listed pad pins face the board: their load is held to their delay tables' range

First run (commit fb7c178)::

    fail recovery/func_a/slow_1p08V_125C: -0.085015 ns, u_reset_sync_core.stage2_q/Q to u_demux.cell_data_q[0]/RESET_B; 11 of 1044 endpoints miss
    fail setup/func_a/slow_1p08V_125C: -0.50595 ns, rx_data[2] to u_sector0/scan_in[2]; 11 of 11409 endpoints miss
    fail output_setup/shift/slow_1p08V_125C: -1.744 ns, u_sector0/scan_out[1] to tx_data[1]; 13 of 20 endpoints miss
    fail hold/shift/slow_1p08V_125C: -1.2247 ns, u_spi.request_q/Q to u_regs.u_sync_request.stage1_q/D; 49 of 11396 endpoints miss

* Recovery into the west strip read 0.1 ns worse than the flow's own
  extraction, because the core reset synchronizer now sits in the east strip.
  Setup repair on routed wires now keeps 0.2 ns in hand.
* In scan shift every tree runs from ``clk_b``, so paths from the receive,
  SPI and source trees (about 1 ns) into the core tree (about 4.8 ns) become
  hold paths. The flow repaired hold only under mode A's constraints. A
  stage of its own now reads the shift constraints and pads these paths
  before detailed routing.

Second run (commit e43ffd6)::

    fail setup/func_a/slow_1p08V_125C: -1.2151 ns, rx_data[6] to u_sector2/scan_in[0]; 12 of 11409 endpoints miss
    fail setup/func_a/typ_1p20V_25C: -0.4401 ns, rx_data[0] to u_sector0/scan_in[0]; 12 of 11409 endpoints miss
    fail setup/func_a/fast_1p32V_m40C: -0.005292 ns, rx_data[0] to u_sector0/scan_in[0]; 1 of 11409 endpoints miss
    fail output_setup/shift/slow_1p08V_125C: -1.7701 ns, u_sector0/scan_out[1] to tx_data[1]; 13 of 20 endpoints miss
    figures: period_ns=8.333 setup_slack_ns=-1.7701 hold_slack_ns=0.10298

.. list-table::
   :header-rows: 1

   * - Item
     - First run
     - Second run
   * - recovery, func_a, slow
     - -0.085 ns
     - met
   * - hold, shift, slow
     - -1.225 ns
     - met
   * - worst hold, all modes and corners
     - -1.225 ns
     - 0.103 ns
   * - setup, func_a, slow
     - -0.506 ns
     - -1.215 ns
   * - output setup, shift, slow
     - -1.744 ns
     - -1.770 ns

The two items left cannot be closed in the chip layout:

* ``rx_data[11:0]`` feed the partitions' ``scan_in`` pins straight from their
  pads. In mode A they carry the 7.5 ns receive input delay into an 8.33 ns
  crossing bound, which leaves under 1 ns for the pad and the wire. These
  pins matter only in scan shift, where the shift hold padding of the second
  run (about 0.7 ns) is needed, and that padding made mode A worse. The
  functional constraints should treat the partitions' scan inputs as
  shift-only.
* A partition chain ends in a lockup latch inside the partition, which
  launches ``scan_out`` on the falling ``clk_b`` edge, 20 ns into the 40 ns
  shift cycle. The 10 ns tester budget and the 4.3 ns output pad into 10 pF
  then leave 4.5 ns for the clock pad and core tree (3.4 ns), the partition
  (2.0 ns) and the top mux and wire (0.8 ns). The top chains end on flops
  and meet their budget.

The constraints have since held the partitions' scan inputs static in the
functional modes (commit 2f48ce4). A third run on the layout rebuilt with
them, with more checks, left these items (commit aa621ca)::

    fail output_setup/shift/slow_1p08V_125C: -2.1554 ns (at least 0), u_sector3/scan_out[2] to tx_data[11]; 13 of 20 endpoints miss
    fail port_skew/shift/slow_1p08V_125C/clk_b: 1.2155 ns (at most 1.2), u_clock_mux.enable_b_q$_DFF_PN0_/CLK at 1.28, mean 2.495; 7 of 153 port registers over

Placement, antenna, electrical, grid and macros passed but for rows of the
pending list that no longer cover a failure. The routing check was stopped
when the layout was rebuilt. The seven flops are the clk_b-side flops of the
glitch-free mux, which hang straight off the clk_b pad. Two ``sg13g2_buf_2``
ahead of their clock pins put them 0.28 ns later at placement, which leaves
about 0.23 ns inside the bound.

A fourth run on the layout with the delayed flops met the port skew, and
found one net too slow and too heavy in every mode::

    fail slew/func_a/slow_1p08V_125C: 5 pins over; worst hold5983/A 3.287 ns (at most 2.507), load_slew1747/X 3.204 ns (at most 2.507)
    fail capacitance/func_a/slow_1p08V_125C: 1 pins over; worst load_slew1747/X 508.3 fF (at most 300)

The shift hold repair had put a delay cell at the east end of a crossing net
whose last buffer stood in the west strip, so one ``sg13g2_buf_1`` drove
2.3 mm of wire. The shift hold stage now repairs slew and load after the
hold cells.

Not run here: flat timing of both levels, skew with OCV across top and
partition registers.
