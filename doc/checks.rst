Netlist checks
==============

Sign-off runs the testbenches on the netlists from random and all-ones starts,
but never from an unknown state, never across a clock switch and never through
the scan chains. We cover those three cases with our own simulations of the
netlists. Each one runs the kit's cell and SRAM models in four states with zero
delay, starts with every net and register unknown, and passes only when its
testbench prints its own pass line. A missing netlist, a missing chain
description, a line that cannot be read, a crash or a time-out fails the check.

The scripts are in ``scripts/netsim/`` and the targets in ``scripts/checks.mk``.
The simulator's own command is in ``tools/checks.mk``.

Four-state reset
----------------

The partition netlist is clocked at 8.333 ns with every input held at a known
value. ``core_rst_n`` falls after four cycles, is held low for eight and rises.
For the next 200 cycles we sample ``rec_valid``, ``rec_slice``,
``rec_slice_end``, ``stat_short``, ``stat_long``, ``stat_drop`` and ``cfg_ack``
a quarter period after each rising edge. Any unknown sample fails the check.

The chip netlist runs with ``clk_a``, ``clk_b`` and ``rx_clk`` at their mode A
periods and the SPI port idle. ``rst_n`` falls after four ``clk_a`` cycles and
is held low for sixteen. For 400 cycles after it rises we sample ``tx_valid``,
``tx_slice_start``, ``tx_clk``, ``spi_miso`` and all of ``tx_data``. The check
also needs 100 rising edges of ``tx_clk`` in that time, because a core clock
that never starts would leave every output known and prove nothing.

Note that both resets fall from 1 rather than starting at 0. The cell models
clear a register only on an edge of its reset, so a reset held at 0 from time
zero leaves registers unknown that the hardware would clear (the SPI registers
among them).

Clock switch
------------

This is the zero-delay simulation of the chip netlist that the requirements ask
for, run on the synthesized and the placed netlists until the routed one exists.
The testbench follows the specification's Clock switch section:

- After ``rst_n`` it reads ``ID``, waits for ``STATUS`` to show ``clk_a``,
  writes ``LATENCY`` (300) and fills every threshold with 0x40 through
  ``THR_FILL``, polls ``STATUS.busy`` until the fill ends and reads back
  ``LATENCY`` and one threshold word.
- It then runs three phases, in modes A, B and A. Between phases it clears
  ``CONTROL.enable``, writes the new clock select, polls ``STATUS`` until the
  new clock's bit is set and the old one's clear, and sets the enable again.
- In each phase it sends two slices back to back, with ``rx_clk`` at half the
  selected source's rate, and waits until both windows have closed.

Two nets are measured on every edge from the release of ``rst_n`` to the end:
the output of the glitch-free multiplexer's root gate (``u_clock_mux/u_root``,
pin X) and the start of the core tree (``u_test_clock_mux_core/u_cell``,
pin X). ``scripts/netsim/netlist_pin.py`` finds each instance by a regular
expression on its name, so that both ``.`` and ``/`` separators match, and
writes the hierarchical name of the net on its X pin for the testbench. The
check fails if either instance is missing or matches more than once. It also
fails on any high or low phase shorter than 4.1 ns, on an unknown value of
either net, or if the clock ran fewer than 1,000 cycles.

Records are taken at each rising ``tx_clk`` edge. Windows are counted from
``tx_slice_start``, and the address and data words of each slot are joined into
one record. For each slice we compare the sorted records of its window with the
sorted records that the reference model (``model/scg_model_pkg.sv``) gives for
its four sectors, because the order of records within a slice is free. Every
record must match, with none missing and none extra. The check also requires
``tx_data`` to be 0 on words without a record, and ``LATE`` and ``OVERFLOW`` to
read 0 at the end.

Scan shift
----------

The layout writes a chain description named ``scan_chains.txt`` into the
block's build folder when it stitches the chains. It has one line per chain,
with four fields separated by spaces, and ``#`` starts a comment.

.. code-block:: text

   chain0 scan_in[0] scan_out[0] 1175

The fields are the chain name, the scan input port, the scan output port and
the chain's length in shift cycles. That is the number of scan flops, less any
falling-edge flop that follows a rising-edge flop. Such a flop takes its
predecessor's bit half a cycle later and adds no cycle. ``scripts/netsim/scan_chains.py`` reads the
description and the top module's ports from the netlist, and writes the part of
the testbench that names the ports. It refuses a line without exactly four
fields, a length below 1, a name or port listed twice, a port that is not an
input or output of the top, and a chain count other than 3 for the partition or
16 for the chip.

