Integration notes
=================

Mariner-SCG is a 3,416 x 3,702 um die with 83 pads. It takes one slice of cell
codes on its west pads, sends one record per cluster on its east pads, and is
configured over SPI on its north pads. The core runs from a 1.2 V supply and
the pads from a 3.3 V supply. These notes are for whoever places the chip on a
board and in a system, or places the ``scg_sector`` partition in a layout of
their own.

Measured figures name the run in ``runs/`` that made them. The chip's whole
sign-off on the present layout was still running when these notes were
written, so the chip's figures come from its earlier runs and will be renewed
by that run.

Pinout
------

:doc:`pinout` lists every pad with its side, its order along the side, its pad
cell, its direction and the centre of its bond pad. It is generated from the
routed chip layout, so it follows the bond pads wherever the layout moves them:

.. code-block:: text

   python3 scripts/pinout.py build/mariner_scg/6_final.def -o doc/pinout.rst

The script fails, and writes nothing, when a port has no pad cell or no bond
pad, when a pad has no bond pad outside it, or when a port's pin is off its
bond pad. The function of each pin is in :doc:`interface`.

.. list-table::
   :header-rows: 1

   * - Pads
     - Count
     - Cell
   * - Inputs (``rx_*``, clocks, SPI inputs, ``rst_n``, ``test_mode``, ``scan_en``)
     - 27
     - ``sg13g2_IOPadIn``
   * - Outputs (``tx_*``, ``spi_miso``)
     - 20
     - ``sg13g2_IOPadOut30mA``
   * - Core supply, VDD and VSS
     - 10 and 10
     - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
   * - I/O supply, IOVDD and IOVSS
     - 8 and 8
     - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``

Each bond pad abuts the pad pin of its pad cell at the kit's own offset. The
kit's DRC deck gives 1,234 markers of its recommended rule Pad.fR (7 um of
metal exit from a pad) there, because the pad cell's pin is a 3 um tab. They
come from the kit's cells joined as the kit joins them, and the sign-off notes
them without counting them (``runs/chip-bond-pad-markers.rst``). Moving the
bond pads out by 4 um with a bridge of every metal to the tab would clear them,
and was not done.

The chip is timed with the core at 1.08, 1.20 and 1.32 V and the pads at 3.0,
3.3 and 3.6 V (slow, typical and fast corners). No order of the two supplies
at power-up has been specified or analysed.

Board timing
------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode A
     - Mode B
     - Shift
     - Setup uncertainty
   * - ``clk_a``
     - 120 MHz
     - may stop once deselected
     - not used
     - 0.25 ns
   * - ``clk_b``
     - may be idle from power-up, and may stop once deselected
     - 80 MHz
     - 25 MHz
     - 0.375 ns (1.2 ns in shift)
   * - ``rx_clk``
     - 60 MHz
     - 40 MHz
     - not used
     - 0.5 ns (0.75 ns in mode B)
   * - ``spi_sclk``
     - 20 MHz at most
     - 20 MHz at most
     - not used
     - 1.5 ns

The uncertainty is what the timing holds back in every mode for the source's
jitter and the like, with 0.05 ns for hold. ``clk_a`` must run when ``rst_n``
rises, because the clock mux selects it then. A source may stop once the other
has been selected, and must run again before it is selected (see Clock switch
below).

``rx_clk`` is forwarded with the data by the upstream crate at half the core
rate. It must be frequency-locked to the selected core clock, and its phase may
be anything. The receive FIFO takes up the phase, and its delay then stays the
same for every slice until the read side restarts. Data, ``rx_valid`` and
``rx_slice_start`` must be valid 0.6 to 7.5 ns after the rising ``rx_clk`` edge
at the pads, and are captured on that edge.

