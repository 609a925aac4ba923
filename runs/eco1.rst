eco1
====

ECO 1 adds ``FIFO_PEAK`` at core address 0x07 and moves ``ID`` to 0x5C62
(release 1.1). It was made with ``make eco1`` on the routed chip of release 1.0,
rebuilt from the release's own RTL and stages, and signed off with
``signoff/mariner_scg_eco1.toml``. The release's files are unchanged, and the
patch is ``eco/eco1/1_rtl.patch`` (RTL) and ``eco/eco1/2_tb.patch`` (model and
chip testbench).

Change
------

The two syntheses differ in 37 register inputs: the nine new registers of
``u_fifo_peak``, ten bits of ``u_regs.response_data_q`` and two bits of
``u_spi.response_q``. The patched netlist's cones of these inputs hold 424
gates with 205 leaves in the old netlist. The stage copied them in, rewired the
changed inputs and swept the 119 old gates that then drove nothing. The new
registers were placed at the median of their data sources. The enable's copy
joined a clock leaf 35 um away. The eight peak registers sit in the east strip
near the record FIFOs, where no leaf within 80 um had room under the fanout
limit of 8, so they hang on a new leaf buffer (``eco1_clock_buffer_0``, a copy of the
nearest leaf's ``sg13g2_buf_4``) fed from that leaf's parent net 25 um away.

With every old cell locked and held, the repair of the new paths added 253
buffers and resized only new cells. The incremental route rerouted 958 touched
nets, the router found no violation, and ``check_antennas`` found none.

Capacitance after routing
-------------------------

The first sign-off of the stage (run ``sig_eco1_trial``, on commit 87a572e)
failed two checks.

- ``parasitics``: 21 nets had no or partial parasitics, all on the eight new
  bus registers. Their names had been created with bare brackets, which the
  writer took for bus bits, so the sign-off netlist lost their pins. The
  stage now escapes the brackets, as the release's own registers are stored
  (696b016).
- ``electrical``: three release nets between the strips went over the
  0.3 pF of their ``sg13g2_buf_1`` drivers::

    fail capacitance/func_a/slow_1p08V_125C: 3 pins over; worst rebuffer3696/X 355.6 fF (at most 300), rebuffer3772/X 331.7 fF (at most 300)

  Their routes were unchanged. The extraction of the same nets in the
  release read 0.256 and 0.187 pF before sign-off's 1.12 scaling at the slow
  corner, and 0.316 and 0.294 pF after the ECO, since the new wires between the
  strips run beside them. The stage now extracts its routed result, scales it
  as sign-off does and gives each driver over its limit the next size in place,
  or, with no room beside it, a ``sg13g2_buf_4`` that takes the long wire
  (f312549). All three drivers were buffered, and a second extraction found no
  driver over its limit.

Targets
-------

The configuration sets the ECO's own targets as goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derivation
     - ECO 1
   * - ``cells_added``
     - at most 870
     - 424 cone gates, 9 registers and up to two leaf buffers, and as many again
       for repair
     - 690
   * - ``cells_removed``
     - at most 424
     - no more gates than the new cones bring
     - 119
   * - ``cells_moved``
     - 0
     - every start cell locked
     - 0
   * - ``cells_resized``
     - at most 10
     - only drivers that the new wires push over their limit
     - 0
   * - ``nets_rerouted``
     - at most 2,000
     - about two nets for each added or removed cell, and the router's rip-up
       of neighbors
     - 1,296

The figures in the last column are the sign-off's ``frozen`` figures on the
layout of commit f312549 (fill cells are not counted). The stage's own count
of nets it gave new wires is 958; the sign-off counts every net whose wires
differ from the start.

Sign-off
--------

The release 1.1 run (``release-1.1``) rebuilt the release chip and this ECO
from a clean clone of dc4eb84, byte for byte the layout above, and gave
SIGNOFF PASS for ``mariner_scg_eco1`` with the release bars (32 checks). Before
and after, from the same run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 chip
     - ECO 1
   * - Cells added, removed, resized, moved
     - (start)
     - 690, 119, 0, 0
   * - Nets rerouted
     - (start)
     - 1,296
   * - Setup slow, func_a, func_b, shift (ns)
     - 0.604, 1.579, 0.972
     - 0.517, 1.567, 0.972
   * - Setup fast, func_a, func_b, shift (ns)
     - 3.253, 3.776, 2.857
     - 3.249, 3.770, 2.860
   * - Hold slow, every mode (ns)
     - 0.340
     - 0.343
   * - Hold fast, func_a, func_b, shift (ns)
     - 0.101, 0.101, 0.097
     - 0.102, 0.102, 0.102
   * - DRC (kit's main rules), LVS
     - clean, clean (24 items)
     - clean, clean (112,321 instances, 20,618 nets)
   * - Static IR drop, VDD
     - 0.246%
     - 0.253%
   * - Power, workload in mode A
     - 93.59 mW
     - 93.33 mW

Mode A's setup loss of 0.087 ns is on the release's own worst path
(``enabled_q`` to ``u_rx_fifo.read_word_q[10]``), which now also drives the
new ``enabled_last_q``.

What is open
------------

- Three mutants of the ECO's draw survive, all in unchanged lines of the
  changed modules (``scg_merge`` ``half_q[1]`` in the slice-end mask and two
  ``cfg_addr_q`` conditions of ``scg_regs``). Every mutant drawn in
  ``scg_fifo_peak`` was caught. The other four survivors of this run
  (``late[1]``, ``!pending``, ``load_head`` of sector 3 and ``pulse_count_q``)
  fail chip runs added later (``runs/chip-test-gaps.rst``).
- A ``FIFO_PEAK`` read exactly at the edge at which a rising enable empties
  the FIFOs cannot return its value at the pins. The reads one to three edges
  after it, and two sectors reaching a new peak at one edge, are tested
  (``runs/chip-test-gaps.rst``).
