Floorplan and clocking
======================

The chip is a pad ring around a core that holds four ``scg_sector``
partitions stacked north to south. Top logic fills a west strip (receive
capture, FIFO and demux), an east strip (record FIFOs and framer) and a north
margin (SPI, registers, clock mux, reset synchronizers). Data enters on the
west pads, crosses each partition from its west edge to its east edge, and
leaves on the east pads. The clock, SPI, reset and test pads are on the north
side, next to the clock mux and the register block.

Every size below is derived from the synthesized netlist and a few margins,
which are set in ``flow/scg_sector/setup.tcl`` and
``flow/mariner_scg/settings.tcl``. The chip's derived numbers are worked out in
``flow/mariner_scg/geometry.tcl``, so a new partition outline needs only a new
run. How to run each stage is in the flow folders' README files.

Partition outline
-----------------

The partition is a wide rectangle with its SRAMs in two strips along the north
and south edges and the logic in the band between them. The threshold RAM and
the bank writer sit west, the crossbar lies in the band between the bank
strips, and the gather engines and the record output fill the east end.

The height is fixed at 175 rows of 3.78 um (661.5 um). It holds a bank strip
of 136.97 um on the south side, the threshold RAM of 191.34 um on the north
side, and a band of about 330 um for the crossbar and the cells behind the
macro pins. The width follows from the synthesized area, so that utilization
(standard cells and macros over the core, without fill, decap and the input
diodes) reaches 52% on the final layout. We take the final cell area to be the
synthesized area, plus the exact growth of the scan swap, plus an allowance of
9% of the synthesized area for the clock tree, port buffers, tie cells and
repair buffers. The floorplan stage writes the derivation to
``reports/floorplan_size.rpt`` at every run.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Synthesized cells (5 macros)
     - 26,317
   * - Synthesized cell area
     - 377,604 um2
   * - Scan swap (3,525 flops)
     - 51,166 um2
   * - Clock tree and repair at 9%
     - 33,984 um2
   * - Final cell area
     - 462,754 um2
   * - Macro area (4 x 57,520 + 45,309)
     - 275,392 um2
   * - Core at 52%
     - 1,419,511 um2
   * - Core (175 rows)
     - 2,146.08 x 661.50 um
   * - Die (4.8 um and 3.78 um margins)
     - 2,155.68 x 669.06 um

These are the figures of the RTL at commit 9f11354. The die margins keep the
cells off the pin edges and are multiples of the site width and the Metal1
track pitch. The macro strip (236.8 + 2 x 419.95 + 3 x 24 = 1,148.7 um) sets a
lower bound on the width, which is far from binding.

The allowance is the growth of the routed cell area over the synthesized area
plus the scan swap, taken as a share of the synthesized area. The flow places
no tap cells, so the growth is the clock tree, the port, tie and repair buffers
and the resizing. The first allowance of 15% left the routed layout at 50.7%.

.. list-table::
   :header-rows: 1

   * - Routed layout
     - Synthesis (um2)
     - Scan swap (um2)
     - Routed (um2)
     - Growth
   * - RTL before 9f11354, 15%, lockup latches
     - 376,089
     - 51,166
     - 467,012
     - 10.6%
   * - RTL 9f11354, 15%, lockup latches
     - 377,604
     - 51,166
     - 466,617
     - 10.0%
   * - RTL 9f11354, 10%, no latches (2,157.12 um)
     - 377,604
     - 51,166
     - 463,185
     - 9.1%
   * - RTL 9f11354, 9%, no latches (2,146.08 um)
     - 377,604
     - 51,166
     - 463,523
     - 9.2%

Without the lockup latches at the chain ends the scan outputs no longer miss
setup, so repair stopped upsizing along them and the growth fell by about a
point. At 9% the routed layout lands at 52.0% (run
``sector-chain-ends-and-size``). One point of allowance moves the utilization
by about 0.27 points at this size, so the allowance must be measured again when
the growth moves by more than a point, for instance after an RTL change.

