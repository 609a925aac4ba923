Transmit clock in shift, scan links and the shift padding
=========================================================

Flat timing of the chip at commit ``e1b88d2`` left three misses, all at the
top: ``tx_clk`` against the 10 ns tester budget in shift (-4.696 ns), a scan
link from the falling-edge ``tx_clk`` register in mode A (-0.366 ns), and
transmit hold against the receiver's 1.0 ns (-0.237 ns). We changed the RTL
in one place and the chip flow in three, and rebuilt the chip from synthesis
on the unchanged partition of commit ``2815943``.

Changes
-------

* RTL (``dbe87d9``). In test mode the ``tx_clk`` pad shows the transmit phase
  register, a rising-edge scan flop, through a test multiplexer. The
  falling-edge divider register keeps ``tx_clk`` in the functional modes.
* Scan stitching (``56af0f6``). The falling-edge divider register sat between
  the receive segment in the west strip and the first core flop of its
  chain, so its half-cycle link crossed the die through a chain of 16
  inverters. It now goes just ahead of the core flop nearest to it, 10.8 um
  away (``u_merge.g_sector[2].u_fifo.stored_q[5]``).
* Transmit hold (``56af0f6``). The tree and global-route repairs pad the
  transmit outputs for a hold uncertainty 0.35 ns above the constraints'.
* Setup after the shift padding (``46940c6``). The shift stage pads the
  crossings that share a clock in shift, and on this layout five delay cells
  (3.2 ns) landed on the data pin of the receive FIFO's read word, behind
  the gate that the mode A path from ``enabled_q`` shares. The route stage now
  repairs mode A for setup first, with the hold cells held as they are and
  no buffer removed.

Sign-off timing of the routed chip
----------------------------------

Each row is ``signoff run signoff/mariner_scg.toml --only slack`` with an
``--out`` of its own.

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - setup (ns)
     - hold (ns)
     - result
   * - ``signoff_chip_slack1``
     - RTL, scan and hold margin changes
     - -0.501 (mode A, ``enabled_q`` to ``u_rx_fifo.read_word_q[3]``)
     - 0.081
     - 16 endpoints miss setup
   * - ``signoff_chip_slack2``
     - setup repair after the shift padding
     - 1.015
     - -0.713 (shift, ``u_spi.request_data_q[6]`` to ``u_regs.data_q[6]``)
     - the repair had sized the hold cells down
   * - ``signoff_chip_slack3``
     - hold cells kept in that repair
     - 0.604
     - 0.097
     - 73 of 73 items pass; only the stale pending row fails

``tx_clk`` now meets the shift tester budget in every corner, so the
``mariner_scg:slack`` row left ``signoff/pending``. A run of the clock,
electrical, crossing and constraint checks on the same layout
(``signoff_chip_pre1``) passed every item, and the ``mariner_scg:clocks``
row left too.

Flat timing
-----------

The first flat run on this layout read -1.386 ns in mode A from ``rst_n`` to
the test input of the core reset synchronizer, and 1.9 ns of board driver
into every clock input. Both came from the flow's own extraction, which puts
about 1.5 pF on the pad pin of every pad net::

    *D_NET *7512 1.61992      (rst_n)
    4 *27079:pad 1.51897

The sign-off's extraction of the same layout holds no such node (0.244 pF on
``clk_a`` in its reports), and the pads' Liberty counts their own
capacitance. Flat timing now reads the sign-off's chip extraction
(``d15b678``). With it, on the parasitics of ``signoff_chip_slack3`` and the
partition's own:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - func_a
     - slow
     - 0.245
     - 0.199
   * - func_a
     - fast
     - 3.133
     - 0.067
   * - func_b
     - slow
     - 1.542
     - 0.199
   * - func_b
     - fast
     - 3.722
     - 0.067
   * - shift
     - slow
     - 0.887
     - 0.291
   * - shift
     - fast
     - 2.801
     - 0.069

Core clock over 19,381 sinks (36 SRAM clock pins), slow corner: skew 0.240
ns, 0.540 ns with 5% OCV, against 0.7 ns. Insertion from the clock pad's pad
pin, latest late: 4.558 ns (mode A) and 4.641 ns (mode B), against 6.0 ns.
Counted from the clock source, with the board driver into the pad, the
figures are 4.855 and 4.938 ns.

Not done here
-------------

The whole chip sign-off, with DRC and LVS of the chip GDS, is recorded in
``chip-signoff-whole``. The flow's own chip extraction still carries the pad
pin capacitance, so its routed timing reports and the hold repair read the
pad nets pessimistically.