``tx_clk`` is the core clock divided by two on the falling core edge. It leaves
with ``tx_data``, ``tx_valid`` and ``tx_slice_start`` and rises 1.5 core cycles
after the edge that launched the word. The receiver samples the word on the
rising ``tx_clk`` edge and needs 7.0 ns setup and 1.0 ns hold at its pins. Every
output drives 10 pF, which stands for the trace and the receiver. The
constraints count no difference in flight time between ``tx_clk`` and the data,
so the board must match their traces. The margins at the pins are:

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst output setup slack
     - Worst output hold slack
   * - ``func_a``
     - 4.427 ns (``tx_data[13]``, slow)
     - 1.613 ns (``tx_valid``, slow)
   * - ``func_b``
     - 10.372 ns (``tx_data[13]``, slow)
     - 2.525 ns (``spi_miso``, fast)
   * - ``shift``
     - 16.601 ns (``tx_data[10]``, slow)
     - 2.861 ns (``spi_miso``, fast)

These come from the third run of ``chip-signoff-whole`` (every mode at the
slow, typical and fast corners, 5% OCV, the partitions by their timing views),
in which every port budget was met. A board that eats into them, for instance
with skew between ``tx_clk`` and the data traces, must stay within them.

Every input is timed as driven by a ``sg13g2_buf_4``, a strong cell with a
fast edge. Into a clock pad it takes about 0.3 ns at the slow corner, the
difference between the insertion from the clock source and from the pad
(4.855 and 4.558 ns in mode A, run ``chip-transmit-clock-and-shift-padding``).
A slower board driver adds its extra delay to every input path and to the
insertion delay of the core clock.

The output pads' timing view limits their load to 2.6 pF, although its delay
tables reach 30 pF. Sign-off waives that limit on the output pads, so the
timing at 10 pF rests on the tables as given.

The SPI port runs in mode 0 with ``spi_sclk`` idle low, at 20 MHz at most.
``spi_cs_n`` and ``spi_mosi`` are timed with 20 ns of input delay and
``spi_miso`` with 22 ns of output delay, both from the rising ``spi_sclk`` edge.
The frame format and the ``spi_cs_n`` setup, hold and high times are in the
specification's SPI and registers section.

Reset and enable
----------------

The register map and the effect of each reset are in the specification (SPI
and registers, Enable, Resets) and :doc:`interface` (Resets and enable). A
system brings the chip up in this order:

#. Hold ``rst_n`` low with ``test_mode`` and ``scan_en`` low, ``spi_cs_n``
   high and ``spi_sclk`` low. ``rst_n`` asserts every domain asynchronously.
   The specification sets no shortest pulse. The chip testbench holds it low
   for 300 ns at power-up and pulses it for 120 ns in mid-traffic.
#. Start ``clk_a`` and release ``rst_n``. Each domain leaves reset through its
   own synchronizer, and the clock mux selects ``clk_a``. ``STATUS`` bit 0 sets
   once it has. The first SPI frame after ``rst_n`` rises is read correctly.
#. Write the thresholds. The threshold RAM holds no defined value after
   power-up and keeps its content through every reset. ``THR_FILL`` writes one
   value into every word of all four sectors in about 585 core cycles, and
   ``STATUS.busy`` stays high until it ends. Single words are written through
   ``THR_ADDR`` and ``THR_DATA``.
#. Write ``LATENCY`` if the reset value of 300 core cycles does not suit. It
   holds even values, and the safe range (284 to 524) is derived in the
   specification's Latency section. Write it only while the chip is disabled.
#. Start ``rx_clk`` at half the core rate and send slices.
#. Set ``CONTROL.enable``. The partitions are reset for 4 cycles, the record
   FIFOs are emptied and the receive read side restarts. Words before the next
   start word are discarded, and the first whole slice after enable is
   processed.