Partition macros
~~~~~~~~~~~~~~~~

Every SRAM has its signal pins on the bottom edge, on Metal2, and its supplies
(``VDD!``, ``VDDARRAY!`` and ``VSS!``) as upright Metal4 stripes over its full
height. The north strip keeps R0, so its pins face the band, and the south
strip is mirrored (MX) to face it from below. The threshold RAM is placed at
the west end of the north strip, next to ``scg_threshold``, and the two bank
columns follow it to the east, 24 um apart, with banks 0 and 1 north and banks
2 and 3 south. Rows are removed 12 um to either side of each macro and 20 um
above and below it, which keeps cells clear of the pin edge and leaves the
channels between macros for wires only. Only 3 or 4 of the 106 to 208 pins of
each macro fall on the 0.48 um Metal2 track grid, so the router reaches most of
them off track.

Partition pins
~~~~~~~~~~~~~~

Inputs and the configuration reply (``cfg_ack``, ``cfg_rdata``) are on the west
edge, and the record, status and scan outputs on the east edge. All of them
are on Metal3 within the band between the strips. ``core_clk`` sits on a Metal3
track at the middle of the west edge's band, where the chip's tree arrives.

Partition power grid
~~~~~~~~~~~~~~~~~~~~

The Metal1 rails (0.44 um) are joined by via stacks to vertical TopMetal1
straps, 2.2 um wide at a 50 um pitch, which are also the partition's supply
pins. Over each SRAM, horizontal Metal5 straps (2.0 um wide, 18 um pitch) cross
its Metal4 supply pins and meet the TopMetal1 straps above. There are no Metal5
straps over the cells, because a horizontal Metal5 strap lies along a Metal1
rail of the other supply and would keep that rail from its via stacks. Signals
route on Metal2 to Metal5.

Chip die
--------

The partition outline is 2,155.68 x 669.06 um, as the partition flow writes it
in its abstract. The chip adds these margins.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Basis
   * - Seal ring zone
     - 70
     - die edge to the bond pads
   * - Bond pad
     - 70
     - ``bondpad_70x70`` outside every pad cell
   * - Pad cell
     - 180
     - depth of the kit's I/O cells
   * - Core ring zone
     - 70
     - ring offset 5, two 25 um rings with 5 um between, 10 um clearance
   * - West strip
     - 150
     - receive capture, FIFO and demux
   * - East strip
     - 330
     - four record FIFOs (about 4,200 flops) and the framer
   * - North margin
     - 100
     - SPI, registers, clock mux, reset synchronizers
   * - South margin
     - 20
     - kept free of cells
   * - Channel
     - 40 at most
     - plain channel between partitions, no cells

The core is 150 + 2,155.68 + 330 = 2,635.68 um wide, which falls on the
0.48 um site grid. It is 20 + 4 x 669.06 + 3 x 40 + 100 = 2,916.24 um high,
which rounds up to 772 rows of 3.78 um (2,918.16 um). The ring is
70 + 70 + 180 + 70 = 390 um deep on every side, so the die is 3,416 x 3,702 um
(12.65 mm2) after rounding to whole microns for the pad rows.

The partitions stand on the row grid. Each channel is rounded down to a row
boundary so that it never exceeds 40 um, which gives channels of 37.80 um, a
north margin of 102.06 um and a south margin of 26.46 um. Rows are cut under
the partitions and across the channels, and placement blockages keep cells out
of the channels, the south margin and a 4 um band along each partition's pin
edges.

The east strip was first 250 um wide. At a placement density of 0.55 the
record FIFOs did not fit beside the partitions, and the placer put most of
sector 0's FIFO into the north margin, where its read path missed the clock by
9.95 ns. At 330 um all four FIFOs stay in the strip (run
``chip_place_east_strip``).

Pad ring
--------