The testbench holds ``test_mode`` and ``scan_en`` high and the reset inactive,
and shifts at 25 MHz (40 ns) on ``clk_b`` for the chip and ``core_clk`` for the
partition. Each chain gets 128 random bits, and every chain is checked for that
pattern at its scan output exactly its listed length later. We sample and drive
in the middle of the low phase, because a lockup latch at a chain's end opens on
the falling edge. A failing chain reports after how many cycles the pattern did
appear, which gives its real length.

From ECO 2 on, the chip's chain list gives every chain one shift cycle for
each scan flop, and the check runs with ``CHIP_SCAN_COUNT_FLOPS=1``. It then
walks each chain back from its scan output through the chip and partition
netlists, counts the scan flops, and refuses a list whose length differs, so a
flop that takes its predecessor's bit fails either there or in the
simulation. ``make eco2-scan-old-order`` runs it on the ECO 1 chip, where
chain 14 has 1,386 scan flops and shifts in 1,385 cycles, and passes only if
both fail.

The chip layout is kept as DEF, so its netlist is read back from the DEF into
``build/checks/layout/`` (``3_2_scan.v`` from ``3_2_scan.def``), with the
partitions as their stitched netlist. The kit has no simulation model of the
bond pad cell, so ``scripts/netsim/cover_models.py`` writes an empty model for
every cover cell of the LEFs it is given, with each pin an inout.

Core reset cut
--------------

A core reset clears the partitions and the core domain at any point of the
core cycle, and the registers that only ``rst_n`` resets must never see it
reach them at different times. A zero-delay run cannot show that, so this
check gives the reset's branches delays of their own. Starting from the
output of the core reset synchronizer, the script follows buffers, inverters,
delay cells and test multiplexers, and adds the outputs of every cell and
partition whose reset pin lies on those nets. Every data pin of a top cell on
one of these nets is then cut off in a copy of the netlist and driven from a
copy of its net delayed by up to 1.0 ns, from a hash of the pin's name and a
seed. Clock, reset and pad pins keep zero delay.

For each of four seeds the testbench starts 128 threshold fills and sets
``CONTROL.core_reset`` in each, with its 24th ``spi_sclk`` edge at a point of
the core cycle (120 points in the last 1.5 ns before a core edge, 8 over the
rest). Each cut must end refused with ``STATUS.busy`` clear, leave
``THR_ADDR`` unchanged, and leave ``LATENCY``, ``THR_ADDR`` and ``THR_DATA``
reachable once the reset is cleared. ``make eco3-checks`` runs it on the
ECO 3 chip, with the partitions as the patched copy's RTL, and
``make eco3-reset-cut-old`` requires it to fail on the ECO 2 chip.

Running the checks
------------------

.. list-table::
   :header-rows: 1

   * - target
     - runs
   * - ``check-reset-sector``, ``check-reset-chip``, ``check-reset``
     - the four-state reset checks
   * - ``check-clock-switch``
     - the clock switch simulation
   * - ``check-scan-sector``, ``check-scan-chip``, ``check-scan``
     - the scan shift simulations
   * - ``checks``
     - all of the above
   * - ``checks-test``
     - every check on a bad input, which each must reject
   * - ``check-chip-netlist``
     - the chip netlist that the chip checks use

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - use
   * - ``SECTOR_NETLIST``
     - ``build/scg_sector/1_synth.v``
     - partition netlist
   * - ``CHECK_CHIP_NETLIST``
     - ``build/mariner_scg/1_synth.v``
     - chip netlist; ``build/checks/layout/6_final.v`` reads the routed chip
       back from its DEF
   * - ``CHIP_SECTOR_MODEL``
     - ``netlist``
     - ``rtl`` simulates the partitions inside the chip as RTL
   * - ``SECTOR_SCAN_NETLIST``
     - ``build/scg_sector/3_2_resize.v``
     - stitched partition netlist
   * - ``CHIP_SCAN_NETLIST``
     - ``build/checks/layout/3_2_scan.v``
     - stitched chip netlist
   * - ``SECTOR_SCAN_CHAINS``, ``CHIP_SCAN_CHAINS``
     - ``scan_chains.txt`` in ``build/scg_sector/`` and ``build/mariner_scg/``
     - chain descriptions

When the chip flow has not written its netlist yet, the chip checks synthesize
the chip top into ``build/checks/mariner_scg/`` with the flow's own chip
synthesis. Logs go to ``build/checks/<check>/sim.log``, and each clock switch
variant to ``build/checks/clock_switch/<variant>/sim.log``. The reset checks
take about a second, each clock switch variant about 45 seconds on the routed
netlists, and a scan check a few seconds. ``make checks`` with the routed
netlists of both levels took 2 min 46 s at 4 threads.

Bad inputs
----------