From ``rx_slice_start`` at the pins to ``tx_slice_start`` at the pins, a slice
takes ``LATENCY`` plus a fixed number of core cycles for capture, the
synchronizers, the FIFO and the output register. It is the same for every
slice until the receive read side restarts, and the same in both modes for the
same phase of ``rx_clk`` against the transmit ticks. The chip testbench's ``mode_b`` run measured 312 core
cycles in both modes at the reset value (``chip-signoff-whole``, second run).

``CONTROL.core_reset`` resets the core and receive domains and the partitions,
and keeps the SPI registers and the thresholds. While a domain is in reset, its
pins accept nothing: received words are dropped, threshold accesses are
refused with ``STATUS.refused`` and ``tx_valid`` stays low.

Clock switch
------------

The switch from one mode to the other is made over SPI, as the specification's
Clock switch section gives:

#. Clear ``CONTROL.enable``. The framer finishes the slot in flight and stops.
#. Write ``CONTROL.clock_select`` (0 for ``clk_a``, 1 for ``clk_b``). The new
   clock must run.
#. Read ``STATUS`` until the new clock's bit is set and the old one's is clear.
#. Bring ``rx_clk`` to half the new core rate.
#. Set ``CONTROL.enable``. The first whole slice after enable is processed.

The core clock then has no pulse shorter than the shorter half period of the
two sources (4.167 ns). The zero-delay simulation of the routed chip netlist
measured 4.1665 ns at both the mux output and the core tree root over a switch
from A to B and back, with 298 of 298 records right (run
``chip-routed-netlist-checks``). If the selected clock is not running, the core
clock stops and both ``STATUS`` clock bits read 0. ``ID``, ``CONTROL`` and
``STATUS`` still answer, so writing the other select brings the core clock
back. A switch made while enabled keeps only the shortest-pulse guarantee, and
the receive slips it causes are counted in ``RX_SLIPS``.

Test access
-----------

With ``test_mode`` high, every register of the chip is clocked from ``clk_b``,
the asynchronous resets come straight from ``rst_n``, the clock gates are
opened and the SRAM enables are held low while ``scan_en`` is high. With
``scan_en`` high as well, the 16 scan chains shift on the rising edge of
``clk_b`` at 25 MHz. ``rx_data[15:0]`` are the scan inputs and
``tx_data[15:0]`` the scan outputs. ``rst_n`` must stay high while shifting, and
``test_mode`` and ``scan_en`` are static.

.. list-table::
   :header-rows: 1

   * - Chains
     - Scan in
     - Scan out
     - Shift cycles
   * - ``u_sector<s>.chain<k>``, s = 0 to 3, k = 0 to 2
     - ``rx_data[3s + k]``
     - ``tx_data[3s + k]``
     - 1,175 each
   * - ``chain12`` to ``chain14``
     - ``rx_data[12]`` to ``rx_data[14]``
     - ``tx_data[12]`` to ``tx_data[14]``
     - 1,385 each
   * - ``chain15``
     - ``rx_data[15]``
     - ``tx_data[15]``
     - 1,384

The lengths are counted in shift cycles, as the chip flow writes them into
``scan_chains.txt`` for the present layout. A falling-edge flop behind a
rising-edge flop takes its predecessor's bit and adds no cycle. The longest
chain shifts in 1,385 cycles, 55.4 us at 40 ns. The shift simulation of the
routed chip netlist passed 128 random bits through every chain at exactly
these lengths (run ``chip-routed-netlist-checks``).

The tester timing is that of the ``shift`` constraints:

.. list-table::
   :header-rows: 1

   * - Pins
     - Timing against the rising ``clk_b`` edge (40 ns)
   * - ``rx_data``, ``rx_valid``, ``rx_slice_start``, ``spi_cs_n``,
       ``spi_mosi``, ``rst_n``
     - driven 5 to 15 ns after the edge
   * - ``tx_data``, ``tx_valid``, ``tx_slice_start``, ``tx_clk``,
       ``spi_miso``
     - sampled with 10 ns setup before the next edge and 0 ns hold after it

