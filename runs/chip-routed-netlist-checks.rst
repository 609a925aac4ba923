chip-routed-netlist-checks
==========================

The clock switch and four-state reset simulations of ``doc/checks.rst`` ran on the routed chip,
with its netlist read back from ``build/mariner_scg/6_final.def`` (written 19:52, chip layout of
commit 5d6eb07) and the four partitions as the routed partition netlist
``build/scg_sector/6_final.v`` (layout of commit 2815943)::

  make check-clock-switch check-reset-chip CHECK_CHIP_NETLIST=build/checks/layout/6_final.v \
    SECTOR_NETLIST=build/scg_sector/6_final.v

Both are zero-delay runs. The clock switch run configures the chip over SPI, sends two slices in
mode A, switches to ``clk_b`` by the specification's procedure, sends two slices, switches back
and sends two more::

  PULSES root (u_clock_mux.u_root/X): 43274 high, 43273 low, shortest high 4.1665 ns, shortest low 4.1665 ns, 0 unknown
  RECORDS phase 1 mode B slice 0 window 2: 48 of 48 matched, 0 missing, 0 extra
  RECORDS phase 2 mode A slice 0 window 4: 50 of 50 matched, 0 missing, 0 extra
  CHECK PASS clock_switch: shortest core clock pulse 4.1665 ns, 298 of 298 records matched
  CHECK PASS reset_chip: 5 control outputs known in all 400 cycles after reset

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Routed netlist
   * - Shortest core clock phase, A to B to A
     - 4.1 ns
     - 4.1665 ns
   * - Records of the first two slices after each enable
     - all
     - 298 of 298
   * - Control outputs unknown after reset
     - none
     - none of 5

Not covered: delays (both runs are zero-delay), one ``rx_clk`` phase and one seed, and a switch
made while the chip is enabled.

Rebuilt chip
------------

The same checks ran again on the chip rebuilt with the test-mode ``tx_clk`` selection (RTL
dbe87d9), the moved falling-edge scan flop and the supply pad feeds that keep clear of their own
net's strap ends, with the scan simulation added on the routed netlist::

  make check-clock-switch check-reset-chip check-scan-chip CHECK_CHIP_NETLIST=build/checks/layout/6_final.v \
    SECTOR_NETLIST=build/scg_sector/6_final.v CHIP_SCAN_NETLIST=build/checks/layout/6_final.v

  CHECK PASS clock_switch: shortest core clock pulse 4.1665 ns, 298 of 298 records matched
  CHECK PASS reset_chip: 5 control outputs known in all 400 cycles after reset
  CHECK PASS scan_shift: 16 chains, longest 1385

The first scan run on this layout failed chain14 (pattern seen after 1,385 cycles against the
1,386 flops listed). The falling-edge divider flop now sits behind a rising-edge flop in that
chain, so it adds no shift cycle, and the chain description counts shift cycles since commit
720260e.
