Flat timing of the chip and its partitions
==========================================

We timed both levels together for the first time, on the routed chip and the
routed partition, with ``make flat`` and ``make flat-test`` at commit
``e1b88d2``. Each mode and corner ran in a session of its own, with the chip's
parasitics and the partition's parasitics read under each of the four
instances. Every session took about 5 seconds.

The inputs were the newest final layouts on disk when the runs started:

.. list-table::
   :header-rows: 1

   * - input
     - file
     - written
   * - chip database
     - ``build/mariner_scg/6_final.odb``
     - 2026-12-20 19:35:57
   * - chip netlist
     - ``build/flat/mariner_scg.v``, written from that database
     - 2026-12-20 19:36:37
   * - chip parasitics
     - ``build/mariner_scg/6_final_slow.spef``, ``6_final_fast.spef``
     - 2026-12-20 19:36:04, 19:36:06
   * - partition netlist
     - ``build/scg_sector/6_final.v``
     - 2026-12-20 19:27:24
   * - partition parasitics
     - ``build/scg_sector/6_final_slow.spef``, ``6_final_fast.spef``
     - 2026-12-20 19:27:36, 19:27:43

The chip was routed on that partition's abstract (``scg_sector.lef`` of
19:27), so the two levels match. The chip flow's own ``6_final.v`` had been
written before its last hold repair when we first tried it, and 42 of its
nets were missing against the parasitics. The flat runs therefore write
their own chip netlist from the database.

Flat setup and hold
-------------------

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - hold TNS (ns)
   * - func_a
     - slow
     - -0.366
     - -0.366
     - -0.237
     - -2.147
   * - func_a
     - fast
     - 1.999
     - 0
     - 0.067
     - 0
   * - func_b
     - slow
     - 1.359
     - 0
     - 0.199
     - 0
   * - func_b
     - fast
     - 4.021
     - 0
     - 0.067
     - 0
   * - shift
     - slow
     - -4.696
     - -4.696
     - 0.328
     - 0
   * - shift
     - fast
     - 2.929
     - 0
     - 0.099
     - 0

Three misses remain, none of them on a path across the partition edge::

    func_a slow setup  u_tx_divider.tx_clock_q -> u_framer.open_tick_q[29]/SCD   -0.366 (core_clk)
    func_a slow hold   u_framer.tx_data_q[10] -> tx_data[10]                     -0.237 (tx_clk), 10 outputs
    shift slow setup   u_tx_divider.tx_clock_q -> tx_clk                         -4.696 (clk_b)

- The setup miss is the scan link from the falling-edge divider flop to the
  next flop of its chain, which the functional constraints still time over
  half a core cycle.
- The hold miss is the transmit outputs against the receiver's 1.0 ns hold.
- In shift, ``tx_clk`` leaves the falling-edge divider flop and misses the
  10 ns tester budget. The partitions' ``scan_out`` paths now meet it with
  15.29 ns to spare.

Paths across the partition pins meet in every mode and corner:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - into, setup
     - into, hold
     - out of, setup
     - out of, hold
   * - func_a
     - slow
     - 2.823
     - 2.051
     - 2.822
     - 0.998
   * - func_a
     - fast
     - 5.874
     - 0.776
     - 5.920
     - 0.316
   * - func_b
     - slow
     - 6.865
     - 2.051
     - 6.864
     - 0.998
   * - func_b
     - fast
     - 9.916
     - 0.776
     - 9.962
     - 0.316
   * - shift
     - slow
     - 21.299
     - 3.697
     - 15.290
     - 10.209
   * - shift
     - fast
     - 22.801
     - 4.305
     - 22.991
     - 4.121

Core clock skew and insertion
-----------------------------

Every run found 19,381 sinks: 5,245 top registers, 3,525 registers in each
partition and all 36 SRAM clock pins. Figures are in ns, from the pad.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - skew
     - skew with 5% OCV
     - insertion
     - latest late
     - result
   * - func_a
     - slow
     - 0.260
     - 0.574
     - 6.403
     - 6.723
     - insertion over 6.0
   * - func_a
     - fast
     - 0.086
     - 0.226
     - 2.768
     - 2.906
     - met
   * - func_b
     - slow
     - 0.260
     - 0.574
     - 6.228
     - 6.540
     - insertion over 6.0
   * - func_b
     - fast
     - 0.086
     - 0.226
     - 2.687
     - 2.821
     - met

Skew meets the 0.7 ns limit with OCV in both modes. The raw difference
between the latest late and the earliest early sink at the slow corner is
1.110 ns, of which 0.537 ns is the derates on their common path from the pad
to ``clkbuf_1_0_0__00242_``. The spread at the slow corner is 0.260 ns over
the top registers, 0.117 ns inside each partition and 0.088 ns over the SRAM
pins.

Insertion misses in both modes. The path from the pad to the root of the core
tree (``u_test_clock_mux_core.u_cell/X``) takes 3.75 ns in mode A and 3.57 ns
in mode B without derates, against the plan's 1.5 ns for the pad and the mux.
The top tree then runs through 17 levels of buffers to the partitions' pins
and the east strip. The chip README's figure of about 4.9 ns was measured on
placement wires with the partition's views.

What was not checked
--------------------

- The slow and fast parasitics of each level are one extraction: the
  partition's files differ in a single value, the chip's in the last digits
  of a few. Wire resistance and capacitance per corner were not checked.
- The fast SRAM views are at -55 C and the cell views at -40 C, as the kit
  ships them.
- Skew is measured on the transition that the rising core clock edge gives at
  each pin, and the 7 lockup latches are not counted as sinks.
- Skew in shift mode was not measured.
- Crosstalk and the typical corner were not timed.