In test mode ``tx_clk`` shows the transmit phase register, a rising-edge scan
flop, in place of the falling-edge divider flop.

Capture (``test_mode`` high and ``scan_en`` low) is neither timed nor
simulated. The SRAMs are not reached by scan, and their BIST pins are tied off
in the partition, so the memory arrays have no test access of their own.

Power and IR drop
-----------------

Power comes from the workload run of the chip testbench, mode A at full
occupancy (120 Mcells/s), at the typical corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - Power
     - Run
   * - ``func_a``, chip
     - 93.6 mW
     - ``chip-signoff-whole``, second run
   * - ``func_a``, each partition
     - 16.80 mW
     - ``sector-signoff-whole``
   * - ``func_b``
     - not measured
     -
   * - ``shift``
     - not measured
     -

The chip's figure counts each partition at the power of its own run, so the top
logic takes about 26.4 mW of the 93.6 mW. Mode B runs the same work at two
thirds of the clock rate and should draw less, but no run has measured it. The
power is from a zero-delay simulation, so glitch power is left out, and the
pads' own power and the I/O supply are not counted.

The static IR drop is shared between the levels, 1.5% each. The chip drops
0.246% (2.96 mV) on VDD and 0.197% (2.37 mV) on VSS, fed at its ten VDD and ten
VSS pads (``release-1.0``; 0.245% before the grid cuts over the VDD pads were
removed). The partition drops 0.031%
(0.37 mV) from its own pins (``sector-signoff-whole``). The analysis leaves out
the pads' own current and does not analyse IOVDD and IOVSS.

Using the partition abstract
----------------------------

The partition is delivered as an abstract (``scg_sector.lef``), timing views at
three corners, its GDS and its routed netlist. Its floorplan is derived in
:doc:`floorplan`.

.. list-table::
   :header-rows: 1

   * - Item
     - Abstract
   * - Outline
     - 2,155.68 x 669.06 um, ``CLASS BLOCK``, no symmetry, so it is placed R0
   * - Signal pins
     - 113 on Metal3, 72 on the west edge (inputs, ``cfg_ack`` and
       ``cfg_rdata``) and 41 on the east edge (records, status and scan
       outputs), all within the band between the SRAM strips
   * - ``core_clk``
     - Metal3, at the middle of the west edge's band
   * - Supply pins
     - ``VDD`` and ``VSS``, 44 vertical TopMetal1 straps each, 2.2 um wide at a
       50 um pitch
   * - Obstructions
     - Metal1 to TopMetal1 over the whole outline
   * - Antenna
     - gate and diffusion areas on every pin, and a diode inside on each
       input

The partition routes its signals on Metal2 to Metal5, with its grid on Metal5
and TopMetal1. The parent may route over it on TopMetal2 alone. In the chip,
horizontal TopMetal2 straps (10 um wide, 50 um pitch per net) cross the
partition's TopMetal1 pins, and the chip's grid adds the vias where they cross.
The partition's own share of the IR drop (1.5%) is counted from those pins.
Because the abstract carries no antenna figures for the partition's inner
gates, the chip places an ``sg13g2_antennanp`` diode beside each partition
input and beside each top gate that a partition output drives.

The timing views are ``scg_sector_slow.lib`` (1.08 V, 125 C),
``scg_sector_typ.lib`` (1.2 V, 25 C) and ``scg_sector_fast.lib`` (1.32 V,
-40 C, the SRAMs at -55 C). Each is written in a session with only its own
corner loaded, because with several loaded the fast view took the slow
clock-to-output. They are written from ``constraints/scg_sector_view.sdc``,
which leaves out the input drivers, since a driver on ``core_clk`` would be
counted into every arc. They include the partition's own clock latency from
``core_clk`` (1.27 to 1.39 ns at the slow corner), so the parent's tree is
balanced to them. Their port budgets leave 60% of the core period outside the
partition for every input and output, with a minimum of 0 for hold.

