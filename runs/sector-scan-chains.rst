sector-scan-chains
==================

The 3,525 scan flops were stitched by location after global placement into three chains of
1,175 flops, each from ``scan_in[i]`` on the west edge to ``scan_out[i]`` on the east edge through
a ``sg13g2_dllrq_1`` lockup latch with ``RESET_B`` tied high. Repair then buffered ``scan_en`` to a
fanout of 8.

============================  ===============  ===============
Figure                        Before stitching After stitching
============================  ===============  ===============
Standard cells after repair   29,230           29,335
Setup WNS (flow constraints)  0.034 ns         -1.908 ns
Setup TNS                     0 ns             -5.686 ns
Failing endpoints             0                3
============================  ===============  ===============

All three failing endpoints are the scan outputs::

  Startpoint: scan_lockup_0 (negative level-sensitive latch clocked by core_clk)
  Endpoint: scan_out[0] (output port clocked by core_clk)
                                   -1.91   slack (VIOLATED)

The latch opens on the falling clock edge, so its output moves half a period after the rising
edge, while the partition constraints give the top 60% of the period after the port on the rising
edge. The path cannot meet in any mode: about -1.6 ns in ``func_a``, -2.1 ns in ``func_b`` and
-5.7 ns in ``shift`` at sign-off. Repair cannot mend it, and no target was relaxed in the flow.
The scan outputs need a budget against the falling edge (``set_output_delay -clock_fall`` on
``scan_out``), which is a change of the partition constraints. Until then these three paths stay
the only setup misses.

Equivalence of the stitched netlist with the RTL passes with ``scan_en`` held at 0 and the scan
outputs taken off both sides. The scan shift simulation of the three chains was not run here.

The chains end on their last flop, with no lockup latch, since ``runs/sector-chain-ends-and-size.rst``.