``checks-test`` runs each check once on an input that it must reject, and
passes only when each run fails with the expected line.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - seen
   * - reset, partition
     - reset pin of the ``u_record_out.rec_slice`` register tied to 1
     - ``rec_slice`` unknown in 200 of 200 cycles
   * - reset, chip
     - reset pin of the ``u_tx_divider.phase_q`` register tied to 1
     - ``tx_clk`` unknown in 395 of 400 cycles, and it never runs
   * - clock switch, pulses
     - enable of the ``clk_b`` clock gate in the multiplexer tied to 1
     - low phases of 0.0005 ns at both nets, and 191 of 298 records wrong, all
       in mode A
   * - clock switch, records
     - functional input of the ``tx_data[5]`` output multiplexer tied to 0
     - 15 of 298 records match, and every window fails
   * - clock switch, net search
     - ``u_clock_mux.u_root`` renamed in the netlist
     - no instance matches, and no simulation runs
   * - scan
     - chain description missing
     - ``no chain description``
   * - scan
     - a line with two fields added to the description
     - the line is named as unreadable
   * - scan
     - first chain listed one flop longer
     - that chain fails, and the pattern is seen one cycle earlier
   * - cover cell models
     - the standard cell LEF, which has no cover cell
     - ``no cover cell``
   * - scan, flops counted (``eco2-scan-old-order``)
     - the ECO 1 chip and its chain list
     - ``chain14 lists 1385 shift cycles for 1386 scan flops``
   * - scan, flops counted (``eco2-scan-old-order``)
     - the ECO 1 chip, every chain listed at its flop count
     - chain 14 fails, and the pattern is seen after 1,385 cycles

The scan harness was first built on a hand-made stitched netlist of 16 chains
(1 to 100 flops, with lockup latches inside one chain and at the end of
another), which is not kept in the repository. An earlier version of the
harness sampled at the falling edge and read the stitched partition's three
chains as 1,176 flops each. The lockup latch at the end of each chain caused
it, and the hand-made netlist now has such a latch too.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - netlist
     - result
   * - reset, partition
     - synthesized (26,158 cells), and placed with its chains
     - 7 control outputs known in 200 of 200 cycles
   * - reset, chip
     - chip synthesis (13,604 cells), and the chip layout with its chains, each
       with four partition netlists
     - 5 outputs known in 400 of 400 cycles, 197 ``tx_clk`` edges
   * - clock switch
     - the same
     - shortest high and low phase 4.1665 ns at both nets, 43,274 cycles;
       298 of 298 records in six slices (51, 47, 48, 53, 50 and 49)
   * - scan, partition
     - placed with its chains
     - 3 chains of 1,175 flops each
   * - scan, chip
     - chip layout with its chains, partitions placed with theirs
     - 12 partition chains of 1,175 shift cycles and 4 top chains of 1,385,
       1,385, 1,385 and 1,384

What is not covered
-------------------

- Every run but the core reset cut has zero delay. The shortest pulse is the shorter half period of
  the two sources, and clock tree and cell delays are not part of it.
- The reset checks use idle inputs and only ``rst_n`` and ``core_rst_n``.
  The reset pulse at a rising enable and data outputs such as ``rec_data``
  and ``cfg_rdata`` are left to the testbenches, and ``CONTROL.core_reset``
  is cut into threshold fills only, with delays on the core reset's branches
  alone.
- The clock switch follows the specified procedure with both clocks running,
  with two seeds (7 and 23) and two ``rx_clk`` phases (0 and half a period).
  A quarter period would make no difference in a zero-delay run, because the
  pointer synchronizer samples on the same core edge. A switch while enabled
  and a switch to a
  stopped clock are left to the chip testbench. So is the order of records
  across sectors, which we compare as a set per window.
- The scan check shifts only. Capture is not simulated.
- ``make signoff`` runs the clock switch, reset and scan checks on the
  routed netlists of both levels, the chip's read back from its DEF
  (``runs/chip-routed-netlist-checks.rst``). CI runs them on the synthesized
  netlist and the layout after scan stitching.

Flat timing
-----------

Sign-off times each level alone, with the partition as its timing view, so
no run of its own sees a path that crosses the partition edge with both
levels' wires. We time both levels together. Each session loads one corner:
the kit's cell, pad and SRAM timing views, the partition's routed netlist,
the chip netlist, the chip's parasitics and the partition's parasitics once
for each of ``u_sector0`` to ``u_sector3``. The mode's chip constraints are
then read with the clocks propagated, and their 5% derates stay on.

The chip's parasitics are the sign-off's own extraction of the chip. The
chip flow's extraction used to count the bond pad's pin plates on Metal2 to
TopMetal2 on every pad net (1.62 pF), which added 1.6 ns to each clock input.
The flow now leaves the bond pads out of its extraction
(``runs/chip-pad-extraction.rst``), and flat timing keeps the sign-off's
extraction. The partition's parasitics are the partition flow's.