A view does not hold the paths inside the partition, and the parent's clock
skew and insertion cannot be read from it. We time both levels flat with the
partition's routed netlist and parasitics, as :doc:`checks` describes.

Hand-off views
--------------

``make handoff`` copies the views of the release into ``build/handoff/``, one
folder per level, and writes ``build/handoff/MANIFEST.tsv``. The views of the
ECO 1 chip go to ``build/handoff/mariner_scg_eco1/`` with a manifest of their
own. Each manifest gives the level, file, stage, source, size and sha256 of
every file. The two sets are made by ``make handoff-release`` and
``make handoff-eco1``, and ``make handoff`` runs both and fails if either
fails, so a missing ECO build leaves the release's sets built and reported.

The target reruns no layout stage and only reads the build folders. The
parasitics, the chip netlists and the resolved constraints are written from the
routed databases into ``build/handoff/work/``, and only a missing typical view
of the partition is made by the partition flow's own rule. The settings are in
``scripts/handoff.mk``, and ``make signoff`` ends with this target, so a whole
run leaves the views of the layouts that it judged.

.. list-table::
   :header-rows: 1

   * - File
     - ``scg_sector/``
     - ``mariner_scg/`` and ``mariner_scg_eco1/``
   * - GDS
     - ``scg_sector.gds``, the partition with its SRAMs and no metal fill
     - ``mariner_scg.gds``, with the partitions, seal ring and fill
   * - Abstract
     - ``scg_sector.lef``
     -
   * - Timing views
     - ``scg_sector_slow.lib``, ``scg_sector_typ.lib``, ``scg_sector_fast.lib``
     -
   * - Routed netlist
     - ``scg_sector.v``
     - ``mariner_scg.v``, without fill, I/O fillers, corners and bond pads
   * - Parasitics
     - ``scg_sector_nom.spef``
     - ``mariner_scg_nom.spef``
   * - Constraints as written
     - ``constraints/scg_sector_<mode>.sdc``, the files they source, and
       ``scg_sector_view.sdc``
     - ``constraints/mariner_scg_<mode>.sdc`` and the files they source
   * - Resolved constraints
     - ``resolved/scg_sector_<mode>_<corner>.sdc``
     - ``resolved/mariner_scg_<mode>_<corner>.sdc``
   * - Scan chains
     - ``scan_chains.txt``
     - ``scan_chains.txt``

The modes of each set and their constraint files are read from its sign-off
configuration (``signoff/scg_sector.toml``, ``signoff/mariner_scg.toml`` and
``signoff/mariner_scg_eco1.toml``), and the corners are slow, typical and fast.
The ECO chip contains the release partition unchanged, so its set carries no
partition views, and those in ``scg_sector/`` serve both chips.

The ECO 2 chip's views go to ``build/handoff/mariner_scg_eco2/`` with a
manifest of their own (``make handoff-eco2``, also run by ``make handoff``).
Its modes come from ``signoff/mariner_scg_eco2.toml``, whose constraint files
(``constraints/mariner_scg_eco2_<mode>.sdc``) source the release's and hold
the scan data pin of the transmit divider flop static in the functional
modes, so both go into the set. It is timed and resolved with the partition
ECO's timing views, which belong to the partition ECO's own set. On the ECO 2
database of the last build in ``runs/eco2.rst`` the set passed with 23 files
(292.8 MB), the resolved constraints of three modes at three corners among
them.

The SPEF is nominal. The kit's reference extraction rules, which the flow uses
at every corner, have no RC corners. The sign-off scales them for its own
timing (about 12% more capacitance at the slow corner and 12% less at the
fast one), which the hand-off SPEF does not. The kit also carries min, nom and
max rule sets of another origin, but they disagree with the reference rules by
a wide margin at nominal and are not used. A corner can be added in
``scripts/handoff.mk`` by naming it with its rules. The chip's bond pads are
taken off the pad nets before extraction, because the netlist leaves them out.