The ring is not pad limited. Between the corners each west and east row is
3,062 um long and each north and south row 2,776 um. Pads are spread evenly
along each row, so neighbouring pads are at least 12.8 um apart (on the east
side), and the gaps are filled with I/O filler cells. The kit's supply pads
break its rules where they abut another pad, and the filler avoids that.

.. list-table::
   :header-rows: 1

   * - Side
     - Signal
     - VDD
     - VSS
     - IOVDD
     - IOVSS
     - Pads
     - Row used
   * - West
     - 19
     - 3
     - 3
     - 2
     - 2
     - 29
     - 76%
   * - East
     - 19
     - 3
     - 3
     - 4
     - 4
     - 33
     - 86%
   * - North
     - 9
     - 2
     - 2
     - 1
     - 1
     - 15
     - 43%
   * - South
     - 0
     - 2
     - 2
     - 1
     - 1
     - 6
     - 17%
   * - Total
     - 47
     - 10
     - 10
     - 8
     - 8
     - 83
     -

The east I/O supply has four pairs because up to 19 outputs of 30 mA can
switch together into 10 pF. The order of the pads along each row is the pad
plan in ``settings.tcl``, and :doc:`pinout` lists every pad as the routed layout
places it.

.. list-table::
   :header-rows: 1

   * - Use
     - Cell
     - Core pin
   * - Inputs (``rx_*``, clocks, SPI inputs, ``rst_n``, ``test_mode``, ``scan_en``)
     - ``sg13g2_IOPadIn``
     - ``p2c``
   * - Outputs (``tx_*``, ``spi_miso``)
     - ``sg13g2_IOPadOut30mA``
     - ``c2p``
   * - Core supply
     - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     -
   * - I/O supply
     - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     -

Signal pads come from the RTL through ``scg_pad_in`` and ``scg_pad_out``. The
pad ring stage finds the pad of each port through the net on its ``pad`` pin,
so the RTL's instance names do not matter. Supply pads, corners, fillers and
bond pads are physical cells that the stage creates (``u_pad_vdd_w0`` and so
on). The pad cell's own ``pad`` pin is a thin strip on its outer edge, and its
TopMetal2 carries the I/O supply bus, so each port's pin is a separate
70 x 70 um TopMetal2 bond pad cell outside the pad.

Chip power grid
---------------

We sized the grid from an estimate of the core power at the typical corner in
mode A at full occupancy.

.. list-table::
   :header-rows: 1

   * - Part
     - Basis
     - mW
   * - Clock
     - 22,000 flops at about 50 fJ a cycle (clock pin and its share of the
       tree), no gating counted
     - 132
   * - Logic
     - 50,000 cells, 0.1 toggles a cycle, 30 fJ a toggle
     - 18
   * - Flop outputs
     - 22,000 flops, 0.1 toggles a cycle, 60 fJ a toggle
     - 16
   * - SRAM
     - 2.5 bank accesses a cycle per partition at about 20 pJ, threshold
       RAM once in 8 cycles
     - 25
   * - Leakage
     -
     - 1
   * - Total
     - plus 25% for repair buffers and glitches
     - 240

That is 200 mA of core current, or 20 mA for each of the ten VDD and ten VSS
pads. The workload run later measured 93.6 mW (run ``chip-signoff-whole``), so
the estimate holds a margin of about 2.5.

The static IR drop limit of 3% per rail is shared between the levels, since
their drops add: 1.5% in the partition, fed at its pins, and 1.5% at the top,
fed at the pads (18 mV at 1.2 V). The grid is built as follows:

* Core ring: TopMetal2 on the north and south sides and TopMetal1 on the west
  and east, 25 um wide, VDD outside and VSS inside.
* Pad feeds: every VDD and VSS pad has its own strap from the segment of the
  pad ring's rail that lies inside the pad to the ring of its net. A VDD feed
  runs on TopMetal2 from the pad's TopMetal2 rail. The VSS rail has no
  TopMetal2, so a VSS feed starts on its TopMetal1 rail through vias, and on
  the north and south sides it runs on TopMetal1 under the outer VDD ring.
  The current therefore enters the grid at the supply pads themselves and
  never through the filler cells, whose metal the IR analysis does not follow.
