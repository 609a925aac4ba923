sector-clock-tree
=================

The tree is built from ``core_clk`` on the west edge over 3,528 register clock pins and the 9 SRAM
clock pins (``A_CLK`` and ``B_CLK`` of the four banks, ``A_CLK`` of the threshold RAM), with
leaves of at most 8 pins.

Left to itself the tree builder clocks the SRAMs from a short branch of their own, and an earlier
trial left 1.1 ns of skew with the SRAM clock pins early. We take the SRAM clock pins off before the
tree is built. In the first trial each SRAM got a buffer of its own on a parent net of the tree,
but every nearby parent net already had 8 loads, so the buffers went to one far net (326 to 776 um
away) and the SRAM pins were still early::

  0.74         network latency u_bank3.u_ram/A_CLK
          2.02 network latency g_engine[2].u_engine.track_tag_1[0]$_DFF_P_/CLK

The fix builds the leaves with 7 pins at most, so every leaf net has room for one more, and puts
each SRAM clock pin on the nearest leaf net of the register tree (55 to 230 um from its buffer).
The SRAM pins are then clocked at the same depth as the registers.

Slow corner, placement parasitics, without derates:

=======================  ===================  ===================
Figure                   SRAM own branch      SRAM on leaves
=======================  ===================  ===================
SRAM clock pins          0.74 ns (derated)    1.628 to 1.693 ns
Register insertion       up to 2.02 ns        1.576 to 1.685 ns
Skew, registers + SRAMs  1.29 ns (derated)    0.117 ns
Clock buffers            692                  686
Hold buffers             136                  83
=======================  ===================  ===================

After routing and extraction the tree measures 1.439 to 1.557 ns of insertion and 0.118 ns of
skew over registers and SRAM pins at the slow corner (0.049 ns at the fast corner), inside the
partition's 2.0 ns and 0.15 ns. These figures come from the flow's own timing report, which reads
every clock pin's arrival in a session with one corner loaded.