Each set fails, and writes no manifest, when a view is missing, empty, not of
its format (GDS, SPEF, LEF, Liberty or Verilog by its first bytes) or older
than the database it comes from. It removes its earlier hand-off first, so
that no folder mixes the views of two runs. The pinout is not part of the
hand-off folder. It is :doc:`pinout` in this repository, generated from the
same layout.

Resolved constraints
~~~~~~~~~~~~~~~~~~~~

The partition's constraints take their port budgets from the sign-off
command's procedure ``at_mean_arrival`` (``/opt/signoff/sdc.tcl``). Once the
clock tree is built, it makes every port delay count from the clock arrival at
one register near the mean of the tree (``-reference_pin``), and without the
procedure the constraints stop with an error. An integrator's timer cannot
read them as written, so the hand-off also carries every mode written again
from the routed database at each corner, with the budgets as plain delays.
These files source nothing and hold for that layout and corner alone.

``scripts/handoff_sdc.tcl`` reads the routed database, the corner's Liberty and
the hand-off SPEF, sets ``clock_tree_built`` as sign-off does, reads the mode's
constraints and writes them out again. Each delay against a reference pin
becomes a plain delay:

- an input's ``-max`` adds the late clock arrival at the pin, and its ``-min``
  the early one
- an output's ``-max`` subtracts the early arrival, and its ``-min`` the late
  one

The head of each file names the pin and its two arrivals. The chip's
constraints have no such delays, so its files are the constraints as written,
with the loops expanded and every name resolved into one file.

``scripts/handoff_sdc_check.tcl`` then reads each file in a session of its own
from the hand-off netlist, SPEF and Liberty, with nothing sourced. It fails on
any warning or error while the file is read (an unknown command, an object that
the netlist lacks, an exception that matches nothing), when the sign-off
procedures are loaded, and when a reference pin is left. It then compares the
setup and hold slack of every endpoint with the session that read the
constraints as written. A change of more than 1 ps fails. The only exception
is an output with a resolved delay, which may come out lower by no more than
the spread from early to late arrival at its reference pin. That is the
reconvergence credit for the clock path that the pin has in common with the
launching register, which a plain delay cannot carry. A file that fails is set
aside, so the manifest misses it and its set fails.

Every file of the release passed. The figures below come from ``make handoff``
at commit a70e683 on the release 1.0 databases, with the nominal hand-off SPEF.
At every endpoint other than the resolved outputs, the two sessions differ by
at most 1 fs.

.. list-table::
   :header-rows: 1

   * - ``scg_sector``
     - Corner
     - Worst setup, as written and resolved (ns)
     - Worst hold, as written and resolved (ns)
     - Outputs lower by at most (ns)
   * - ``func_a``
     - slow, typical, fast
     - 0.546, 1.600, 2.060 in both
     - 0.242, 0.144, 0.084 in both
     - 0.061, 0.039, 0.049
   * - ``func_b``
     - slow, typical, fast
     - 2.292, 3.141, 3.601 in both
     - 0.242, 0.144, 0.084 in both
     - 0.061, 0.039, 0.049
   * - ``shift``
     - slow, typical, fast
     - 12.467, 13.316, 13.776 in both
     - 0.330, 0.188, 0.101 in both
     - 0.061, 0.039, 0.049

.. list-table::
   :header-rows: 1

   * - ``mariner_scg``
     - Corner
     - Worst setup, as written and resolved (ns)
     - Worst hold, as written and resolved (ns)
   * - ``func_a``
     - slow, typical, fast
     - 0.787, 2.852, 3.231 in both
     - 0.337, 0.194, 0.110 in both
   * - ``func_b``
     - slow, typical, fast
     - 1.662, 3.656, 3.734 in both
     - 0.337, 0.194, 0.110 in both
   * - ``shift``
     - slow, typical, fast
     - 0.936, 2.119, 2.729 in both
     - 0.337, 0.194, 0.110 in both