* Feed width: a feed spans the pad less 7.5 um on each side and is cut back
  where another net's shape lies within 3 um. Each piece is at most 28 um
  wide, since the top metals need slits above 30 um. Near the die corners a
  feed runs beside a ring end or a core strap of its own net and merges with
  it, so there the feed either covers that shape or keeps 3 um clear of it.
* Metal1 rails (0.44 um) in the strips and margins, joined to TopMetal1 straps
  10 um wide every 100 um.
* TopMetal2 straps 10 um wide every 50 um per net over the whole core,
  partitions included.
* The partitions bring their own grid with supply pins on TopMetal1. The chip
  adds only the vias where its TopMetal2 straps cross those pins.

By hand, the TopMetal2 straps fed from the ring at both ends drop about
1.5 mV at the middle, the 25 um ring sides carry each side's current at most
about 500 um from a pad (about 1.8 mV), and the pad connections add a few
tenths of a millivolt. The sign-off analysis on the present grid gave 2.94 mV
(0.245%) on VDD and 2.37 mV (0.197%) on VSS, with the partitions counted at the
power of their own run and the pads' own current left out (run
``chip-signoff-whole``, third run). The partition's own drop is 0.031%
(run ``sector-signoff-whole``).

Chip placement
--------------

Every top flop is swapped for its scan twin before placement. The placer keeps
the record FIFOs and the framer in the east strip, and the receive path, SPI
and registers in the west strip, without help. Two groups are moved by hand
after global placement and legalized:

* The clock muxes and the reset synchronizers of both clock sources go under
  the ``clk_a`` pad in the north margin, which keeps the pad-to-root part of the
  core clock short.
* The core reset synchronizer goes beside the transmit divider in the east
  strip, because the divider's falling-edge flop has half a cycle for reset
  recovery and the record FIFOs are most of the reset's loads.

Scan chains
-----------

In the partition every flop is swapped for its scan twin after the floorplan,
in place and under its own name. After global placement the flops are stitched
by location into three chains of 1,175 flops. They are split into three bands
from south to north, and each band is walked west to east in columns 40 um
wide, north and south in turn, so that chain ``i`` runs from ``scan_in[i]`` on
the west edge to ``scan_out[i]`` on the east edge. Each chain ends on its last
flop, with no lockup latch, because every partition chain leaves the partition
straight for a ``tx_data`` pad and no flop of another clock tree follows it.
Clock gates (``scg_clock_gate``) are left as they are.

