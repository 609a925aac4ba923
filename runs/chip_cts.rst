Clock trees of the chip
=======================

The first tree was built from the clock ports. The builder traced ``clk_a``
through the test clock mux, the glitch-free mux and the core test mux, and
balanced everything behind the pad as one tree of 35 levels::

    [INFO CTS-0901]  Latency 3319.6 - 5339.3 ps, skew 2019.7 ps
    Clock clk_a    4.890 source latency u_clock_mux.enable_a_q$_DFF_PN0_/CLK
                  -1.190 target latency u_clock_mux.u_gate_a.u_cell/CLK
                   3.753 setup skew

The source-side flops of the glitch-free mux were delayed to the level of the
core registers, 3.7 ns after their own clock gate. We now give the builder the
root nets instead: the core clock at ``u_test_clock_mux_core``, the receive
and SPI clocks at their test muxes and the two source clocks. The clock muxes
also moved under the ``clk_a`` pad, which took 1.1 ns off the pad-to-root
part.

With root nets alone, the builder left the nets behind the 128 row gates of
the record FIFOs untouched. Each drove 34 flops, and the routed timing showed
it::

    u_merge.g_sector[0].u_fifo.g_row[0].u_clock_gate.u_cell/GCLK   8   34   -26 (VIOLATED)
    largest slew at a register 1887.7 ps

Building the gated nets first and the root trees after them gave trees behind
every gate and let the core tree start the gates early by the latency behind
them. Clock arrivals at the slow corner, late edge, placement wires:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Run chip_cts_2
     - Run chip_route_3
   * - 5,245 top registers, 1 to 99 %
     - 4.79 to 4.98 ns, gated rows up to 5.88 ns
     - 4.78 to 4.88 ns
   * - 128 FIFO row gates
     - 4.97 to 5.03 ns
     - 4.02 to 4.17 ns
   * - 4 partition ``core_clk`` pins
     - 3.36 to 3.46 ns
     - 3.35 to 3.37 ns
   * - partition registers (pin plus 1.27 to 1.39 ns from the views)
     - 4.6 to 4.9 ns
     - 4.6 to 4.8 ns

Insertion from the pad is about 4.9 ns, inside the 6.0 ns limit, and the late
arrivals of top and partition registers lie within about 0.2 ns. The pad and
mux part is 2.1 ns late-derated, over its 1.5 ns share, and the core tree
makes up for it. The falling-edge divider flop sees its edge 0.8 ns after the
others, because the tree's falling edges are slower. These figures leave out
OCV and the SRAM clock pins inside the partitions; the flat skew run of both
levels has not been made.