The chip's files changed no slack at any of its 12,926 endpoints (12,931 in
``shift``), so writing them out kept its generated clocks, case analysis,
exceptions, uncertainty and derates. As a cross-check by hand, OpenSTA's
``sta`` (3.1.0) read the ``func_a`` slow files of both levels with the hand-off
netlist, SPEF and Liberty without a warning, and gave worst setup and hold
slacks of 0.546 and 0.241 ns for the partition and 0.787 and 0.337 ns for the
chip. These slacks are not the sign-off's,
because the hand-off SPEF is nominal, and so are the clock arrivals behind the
partition's resolved delays. With the sign-off's own slow parasitics of the
release, the reference pin's arrivals in ``func_a`` are 1.464 and 1.618 ns
against 1.393 and 1.540 ns here, so the resolved delays differ from those
that sign-off timed against by up to 0.08 ns. At the fast corner the two
agree to within 1 ps. An integrator who times with other parasitics should
resolve the budgets again on them with the same script.

``make handoff-test`` shows that the check fails, each case with its own line.
It starts from the partition's file for ``func_a`` at the slow corner, so it
runs after ``make handoff-release``.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result at commit a70e683
   * - The constraints as written, with the files they source
     - the sign-off procedures are loaded
   * - One more input delay through ``at_mean_arrival``
     - the read stops at the unknown command
   * - A port renamed to one that the netlist lacks
     - a warning for each of its three lines
   * - The case analysis left out
     - 3,547 endpoint slacks differ
   * - Every ``-max`` input delay 0.5 ns looser
     - 293 endpoint slacks differ
   * - The ECO set with no routed database
     - the set names the missing database and lists 14 missing views

The ECO set was first run on a copy of the release chip's folder, before a
routed ECO database existed. ``make handoff-eco1`` then ran on the ECO
database that ``make eco1`` built at commit f312549, and passed with 20 files
(280.3 MB), every resolved constraint file among them. Without that database,
``make handoff`` and the last step of ``make signoff`` fail on the ECO set
alone.

Known limitations and open items
--------------------------------

- Release 1.0 (commit 1bcf4d2) is signed off at both levels by one
  ``make signoff`` with the release bars from a clean clone
  (``runs/release-1.0.rst``). The release DRC runs the kit's main rules only,
  and the partitions, pads and bond pads are black boxes in the chip's DRC and
  LVS.
- The chip holds about 140,700 cells against the 78,000 planned, because
  ``ENGINES`` is 4 (3 engines miss the cluster path at the end of row 31).
- Some mutants survive in both benches without a better test (README, and
  :doc:`design_review` R-3).
- Power is measured in mode A only, without glitches, pads or the I/O supply.
  The IR drop leaves out the pads' current and the I/O supply.
- The kit's extraction rules are nominal. The sign-off scales them per corner,
  while the flow, flat timing's partition parasitics and the hand-off SPEF
  stay nominal.
- The netlist checks run with zero delay. The clock switch is simulated with
  both clocks running, two seeds and two ``rx_clk`` phases. Scan capture is
  not simulated (:doc:`checks`).
- Flat timing covers no typical corner, no crosstalk and no skew in shift.
- After a shift, the falling-edge ``tx_clk`` divider flop holds its
  predecessor's bit, so scan cannot set or observe it alone.
- Equivalence holds ``scan_en`` and ``test_mode`` at 0, and the crossing check
  does not search mode ``shift``.
- The partitions' own GDS carries no metal fill. The chip's fill covers them.
- Short slices sent back to back can drop queued candidates (counted in
  ``DROPS``). Neither testbench sends such input (specification, Hazards).
- The bond pad join carries 1,234 Pad.fR markers of a recommended rule,
  from the kit's pad cells (Pinout above).