At the top, four chains run from ``rx_data[15:12]`` to the test inputs of the
``tx_data[15:12]`` output muxes. Each opens with a quarter of the receive flops,
so that its scan input is timed against ``rx_clk`` in the functional modes. The
SPI flops and the source-side flops of the clock mux follow on the first chain,
each domain in its own segment, and a lockup latch (``sg13g2_dllrq_1``, open
while the segment's clock is low) closes every segment that is not on the core
clock. The core flops are split into four bands from north to south and walked
in 40 um columns. The falling-edge ``tx_clk`` divider flop is placed in its
chain just ahead of the core flop nearest to it. No chain ends on a
synchronizer's first stage. The chain lengths are listed in
:doc:`integration`.

Routing, diodes and fill
------------------------

Both levels route signals on Metal2 to Metal5. Metal1 carries the rails and cell
pins only. Global routing holds back 0.65 of Metal2, 0.5 of Metal3 and 0.15 of
Metal4 and Metal5. The partition's abstract obstructs Metal1 to TopMetal1 over
its whole outline, so the chip's signals route around the partitions, in the
strips, the margins and the channels. The chip adds TopMetal2 for power.

A diode (``sg13g2_antennanp``) sits beside the first cell of every partition
input port, because the chip cannot place cells inside the partition to
protect its own wires into the pins. At the chip, a diode is placed beside
each partition input and beside each top gate that a partition output drives,
since the abstract carries no antenna figures for the partition's inner gates.

The partition uses plain fill cells and no decap, because decap placed after
routing can break the Metal1 spacing rules. The chip places a decap cell in
every empty site before detailed routing, so that the router sees it, and the
gaps too narrow for a decap get ``sg13g2_fill_1`` or ``sg13g2_fill_2``.

The chip GDS is merged from the DEF with the kit's cell, pad and bond pad
layouts and the partitions' own GDS, which holds their SRAMs. The kit's seal
ring goes into the 70 um zone (it lies 25 to 36 um from the die edge). Fill
then follows in two parts:

* Activ and GatPoly fill of our own in the 11% of the die that no cell covers
  (the core ring zone, the channels and the band inside the seal ring).
  Without it the die holds 31.9% Activ and 15.1% GatPoly, against the kit's
  minimums of 35% and 15%. Device layers never go over a cell.
* Metal1 to Metal5 fill of our own, which follows the free area of each layer
  0.42 um clear of its shapes, over the partitions too, and the kit's fill for
  the top metals. The kit's fixed squares could not enter the narrow gaps
  between the partitions' wires and left Metal2 to Metal5 below 25% in many
  800 um windows (run ``chip_density``).

The partitions' own GDS holds no metal fill, so the partition's sign-off
judges it unfilled and density is judged on the chip.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Reaches
   * - ``clk_a``
     - north pad, 120 MHz
     - core clock in mode A, through the glitch-free mux
   * - ``clk_b``
     - north pad, 80 MHz (25 MHz in shift)
     - core clock in mode B, and every register in test mode
   * - ``rx_clk``
     - west pad, half the core rate
     - receive capture and the FIFO's write side
   * - ``spi_sclk``
     - north pad, 20 MHz at most
     - SPI frame logic and the SPI-domain registers
   * - ``tx_clk``
     - divider flop in the east strip
     - east pad, through a test mux and no tree

Core tree
~~~~~~~~~

One core tree serves both modes. ``clk_a`` passes from its pad through a test
clock mux (``u_test_clock_mux_a``) to the ``clk_a`` side of the glitch-free mux
(``u_clock_mux``). ``clk_b`` goes from its pad straight to the other side. Each
side has a clock gate whose enable is synchronized from the select register in
the SPI domain and from the other side's enable, and the two gated clocks meet
in the mux's root gate (``u_clock_mux.u_root``). A second test clock mux
(``u_test_clock_mux_core``) then passes the mux output, or ``clk_b`` in test
mode, to the root of the core tree. All of these cells sit under the ``clk_a``
pad in the north margin.

The tree builder is given that root net, not the clock port. Given the whole
clock from its port, it balanced the source-side flops of the glitch-free mux
against the core registers behind it, which put them 4.9 ns late and broke the
gate's enable check (run ``chip_cts``). The core tree reaches every top
register, the 128 row clock gates of the record FIFOs and the four
partitions' ``core_clk`` pins. The trees behind the row gates are built first,
so that the core tree takes their latency into account at the gates. The
partition pins are balanced by the clock latency in the partitions' timing
views (1.27 to 1.39 ns at the slow corner), so a partition register and a top
register end at about the same arrival. Small trees of their own serve the
receive clock and the SPI clock (each from its test clock mux) and the two
source clocks.

The plan called for one trunk down the west strip that branches late, so that
little of the tree is unshared. The builder did not build such a trunk. The
latest and earliest sinks share the path only as far as the second buffer
behind the root (``clkbuf_1_0_0``), so their OCV is held within the budget by
the small spread of the tree rather than by a long common path.

Inside each partition the tree starts at ``core_clk`` on the west edge, with
leaves of at most 7 pins, one under the cells' fanout limit of 8. The SRAM clock
pins (``A_CLK`` and ``B_CLK`` of the four banks, ``A_CLK`` of the threshold
RAM) are taken off before the tree is built, because the builder would clock
them from a short branch of their own, about 1 ns early. Afterwards each pin
joins the nearest leaf net, which leaves it at the same depth as the
registers (run ``sector-clock-tree``). A leaf is a tree buffer that drives sinks
and no other tree buffer, since the builder can hang a clock gate on an upper
level of the tree. Counted as a leaf there, such a buffer once clocked an SRAM
pin at 0.646 ns against 1.41 to 1.66 ns for the registers (run
``sector-chain-ends-and-size``).

``tx_clk`` leaves its divider flop, which is clocked on the falling core edge,
for its pad through a test mux and no tree. In test mode that mux shows the
transmit phase register, a rising-edge scan flop, in its place. Scan shift runs every tree from ``clk_b``,
which turns the crossings from the early receive, SPI and source trees into the
later core tree into hold paths. A session of its own times the shift
constraints and pads those paths before detailed routing.

Budget and measured figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core clock must meet a skew of 0.7 ns across every top register, every
partition register and the 36 SRAM clock pins in both modes, and an insertion
delay of 6.0 ns from either pad through the mux, at the slow corner. The
specification's Clock tree budget section shares these out. Only a flat run of
both levels measures them, so the project's own flat skew script does
(``make flat-skew``, described in :doc:`checks`).

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
     - Measured
     - Run
   * - Source pad and mux, to the core tree root
     - 1.5 ns
     - 1.61 ns late-derated, mode A
     - ``chip-signoff-whole``, third run
   * - Partition tree insertion
     - 2.0 ns
     - 1.412 to 1.525 ns
     - ``sector-chain-ends-and-size``
   * - Partition tree skew, registers and SRAM pins
     - 0.15 ns
     - 0.113 ns (0.053 ns fast)
     - ``sector-chain-ends-and-size``
   * - Core skew, 19,381 sinks, both modes
     - 0.7 ns
     - 0.240 ns
     - ``chip-transmit-clock-and-shift-padding``
   * - Core skew with 5% OCV, both modes
     - 0.7 ns
     - 0.540 ns
     - ``chip-transmit-clock-and-shift-padding``
   * - Core insertion from the pad, mode A
     - 6.0 ns
     - 4.558 ns
     - ``chip-transmit-clock-and-shift-padding``
   * - Core insertion from the pad, mode B
     - 6.0 ns
     - 4.641 ns
     - ``chip-transmit-clock-and-shift-padding``

The core figures are at the slow corner on the sign-off's chip extraction and
the partition's own, with the derates on for insertion and OCV. The 19,381
sinks are 5,245 top registers, 3,525 registers in each partition and the 36
SRAM clock pins. Without derates the spread is 0.240 ns over the top registers,
0.117 ns inside each partition and 0.103 ns over the SRAM pins. With the board
driver's delay into the pad counted, the insertion is 4.855 ns (mode A) and
4.938 ns (mode B). The flat run on the rebuilt layout of the third run in
``chip-signoff-whole`` gave the same figures. The pad-to-root figure comes from
that run's mode A report (root at 1.907 ns less 0.297 ns at the pad pin). It
exceeds its share by about 0.1 ns, and the whole insertion still stays 1.4 ns
under the limit.

Earlier figures show how the tree came to this point. The first flat run
(``flat-timing``) read 6.403 ns of insertion in mode A, over the limit, because
the flow's own extraction put about 1.5 pF of pad pin metal on every pad net.
The pad cells' timing views already count that capacitance, so flat timing
now reads the sign-off's extraction. The figures of ``chip_cts`` (about 4.9 ns)
were measured on placement wires with the partitions' views.

Not measured: skew in shift mode, the typical corner, crosstalk, and wire
resistance and capacitance per corner (the extraction is nominal at every
corner). The 7 lockup latches are not counted as sinks.