The chip netlist is written from the routed chip database into
``build/flat/``, without fill, I/O filler, corner and bond pad cells. The
netlist that the chip flow writes can be older than the database that its
parasitics come from, and the run must not mix the two.

The report has a summary with setup and hold WNS and TNS, the ten worst
endpoints of each path group, the worst path of each group, and the paths
into and out of the partitions through their pins. A run fails on:

- a missing input file, or a partition instance that is not a ``scg_sector``;
- parasitics that name a net, pin or node that the netlist lacks, other than
  the bond pads' nodes;
- a report section that is missing;
- negative setup or hold slack, or no path at all.

The scripts are in ``scripts/flat/`` and the targets in ``scripts/flat.mk``.
The timer's own command is in ``tools/flat.mk``.

Core clock skew and insertion
-----------------------------

The same session measures the core clock tree in modes A and B. The sinks
are the clock pins of every edge-triggered top register on the core clock,
every partition register and the 36 SRAM clock pins (``A_CLK`` and
``B_CLK`` of the 16 banks, ``A_CLK`` of the 4 threshold RAMs, which is the
only clock pin of the single-port macro). Each sink is measured on the
transition that the rising core clock edge gives at its pin, from the pad
through the glitch-free multiplexer. The lockup latches are left out.

- Skew is the latest late arrival less the earliest, with the derates off.
- With the derates on, we take the latest late and the earliest early sink.
  Their common path from the pad is the same cells and wires, so its
  late-early difference is credited back.
- Insertion is judged on the latest late arrival with the derates on, less
  the arrival at the clock pad's pad pin, since the requirement counts it
  from the pad. The figure from the clock source, which adds the board
  driver's delay into the pad, is reported beside it.

The run fails on a skew or a skew with variation above 0.7 ns, an insertion
above 6.0 ns, fewer than 36 SRAM clock pins on the core clock, a partition
with fewer core clock registers than it holds, or a top register with no
clock. Each run lists every sink with its late arrival in
``build/flat/skew_<mode>-<corner>.sinks``.

.. list-table::
   :header-rows: 1

   * - target
     - runs
   * - ``flat-timing-<mode>-<corner>``, ``flat-timing``
     - flat timing of one mode and corner, or of all three modes at both corners
   * - ``flat-skew-<mode>-<corner>``, ``flat-skew``
     - skew and insertion of one mode and corner, or of modes A and B at both
       corners
   * - ``flat``
     - both of the above
   * - ``flat-test``
     - every bad input below, which each run must reject
   * - ``flat-netlist``
     - the chip netlist for flat timing

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``FLAT_CHIP_DB``
     - ``build/mariner_scg/6_final.odb``
   * - ``FLAT_CHIP_NETLIST``
     - ``build/flat/mariner_scg.v``, written from ``FLAT_CHIP_DB``
   * - ``FLAT_CHIP_SPEF_slow``, ``FLAT_CHIP_SPEF_fast``
     - the sign-off's chip extraction, ``parasitics/<corner>.spef`` in
       ``build/signoff/mariner_scg/``
   * - ``FLAT_PARTITION_NETLIST``
     - ``build/scg_sector/6_final.v``
   * - ``FLAT_PARTITION_SPEF_slow``, ``FLAT_PARTITION_SPEF_fast``
     - ``6_final_<corner>.spef`` in ``build/scg_sector/``
   * - ``FLAT_PARTITIONS``
     - ``u_sector0 u_sector1 u_sector2 u_sector3``
   * - ``FLAT_SKEW_LIMIT``, ``FLAT_INSERTION_LIMIT``, ``FLAT_SRAM_PINS``
     - 0.7 ns, 6.0 ns, 36

A session takes about 5 seconds. Reports and logs are
``build/flat/timing_<mode>-<corner>.rpt`` and ``skew_<mode>-<corner>.rpt``.

Flat timing bad inputs
----------------------

``flat-test`` runs each case with its reports in ``build/flat/test/`` and
passes only when each run fails with the line shown.

.. list-table::
   :header-rows: 1

   * - run
     - bad input
     - seen
   * - timing
     - partition parasitics at a path that does not exist
     - ``FLAT FAIL missing file build/flat/test/no_such.spef``
   * - timing
     - ``u_sector7`` in place of ``u_sector3`` as a parasitics path
     - ``FLAT FAIL no partition instance u_sector7``
   * - timing
     - the placed partition netlist with the routed partition's parasitics
     - ``2862 parasitic entries name objects that the netlist lacks``
   * - skew
     - ``B_CLK`` of ``u_bank0.u_ram`` left open in a copy of the partition
       netlist
     - ``32 SRAM clock pins of 36 reached by core_clk``, with the four open
       pins listed

The last case opens one pin in the partition netlist, so all four instances
lose it.
