eco2
====

ECO 2 (release 1.2) fixes the partition fault on the short-slice drop path
(``drop_hazard``) and the top's window handling by ECOs at both levels. The
partition's part is made with ``make eco2-sector`` on the routed partition of
release 1.0 and signed off with ``signoff/scg_sector_eco2.toml``. The chip's
part is made with ``make eco2`` on the routed ECO 1 chip; its last build (run
``eco2-chip-closure-21``, the layout of run 19 with every cell tied to its
supplies) passes sign-off's timing, electrical and clock groups, and its
flat timing misses mode A setup by 0.039 ns (Chip, Closure, third round).
No release run of release 1.2 has been made with these scripts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 partition
     - Partition ECO 2
     - ECO 1 chip (release 1.1)
     - Chip ECO 2, last build
   * - Setup, mode A, slow (sign-off)
     - +0.354 ns
     - +0.271 ns
     - +0.517 ns
     - +0.124 ns
   * - Hold, fast (sign-off)
     - +0.058 ns
     - +0.056 ns
     - +0.102 ns
     - +0.101 ns
   * - Cells added, removed
     - none
     - 8,484, 4,880
     - 690, 119
     - 24,036 with fill by the stage's count (sign-off's goals not reported)
   * - Start cells moved, resized
     - none
     - 0, 0
     - 0, 0
     - 0, 4
   * - DRC, LVS
     - clean, clean
     - clean, clean
     - clean, clean
     - LVS stopped at the unsigned partition; DRC not reported
   * - Static IR drop (VDD)
     - 0.031%
     - passes (runs ``eco2-sector-whole``)
     - 0.253%
     - not reported

The partition figures are from run ``eco2-sector-whole`` and the release
runs; the chip ECO 2 figures from the sign-off groups of run
``eco2-chip-closure-19`` and the whole sign-off of run 21 below.

Partition
---------

The partition patches are ``eco/eco2/1_sector_rtl.patch`` (candidate queues,
scheduler, gather engines, record buffer and the partition top) and
``eco/eco2/1_sector_tb.patch`` (model and partition testbench). The release's
files are unchanged.

Change
~~~~~~

The two syntheses differ in 1,072 register inputs. The 76 new registers
(the dead flags of the gather engine stages and of the record buffer entries,
and 36 new bits of the candidate queue entries) bring 228 of them with their
clock, reset and data pins. The other 844 are inputs of existing registers
and clock gates: 477 in the two candidate queues, 348 in the engines with
their clock gate enables, 16 in the scheduler and 3 in the record buffer.
The checker found 785 differing points that rest on no new register and
listed 16 of them, and the cone script's random patterns showed all 785
(every point that differs on a pattern differs in truth, so the list is
complete). The patched netlist's cones of the changed inputs hold 10,510
gates. The walk back
from the inputs stops at 773 nets that compute the same function of the same
registers as a net of the routed release partition, on 4,096 random
patterns, and takes those nets from the release, so the patch brings 7,815
gates with 1,593 leaves. The sign-off's equivalence check proves the result
against the patched synthesis, so a wrong match could not pass unseen.

The stage copied the cones in, rewired the changed inputs and swept the
4,880 old gates that then drove nothing. The global placer spread the new
cells with every old cell locked. Three new leaf buffers, copies of their
neighbours' ``sg13g2_buf_4``, were fed from parent nets 43 to 72 um away.
The repair of the new paths added 590 cells and touched no old cell, and the
incremental route and the antenna check found no violation. No driver was
over its capacitance limit at sign-off's scaling, and setup after routing met
the stage's margin of 0.1 ns, so no second repair was made::

    ECO: cells from the patched netlist: 7891
    ECO: gates swept: 4880
    ECO: repair cells: 590
    ECO: start cells moved after routing: 0
    ECO: setup after routing meets the margin of 0.1 ns, no repair
    ECO: pins and outline as at the start: 115 ports

The abstract's size and its 115 pins are those of the release
(``scripts/eco_pins.py``), with the same antenna figures.

Trial patch
~~~~~~~~~~~

The stage was first built against a throwaway patch that was never
committed: a flag per record buffer entry, ANDed into ``record_pop``, and
two flags per gather engine, ANDed into the clock gate enable (16 registers,
957 cone gates). Two faults came out of it.

- The register-by-register comparison paired the partition's unreset
  pipeline registers with the wrong partners once the patch added registers,
  and listed 2,435 points as differing. One sweep over the points pairs them
  by name (``run_differences`` in ``tools/tools.mk``).
- Each engine's new clock gate enable cone was placed at the clock gate,
  445 um from the registers that feed it, and the stage's own timing at
  sign-off's scaling read -0.071 ns. Three rounds that move each new gate to
  the median of the cells on its nets gave +0.250 ns.

The trial's timing and logic groups then passed (run ``eco2-trial``: setup
+0.316 ns, hold +0.057 ns, frozen with 400 swept gates and 16 new sinks).
Its mutant check failed, as the trial's flags are redundant logic.

Large change
~~~~~~~~~~~~

The first stage run on the release 1.2 patch (``eco2-congestion``) left the
new cells where legalizing put them next to their endpoints. Global routing
started with 22,481 overflows, and detailed routing ended with 23,890
violations, most of them in the queue area::

    [INFO GRT-0752] Incremental routing of 13198 nets left an overflow of 22481.
      419 at ( 825.50 401.80 ) - ( 849.22 425.61 ): more nets than tracks

``eco_spread`` now runs the global placer on the new cells alone, with every
old cell locked. The next run routed with no violation.

The estimate after placement then read setup at +0.51 ns, and the routed
result at sign-off's 1.12 capacitance scaling at -0.04 ns, on a release path
(``u_threshold.word_index[5]`` to ``second_pending[5]``) whose buffers now
drive the new cones too. ``eco_repair_routed`` repairs setup once more on
those parasitics and routes the changed nets again, which gave +0.09 ns.

A new record buffer flag joined a tree net that feeds only the engines'
clock gates, a level above the registers' leaves, and was clocked 0.41 ns
early. Fast-corner hold fell to +0.013 ns. A new register now joins only a
net that clocks registers, and hold came back to +0.092 ns. The chip ECO 1
stage gives the same DEF with this change (md5 ``e854aa54``).

With the nets taken from the release layout, the patch shrank from 10,510 to
7,815 gates, and sign-off's setup rose from +0.165 ns (run
``eco2-sector-full-cones``) to +0.271 ns.

Targets
~~~~~~~

The configuration sets the ECO's own targets as goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derivation
     - ECO 2
   * - ``cells_added``
     - at most 15,800
     - 7,815 cone gates, 76 registers and up to five leaf buffers, and as
       many again for repair
     - 8,484
   * - ``cells_removed``
     - at most 7,815
     - no more gates than the new cones bring
     - 4,880
   * - ``cells_moved``
     - 0
     - every start cell locked
     - 0
   * - ``cells_resized``
     - at most 10
     - only drivers that the new wires push over their limit
     - 0
   * - ``nets_rerouted``
     - at most 23,600
     - about two nets for each patch cell and one for each gate that the
       sweep may remove
     - 15,489

The last column is the sign-off's ``frozen`` figures (fill cells are not
counted), the same in runs ``eco2-sector`` and ``eco2-sector-whole``.

Sign-off
~~~~~~~~

Run ``eco2-sector`` signed the stage's result off group by group with
``--only``, each in a folder of its own (``build/sig_eco2s_*``). Every check
of the timing, logic, layout, gatesim and deck groups passed, as did lock,
design, bench (all eleven runs, ``drop_hazard`` included) and coverage. The
mutant check failed on the bench of the testbench patch of commit 75f8850::

    FAIL  mutants      7 of 8 items passed, 705 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

The keep list then still named the bank arbiter, which the draw finds under
another name, and that keep item failed too. The list now leaves it out
(``--renamed`` of ``scripts/eco_mutants.py``), and the testbench patch of
commit 7cf80e6 added tests for three of the six survivors
(``runs/eco2-sector-mutants.rst``).

Run ``eco2-sector-whole`` then ran the whole configuration once with the
release bars (``signoff run signoff/scg_sector_eco2.toml --release``, 23 min)
on the same layout and the patches of commit 7cf80e6. All 31 judged checks
passed but ``record``, which found three timing figures that the earlier
``--record`` run had not written::

    PASS  mutants      8 of 8 items passed, 1391 s
    PASS  goals        7 of 7 items passed, 0 s
    FAIL  record       12 of 13 items passed, 0 s
            fail listed: 3 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, timed_endpoints
    SIGNOFF FAIL scg_sector_eco2 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

A ``--record`` run of the constrained and exceptions checks wrote them
(``build/sig_eco2_rec2``), and every other recorded figure equalled the whole
run's. The whole run was not repeated, so the configuration has no whole run
that passes yet. The figures below are the whole run's, and the release
column is the release 1.1 run's partition.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release partition
     - ECO 2
   * - Setup slow, func_a, func_b, shift (ns)
     - 0.354, 2.223, 12.398
     - 0.271, 2.190, 12.365
   * - Hold fast, func_a and func_b, shift (ns)
     - 0.058
     - 0.056, 0.086
   * - Clock insertion, mean and skew, slow (ns)
     - 1.467, 0.113
     - 1.501, 0.179
   * - Clock insertion, mean and skew, fast (ns)
     - 0.622, 0.053
     - 0.637, 0.080
   * - Registers, synthesized cells
     - 3,525, 26,312
     - 3,601, 29,467
   * - Placed cells, cell area
     - 30,245, 463,822 um2
     - 33,904, 499,680 um2 (54.6% utilization)
   * - Wire length
     - 1.69 m
     - 1.90 m
   * - Static IR drop, VDD
     - 0.031%
     - 0.035%
   * - Power, workload in mode A
     - 16.8 mW
     - 17.4 mW
   * - DRC (kit's main rules), LVS
     - clean, clean
     - clean, clean
   * - Mutants caught, all and control
     - 27 of 30, 18 of 20 (all modules)
     - 27 of 30, 19 of 20 (changed modules, bank arbiter and top)
   * - Cells added, removed, moved, resized; nets rerouted
     - (start)
     - 8,484, 4,880, 0, 0; 15,489

The clock insertion rows come from the flow's own timing reports
(``reports/timing_6_final_*.rpt``), without derates.

What is open
~~~~~~~~~~~~

- The configuration has no passing whole run yet: its one whole run failed
  only on the three unrecorded figures, since written. ``make signoff
  SIGNOFF_FLAGS=--release`` runs it again.
- The bank arbiter cannot be kept out of the draw by name (the draw finds no
  instance of it), so its mutants are drawn with the changed modules'.

- The placed partition holds 33,904 cells at 54.6% utilization, against the
  plan's 32,000 cells and the 52% of the outline. The outline and the pins
  are unchanged, and the synthesized netlist (29,467 cells) is within the
  size check.
- The new registers are not scanned, so the chains and ``scan_chains.txt``
  are the release's.
- The clock tree's mean insertion at the slow corner is 34 ps later than the
  release's and its skew 66 ps wider, from the new sinks and leaf buffers on
  its nets. The port skew stays within its bar (0.122 ns against 0.5 ns),
  and the chip's part of ECO 2 must read this ECO's views, not the
  release's.

Chip
----

The chip's part was made with ``make eco2`` on the routed ECO 1 chip, rebuilt
from release 1.0 and ECO 1 by their own stages (its DEF byte for byte the
release 1.1 one, md5 e854aa54), with the four partitions taken from the
partition ECO (``build/scg_sector_eco2``, ``make eco2-sector`` on the
partition patch of da13f9c). The copy is the release's RTL, bench and model
with ``eco/eco1/1_rtl.patch``, ``2_tb.patch`` and ``eco/eco2/1_sector_rtl.patch``,
``1_sector_tb.patch``, ``2_top_rtl.patch`` and ``2_top_tb.patch`` applied in
that order. The figures below are from the last build (23:21) on the top
patch of 1fd23c1 (folder ``build/mariner_scg_eco2``) unless another run is
named.

Change
~~~~~~

The top patch renames the merge's generate block from ``g_sector`` to
``g_half``. Taken as it is, the register comparison found 991 registers
without a partner and the cone script 14,232 removed endpoints, all of the
record FIFOs. The synthesized netlist now takes the old scope name back
before the comparison (``ECO2_RENAMES``), and the FIFOs stay the same
registers.

The two syntheses then differ in 1,122 register inputs. 145 registers are
new (the framer's waiting windows and due ticks, the merge's per-sector
window pipeline, the ``SKIPS`` counter) and 60 are removed (the framer's open
tick and slice queue, the demux's slice number). The new FIFO write enable,
the window tag written with each record and the new dead-head pop reach
every row's clock gate (127), both tag bits of every entry (256) and every
head bit (136). Synthesis folds each FIFO's unchanged read multiplexer into
the changed head logic, so no net of the ECO 1 chip computes the multiplexer
alone, and the cones come in whole::

  endpoints changed 1122
  endpoints removed 180
  new registers 145
  removed registers 60
  cone gates 5853
  cone leaves 5374
  leaves taken from the start layout 290

This is far from the few hundred cells that were expected of the top change.

The first cone list missed the new ``ID``. The comparison listed 16 of the 83
failing points it found (the checker's default), and the random patterns of
the cone script reach a read of address 0 at edge 16 in about one pattern of
16,000. The chip's clock switch check read ``ID`` 0x5C62 on that layout. The
comparison now lists every point, and the cone script refuses a shortened
list.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

The first run placed the new cells beside their endpoints and legalized
them. The router then stopped with 183,263 violations (167,109 shorts,
mostly on Metal2 and Metal4). The shared procedures now spread the new cells
with the global placer, every old cell locked, as the partition ECO does,
and repair setup once more on the routed result. With that the ECO's routes
have no violation and ``check_antennas`` finds none. One driver of a release
net (``rebuffer3519``, mirrored) went over its capacitance limit and was
sized up in place; it first grew to the left over its neighbour, which the
final placement check caught, and it now keeps its lower left corner.

Timing
~~~~~~

The chip's timing rule on the result (one corner a session, the ECO 2
constraints of mode A, the flow's extraction) reads:

.. list-table::
   :header-rows: 1

   * - Top patch
     - Slow setup, mode A
     - Fast hold
     - Worst endpoints
   * - 6f6673a
     - -2.18 ns, TNS -450.96 ns
     - +0.06 ns
     - every head and stored register of the record FIFOs
   * - 1fd23c1 (slot guard registered)
     - -0.27 ns, TNS -1.01 ns
     - +0.02 ns
     - ``u_framer.send_next_q[0..3]``, ``slot_next_q``
   * - 1fd23c1, new registers moved to the middle of their nets (not kept)
     - -0.46 ns, TNS -2.16 ns
     - +0.05 ns
     - the same

On the first patch the path from the framer's due-tick comparators through
the send and pop of every FIFO to the FIFO heads crossed the die twice. The
RTL owner registered the slot guard (1fd23c1), and the misses fell to five
endpoints. Those start at new framer registers (``u_framer.read_q``) that the
stage placed by their data sources in the west strip, beside the slice start,
2.2 mm from the framer that reads them, and the path crosses the die three
times on release wires. Moving the new registers to the middle of their own
nets made it worse (run ``build/eco2_regplace``), and we kept the stage as
it was.

Setup in mode A is not closed. The stage's repair runs in one session with
both corners, where its worst slack (-2.02 ns) lies on other paths than the
five that the one-corner timing shows, so its second repair after routing
does not work on them.

The last build (with the scan input buffer kept first, below) reads
-0.25 ns (TNS -0.89 ns) at the slow corner by the flow's timing and +0.01 ns
of hold at the fast one. Sign-off's extraction, at 1.12 times the
capacitance, reads more::

  FAIL  slack        71 of 72 items passed
        fail setup/func_a/slow_1p08V_125C: -0.51403 ns (at least 0), u_framer.read_q$_DFFE_PN0P_/Q to u_framer.send_next_q[1]$_DFF_PN0_/D; 8 of 11428 endpoints miss, by 2.239 ns in all
  FAIL  clocks       27 of 30 items passed
        fail slew/func_a/typ_1p20V_25C: 734.79 ps (at most 150), u_merge.g_sector[1].start_q[2]$_DFF_PN0_/CLK; 11 of 5641 pins over

The clock slew miss is on the new window registers of the merge. The stage
hangs a new register on a new leaf buffer when no leaf with room lies within
80 um, and 14 such buffers were fed from parent nets up to 720 um away.
Flat timing (``make eco2-flat ECO2_SIGNOFF=build/sig_eco2_slack``, folder
``build/flat_eco2``) shows both misses across the partition edge too::

  FLAT RESULT func_a slow setup WNS -0.876 TNS -5.950 hold WNS 0.018 TNS 0.000
  FLAT RESULT skew func_a slow sinks 19779 (SRAM 36) skew 0.986 variation 1.340 insertion from the pad 5.192 latest late 5.452 (from the source 5.475, 5.749)

Every other mode and corner meets (setup +1.421 ns in mode B, +0.766 ns in
scan shift, hold +0.017 ns or more, skew 0.411 ns at the fast corner), and
the latest skew sinks are ``u_merge.g_sector[*].start_q`` at 5.47 ns against
4.63 ns for their neighbours.

Scan order
~~~~~~~~~~

In the ECO 1 chip the transmit divider's falling-edge flop
(``u_tx_divider.tx_clock_q``) sits in chain 14 between
``u_framer.tx_slice_start_q`` and ``u_merge.g_sector[2].u_fifo.stored_q[5]``.
It loads its predecessor's new bit half a cycle after each rising edge, so
chain 14 has 1,386 scan flops and shifts in 1,385 cycles, the flop can't be
loaded with a bit of its own, and its predecessor's captured bit is lost on
unload. We moved the flop on copies of the ECO 1 chip and ran the scan check
with chain 14 listed at 1,386:

.. list-table::
   :header-rows: 1

   * - Place of the flop in chain 14
     - Scan shift (zero delay)
     - Reason
   * - behind ``tx_slice_start_q`` (ECO 1)
     - pattern seen after 1,385 cycles
     - loads the rising-edge flop's new bit
   * - at the end of the chain
     - pattern seen after 1,385 cycles
     - the same, and the tester sees the copy
   * - ahead of the receive lockup latch
     - pattern seen after 1,385 cycles
     - the same
   * - right after the receive lockup latch
     - 1,386, passes
     - in silicon the latch opens at its root, 23.18 ns into the shift cycle,
       before the flop's falling edge at 24.38 ns, so the flop takes the new bit
   * - at the head, behind the scan input (ECO 2)
     - 1,386, passes
     - loads the bit that the tester drives

The stage turns chain 14 round so that the flop leads it: ``rx_data[14]``
and its pad's buffer (``rebuffer3403``), the flop and the flops behind it,
the receive share and its lockup latch, the rest, ``tx_data[14]``. Three pins
change net. In the first version the flop hung on the pad itself, and
sign-off's electrical check (run ``sig_eco2_slack`` on the build of 22:25)
failed on it::

  fail capacitance/func_a/slow_1p08V_125C: 1 pins over; worst u_pad_rx_data_14.u_cell/p2c 556 fF (at most 511.9)
  fail slew/func_a/slow_1p08V_125C: 1 pins over; worst u_pad_rx_data_14.u_cell/p2c 1.54 ns (at most 1.2)

The buffer that the pad drives now stays first and takes the 2.9 mm wire to
the flop. The flop's scan data pin takes the receive data, which the timer would bound in mode A as an
``rx_clk`` to ``core_clk`` crossing of 8.333 ns against an input delay of
7.5 ns, so the ECO 2 constraints hold that pin static in the functional
modes, as the release holds the partitions' scan inputs.

The ECO 2 scan check counts every chain's scan flops in the chip and
partition netlists and requires one shift cycle for each. On the ECO 1 chip
(``make eco2-scan-old-order``) it fails both ways::

  error: every scan flop must add a shift cycle: chain14 lists 1385 shift cycles for 1386 scan flops
  CHAIN chain14 rx_data[14] -> tx_data[14] length 1386: FAIL, 62 of 128 bits differ (0 unknown, first at bit 0), pattern seen after 1385 cycles

On the ECO 2 chip every chain shifts in as many cycles as it has scan flops
(chain 14 now 1,377, after 9 of its flops were removed with the framer's old
queue)::

  chain14: 1377 scan flops, 1377 shift cycles listed
  CHAIN chain14 rx_data[14] -> tx_data[14] length 1377: 128 bits shifted through
  CHECK PASS scan_shift: 16 chains, longest 1385

Netlist checks
~~~~~~~~~~~~~~

``make eco2-checks`` on the routed ECO 2 netlist with the partition ECO's
routed netlists (folder ``build/checks_eco2``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - reset
     - 5 control outputs known in all 400 cycles after reset
   * - clock switch, seeds 7 and 23, ``rx_clk`` phases 0 and 0.5
     - shortest core clock pulse 4.1665 ns in all four; 298 of 298 and 308
       of 308 records; ``ID`` 0x5C63
   * - scan shift, flops counted
     - 16 chains, every one at its flop count

Targets
~~~~~~~

The goals of ``signoff/mariner_scg_eco2.toml`` were set before the top
patch landed, from the size of change that was planned, and the stage's
figures exceed them. We leave them as they are, so that the sign-off shows
the miss.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Sign-off (``sig_eco2_layout``)
     - Stage's count
   * - cells added (fill left out)
     - at most 1,500
     - 7,164
     - 5,998 from the patch, 1,151 repair, 14 leaf buffers, 1 repair cell
       after routing
   * - cells removed
     - at most 600
     - 6,168
     - 6,108 gates swept, 60 registers
   * - cells moved
     - 0
     - 0
     - 0
   * - cells resized
     - at most 10
     - 1
     - 1 (``rebuffer3519``, for capacitance)
   * - nets rerouted
     - at most 3,000
     - 19,290
     - 12,713

A first count on the build of 22:48 read 411 start cells moved and 368
resized. The repair had named 411 of its buffers like swept cells, and the
frozen figures take a cell by its name. New cells that take a start cell's
name now get the ECO's prefix, and the figures above are from the build
after that.

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1 chip
     - ECO 2 chip
   * - Setup, mode A, slow (chip timing rule)
     - +0.57 ns
     - -0.27 ns (TNS -1.01 ns)
   * - Hold, fast
     - +0.08 ns
     - +0.02 ns
   * - Router and antenna violations
     - 0, 0
     - 0, 0
   * - Chain 14: scan flops, shift cycles
     - 1,386, 1,385
     - 1,377, 1,377

Sign-off runs
~~~~~~~~~~~~~

We ran groups of ``signoff/mariner_scg_eco2.toml``, each into a folder of
its own, on the last build. No whole run of the ECO 2 configuration was
made: DRC, LVS, IR drop, power, equivalence, the RTL check, gate-level
simulation, coverage, mutants, crossings and the levels check have not run
on this layout.

.. list-table::
   :header-rows: 1

   * - Run (``--out``)
     - Groups
     - Result
   * - ``sig_eco2_bench``
     - lock, design, bench
     - all 12 runs of the chip bench pass on the ECO 2 copy
       (``bench_mcells_per_s`` 120, latency 312 and 312 cycles)
   * - ``sig_eco2_slack``
     - parasitics, slack, electrical, clocks
     - parasitics 3 of 3, electrical 28 of 28; slack 71 of 72 and clocks
       27 of 30 fail as above
   * - ``sig_eco2_layout``
     - structure, placement, antenna, frozen, goals
     - structure 7 of 7, placement 3 of 3, antenna 1 of 1, frozen 7 of 7;
       goals 3 of 7 (below)
   * - ``sig_eco2_layout`` on the build of 22:48, which differs from the last
       only in the names of 411 new cells
     - constrained, exceptions, sdc, routing
     - constrained 26 of 26, exceptions 3 of 3, sdc 35 of 35, routing 5 of 5

The hand-off set (``make handoff-eco2``) wrote 23 files (292.8 MB) with its
manifest into ``build/handoff/mariner_scg_eco2``, with the resolved
constraints of each mode at each corner.

What is open
~~~~~~~~~~~~

- Setup in mode A: -0.514 ns at sign-off and -0.876 ns flat on the framer's
  slot choice, from new framer registers placed in the west strip.
- Core skew 0.986 ns against 0.7 ns, and clock slew of 735 ps on the new
  merge window registers, from leaf buffers fed across several hundred um.
- The size goals, which the top patch exceeds about fivefold. The record
  FIFOs' control change reaches every entry, clock gate and head, and the
  cone method copies those cones whole. A smaller change needs a netlist
  patch at the FIFOs' control nets, which the stage cannot find, or a
  placement of the new logic that the ECO does not make.
- The whole sign-off, and with it DRC, LVS, IR drop, power and the
  equivalence of the layout with the patched synthesis.

Closure after the first builds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four changes followed the builds above, each judged by sign-off's slack,
clocks, electrical and parasitics groups on a new stage build (folders
``build/sig_eco2_closure*``):

- The top patch keeps the merge's generate block name, so the FIFO
  registers keep their names without renaming the patched netlist.
- The framer's slot guard is formed from registers (the tick count plus one
  held as a register, the shortest latency registered). Its adder and
  comparators from ``LATENCY`` had put the worst path at -2.18 ns.
- New registers go to the median place of their own scope's registers
  (``eco_place_by_scope``), which took the merge's window registers off the
  clock leaves 720 um away. The slew miss fell from 735 ps to about 200 ps,
  and cleared on one build only.
- The spread is timing-driven, and every cone is copied whole
  (``ECO2_REUSE`` empty). With nets of the ECO 1 chip reused, the framer's
  slot choice ran through release logic placed across the die.

.. list-table::
   :header-rows: 1

   * - Build
     - Setup, mode A, slow
     - Clock slew (150 ps)
     - Worst endpoint
   * - patch of 1fd23c1, data-source placement, reuse (above)
     - -0.514 ns, 8 endpoints
     - 735 ps, 11 pins
     - ``u_framer.send_next_q``
   * - the same patch, scope placement (run ``eco2-chip-closure-1``)
     - -2.181 ns, 16 endpoints
     - passes
     - ``u_framer.send_next_q`` from ``u_regs.latency_half_q``
   * - slot guard from registers (``eco2-chip-closure-2``)
     - -1.301 ns, 33 endpoints
     - 188 ps, 5 pins
     - ``u_framer.due_tick_q`` from ``enabled_q``
   * - timing-driven spread (``eco2-chip-closure-3``)
     - -0.875 ns, 24 endpoints, TNS -7.2 ns
     - 255 ps, 7 pins
     - ``u_framer.send_next_q`` from ``read_q``
   * - every cone whole (``eco2-chip-closure``, committed)
     - -1.072 ns, 12 endpoints, TNS -2.0 ns
     - 216 ps, 5 pins
     - ``u_regs.response_data_q`` from a FIFO's ``stored_q``

The last build's worst path is the ``FIFO_PEAK`` read of a FIFO occupancy,
whose logic the ECO now copies whole and places by the FIFO. The next misses
are ``enabled_q`` to the FIFO heads (-0.19 ns) and the framer's tick count to
its slot choice (-0.14 ns). The clock slew miss is on a new leaf buffer of
sector 3's window pipeline. Electrical and parasitics pass on every build.
The goals were set again from the register comparison by the partition's
rule (``signoff/mariner_scg_eco2.toml``), since the first ones came from an
estimate made before the patch existed. The frozen, goals, DRC, LVS, IR,
power, equivalence and the other groups have not run on the last build.

The chip's part of release 1.2 stays open on these misses
(``signoff/pending``).

Closure, second round
~~~~~~~~~~~~~~~~~~~~~

The paths of the last build above were read cell by cell with their places
(sign-off's ``setup.rpt`` and the stage database). The ``FIFO_PEAK`` read
path ran from a FIFO in the east strip to the register file in the west
strip and crossed between the strips five times: its gates (and the gates
that the repair rebuilt from them) had been pulled to the middle of their
nets, which lies on the partitions, and were legalized to either strip. The
partitions fill the middle of the core from its south channel to its north
one, so each crossing is a wire of 2.2 mm or more through a channel. The
clock slew miss was a leaf net that had taken eleven registers of sector 3's
window pipeline 1,367 um from its new leaf buffer, because no parent net
near them had room under the fanout limit and the rule then preferred the
far leaf.

Changes, each in ``flow/common/eco.tcl`` and called only from the chip's
ECO 2 stage, so that ECO 1 and the partition ECO build as before:

- ``eco_attach_pins`` takes ``new_leaf_first``: a register farther than
  80 um from every leaf with room gets a new leaf buffer from the nearest
  parent with room, however far. Clock slew then passed on every build below.
- ``eco_set_sides``, ``side_place`` and ``eco_keep_sides`` keep a new gate
  out of the partitions' band, in the strip of its endpoints, through the
  refinement and after the spread (a gate the spread took across goes back
  to the median place of its neighbours in its strip; moved to the strip's
  edge instead, 328 gates made a pile that the router took 33 minutes to
  clear).
- ``eco_judge`` ends a trial at global route with the worst paths and the
  congestion (``ECO_JUDGE=1``). Its estimate re-routes the old nets too, and
  read the release path from ``enabled_q`` to the receive FIFO 1.3 ns worse
  than sign-off does on the routed layout, so trials were finally judged by
  whole stage builds and sign-off's groups.
- The repairs close the ends within reach (a setting of the tool's repair,
  kept in ``tools/laypnr/eco_settings.tcl``): the flow's constraints leave
  the path from ``rst_n`` 2.2 ns short, which sign-off's do not (+1.3 ns),
  and the repair had stopped at that end.

Builds of this round (stage at 6 threads, sign-off's slack, clocks,
electrical and parasitics groups where named; the stage's own timing with
the flow's constraints otherwise):

.. list-table::
   :header-rows: 1

   * - Run
     - Placement of new gates
     - Result
   * - ``eco2-chip-closure-4``
     - every gate in the strip of its endpoints, then a vote of its nets
     - sign-off: setup -0.532 ns on 157 endpoints (TNS -33.8 ns), nearly
       all from ``enabled_q`` to the record FIFOs and the framer in the
       east and the release path to the receive FIFO; hold -0.016 ns;
       recovery in shift mode -0.391 ns; slew of the ``test_mode`` pad's
       output 1.533 ns (limit 1.2); clocks pass
   * - ``eco2-chip-closure-5``
     - no strips (the new clock rule only)
     - stage: the ``FIFO_PEAK`` path still crosses five times (-0.36 ns
       by the stage's timing)
   * - ``eco2-chip-closure-6``
     - the strip of all of a gate's sources, else of its endpoints
     - judged at global route: the framer's open count to the merge's late
       count -3.38 ns; stopped
   * - ``eco2-chip-closure-7``
     - no strips, with the repairs' settings above
     - the stage stopped at its capacitance check after the repair after
       routing; the ``FIFO_PEAK`` path -1.29 ns by the stage's timing: the
       same placement as run 5 routed 0.9 ns worse
   * - ``eco2-chip-closure-8``
     - every gate in the strip of its endpoints, repairs' settings
     - detailed routing left 96 violations at the channels' mouths (more
       nets than tracks); extraction refused the layout
   * - ``eco2-chip-closure-9``
     - unanimous endpoints, then the sources' strip
     - 58,390 violations in detailed routing; stopped
   * - ``eco2-chip-closure-10``
     - only gates whose endpoints all lie in one strip get it, the rest
       free
     - sign-off: setup -0.324 ns on 7 endpoints (TNS -1.56 ns),
       ``enabled_q`` to the framer's due tick; hold -0.139 ns between two
       new window registers of sector 3 on different new leaf buffers;
       recovery in shift mode -0.518 ns (``rst_n`` to the transmit divider
       flop, now behind a new fanout buffer of the reset net); slew of the
       ``test_mode`` pad's output 1.604 ns; clocks and parasitics pass

What this round showed: with strips, the ``FIFO_PEAK`` path is gone from the
misses, and setup misses fell from 12 endpoints (-1.072 ns) to 7
(-0.324 ns). Giving every gate a strip makes the enable in the west cross for
each gate that reads it in the east and crowds the channels; leaving free
the gates whose endpoints lie in both strips keeps the routing clean. The
two builds with strips also miss on old nets of the north channel that the
stage did not touch: the ``test_mode`` pad's long output net (coupling from
new wires beside it) and the reset path to the transmit divider flop in
shift mode, whose reset net the repair split behind a ``sg13g2_buf_1``. The
stage sees neither: it times mode A only, and its own extraction of run 10
keeps the pad's output under its limit.

Three more changes then went at what run 10 missed, each opt-in in
``flow/common/eco.tcl`` and set by the chip's ECO 2 stage only (ECO 1's stage
and the partition ECO's stage, run again with the final file, wrote their
DEFs byte for byte as before, md5 e854aa54 and 38b12119):

- The repair after routing mends hold as well as setup, with the stage's
  50 ps hold margin, and the fast corner reads the routed extraction at 0.88
  times its capacitance (sign-off's factor); until then it kept the
  placement's estimate after routing.
- After routing, a driver over its slew limit gets a buffer, and so does an
  input pad whose output net spans over 2 mm and feeds no clock pin. The
  ``test_mode`` pad's net (2.3 mm, the only one of the chip's) is held
  constant by case analysis in every mode, so the stage's timing gives it no
  slew, while sign-off judges it.
- A new register's reset pin joins only reset leaves that the ECO made
  (``own_reset_leaves``): on an old leaf, the repair split the net behind a
  ``sg13g2_buf_1``, and the transmit divider flop's reset path in shift mode,
  which the stage does not time, missed recovery by 0.52 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Sign-off groups
   * - ``eco2-chip-closure-11``
     - run 10 with hold repaired after routing (255 hold buffers) and the
       slew check after routing
     - setup -0.373 ns on 10 endpoints, hold -0.065 ns (fast corner),
       recovery in shift mode -0.522 ns, pad output slew 1.613 ns
   * - ``eco2-chip-closure-12``
     - run 11 with the new reset leaves
     - setup -0.049 ns on 3 endpoints (TNS -0.137 ns), ``enabled_q`` to a
       FIFO head; recovery in shift mode -0.023 ns; hold -0.090 ns between
       sector 3's window registers ``pipe_q[5]`` and ``pipe_q[8]`` (fast
       corner); the ``test_mode`` net: 1.553 ns at the pad and 2.706 ns
       (limit 2.507) at a mux select
   * - ``eco2-chip-closure-13``
     - run 12 with the fast corner's routed parasitics and a buffer after
       input pads whose output net spans over 2 mm (the ``test_mode`` pad)
     - not reached: with the pad's net taken up for the buffer, the router
       left 16 shorts at the pad's pin (the release routed its pad feeds in
       a step of its own), and extraction refused the layout

   * - ``eco2-chip-closure-14``
     - run 12 with the fast corner reading the routed extraction (the pad
       rule off)
     - hold passes (+0.058 ns) and clocks pass (clock slew 84 ps); setup
       -0.045 ns on 4 endpoints (TNS -0.138 ns), the ``FIFO_PEAK`` read of
       sector 0's FIFO occupancy; recovery in shift mode -0.037 ns; the
       ``test_mode`` net: 1.559 ns at the pad and 2.58 ns at the mux select

Run 14's misses were small but three: setup on the ``FIFO_PEAK`` read
(-0.045 ns), recovery of the transmit divider flop in shift mode
(-0.037 ns), which the stage does not time, and the ``test_mode`` pad's
output net, which the stage can neither see nor, so far, buffer. A second
stage run with the committed scripts of run 12 wrote its DEF byte for byte
(md5 3a3a9a3b), so the stage repeats at 6 threads. Each run of the stage
takes 35 to 40 minutes at 6 threads, most of it in the first detailed route,
and the same placement routed up to 0.9 ns apart on the paths that cross
between the strips (runs 5 and 7).

Flat timing of run 14 (``make eco2-flat`` with that build's sign-off
parasitics) misses more than the chip's own run: mode A setup -0.320 ns at
the slow corner (TNS -6.47 ns), shift mode -0.116 ns, and core skew 1.046 ns
against 0.7 ns (1.401 ns with variation). The 23 latest sinks (5.65 ns
against 4.61 ns for the earliest) are the merge's new window registers of
sector 3: every parent net near them was at the fanout limit, so their new
leaf buffers hang on parents 2.6 to 3.0 mm away. The rule that cured their
clock slew thus costs insertion delay.

Run 15 (``eco2-chip-closure-15``, committed) hangs such a register's new leaf buffer on a leaf net
with room within 400 um when the nearest parent with room is farther
(``far_parent`` of ``eco_attach_pins``, one buffer deeper; four of the 21
new leaf buffers), and no new leaf buffer now hangs on a parent more than
466 um away:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
   * - Setup, mode A, slow (sign-off)
     - -0.045 ns, 4 endpoints
     - -0.212 ns, 10 endpoints
   * - Recovery, shift mode, slow
     - -0.037 ns
     - passes
   * - Hold, every mode and corner
     - +0.058 ns
     - +0.109 ns
   * - ``test_mode`` net slew (slow)
     - 1.559 ns at the pad, 2.58 ns at a mux select
     - 1.504 ns at the pad
   * - Flat setup, mode A, slow
     - -0.320 ns
     - -0.601 ns
   * - Flat core skew (limit 0.7 ns)
     - 1.046 ns, 1.401 ns with variation
     - 0.381 ns, 0.622 ns with variation

Run 15 is kept for its clock tree: skew, hold and recovery pass, flat and at
the chip. Its setup misses are ``enabled_q`` to the framer's due tick
(-0.212 ns), sector 0's and 1's new window pipelines, whose registers now
sit one buffer deeper (-0.203 ns), the framer's ``due_seen_q`` (-0.134 ns)
and one ``FIFO_PEAK`` read (-0.064 ns).

The picture of run 15 (``doc/images/mariner_scg_eco2.png``) shows where the
wires between the strips went: the north channel and the channels between
partitions 1 and 2 and partitions 2 and 3 are full, and the south channel is
nearly empty. The ``test_mode`` pad's output net runs along the north
channel.

Closure, third round
~~~~~~~~~~~~~~~~~~~~

This round ran on a new machine, from the committed files alone: the
partition, the partition ECO, the chip and the ECO 1 chip were built again
(the partition ECO's and ECO 1's DEFs byte for byte as before, md5 38b12119
and e854aa54), and the ECO 2 chip from them.

**A cone list that repeats.** The register comparison of the two top
syntheses gave a different list of failing points on each run
(``runs/release-1.2-attempt.rst``), so the ECO 2 stage could not be rebuilt
from a clean clone. The cone script now proves the list itself
(``--prove``): registers, pads, partition pins and ports are paired by name,
and every endpoint of both netlists is compared by its combinational cone
with those outputs as free inputs. Cones that are the same gate for gate
(buffers and double inversions taken out) are equal; the rest go one query
each to the SMT solver z3, which must answer sat or unsat. On the ECO 1 and
ECO 2 top syntheses (md5 13de39fb, 23a8f891), in 10 s::

  endpoints changed 1141
  endpoints removed 180
  proof: endpoints paired 17144
  proof: equal gate for gate 15991
  proof: proved equal by the solver 477
  proof: proved different 676

On the partition ECO's pair the proof gives byte for byte the edits that the
comparison gave. ``make eco-cones-test`` (in CI) builds two small netlists
where a register's input differs only when 20 inputs are all 1, which the
script's 512 random patterns miss: the proof lists it and passes a cone of
another structure that is equal, and the script fails without a solver or on
an answer that is neither sat nor unsat.

The ECO 2 chip built from that list (run ``eco2-chip-closure-16a``) wrote
the committed frozen list unchanged and gave sign-off's figures of run 15
exactly: setup -0.212 ns on 10 endpoints, the ``test_mode`` pad slew
1.504 ns.

**Why the stage's repair did not close setup.** We timed the failing
endpoints of run 16a with the stage's extraction and with sign-off's
(``build/sig_e2a/parasitics``). The window pipeline's path ``pipe_q[1]`` to
``pipe_q[4]`` read +0.905 ns with the stage's and -0.242 ns with sign-off's.
The capacitance of its long net (``eco2_n10574``) was the same (0.310 and
0.316 pF), but its resistance was 1.03 kohm against 3.98: the platform's RC
settings, which the stage sources for placement, give the vias 2 ohm, and
sign-off's extraction takes the technology LEF's 20 ohm (Via1 to Via4). The
stage's extraction after routing now sets the cut layers to the LEF's values
first (``eco_lef_vias``, chip ECO 2 only), so its repair after routing sees
the long nets as sign-off does.

**The ``test_mode`` net.** Its coupling rose from 0.128 pF on the ECO 1
chip to 0.394 pF, from new nets on both neighbouring Metal5 tracks along
the north edge (``net22867`` at y 3318.0 and ``net17442`` at 3318.84 beside
its run at 3318.42, and three more along its run at 3305.82). While the ECO
routes, routing obstructions now cover the two tracks on each side of every
Metal5 run over 300 um of a net that an input pad drives (only the
``test_mode`` net has one); the stage takes them out before it saves. A
first try took the global router's Metal5 capacity away over those runs
instead (run ``eco2-chip-closure-16b``, stopped): its first detailed route
left 47,511 violations, about a third more than usual (35,974 on run 16a),
and we did not wait for it.

**The strip of a gate.** Each new gate is kept to the strip of its
endpoints. The strips were judged before the new registers moved to their
scope's registers, from their first places by their data sources, so the
window pipeline's AND gate of sector 0 (``eco2_g5326``) kept to the west
strip (x 520 um) while both its registers stood in the east (x 2,830 um),
and its path crossed the die twice. The strips are now judged after the
registers are placed.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, mode A, slow (sign-off)
     - ``test_mode`` slew
     - Hold
   * - ``eco2-chip-closure-16a``
     - run 15's scripts with the proved cone list
     - -0.212 ns, 10 endpoints
     - 1.504 ns (limit 1.2)
     - +0.109 ns
   * - ``eco2-chip-closure-16``
     - LEF via resistance in the stage's extraction, obstructions beside
       the pad net
     - -0.047 ns, 1 endpoint (``pipe_q[1]`` to ``pipe_q[4]``)
     - passes
     - +0.127 ns
   * - ``eco2-chip-closure-17``
     - strips judged after the registers' places
     - -0.0065 ns, 1 endpoint (``enabled_q`` to ``u_rx_fifo.read_word_q[10]``)
     - passes
     - +0.101 ns

   * - ``eco2-chip-closure-18``
     - start cells grown on late register-to-register paths
     - not reached: two of the six grown inverters ended past their row's
       end, and the stage's placement check stopped it
     -
     -
   * - ``eco2-chip-closure-19``
     - a cell grows only inside its row
     - +0.124 ns
     - passes
     - +0.101 ns

Every run passes sign-off's parasitics and clock groups. Run 17's miss lies
on a path of start cells only (the release's receive FIFO read, with five
hold delay cells), which the repair after routing holds. The stage now grows
start cells in place on such register-to-register paths while their
endpoint is below 0.05 ns, at most 8 of them (the goal allows 10 resized),
each time the one that gains most, and only where every path through it
keeps 0.05 ns of hold (``eco_grow_on_late_paths``).

In run 19 four release inverters of the receive FIFO's read path
(``rebuffer3452``, ``3453``, ``3454``, ``3456``) grew from ``inv_8`` to
``inv_16`` in place, which took the stage's slack at
``u_rx_fifo.read_word_q[10]`` from -0.084 ns to -0.001 ns; the stage's
timing reads that path about 0.15 ns worse than sign-off, which read the
chip's worst setup +0.124 ns after it. The stage reports 4 cells resized
(goal at most 10), none moved, 14,580 nets rerouted. The frozen list that it
writes is the committed one. The sign-off groups of run 19
(``build/sig_e2r19``)::

  PASS  parasitics   3 of 3 items passed
  PASS  clocks       30 of 30 items passed
  figures: period_ns=8.333 setup_slack_ns=0.12385 hold_slack_ns=0.10129

and slack and electrical passed every item but the pending rows for their
old misses, which are removed.

**Own scripts on run 19.** ``make eco2-checks`` passes (reset: 5 control
outputs known in all 400 cycles; clock switch with seeds 7 and 23 at
``rx_clk`` phases 0 and 0.5: shortest core clock pulse 4.1665 ns, 298 of
298 and 308 of 308 records, ``ID`` 0x5C63; scan shift: 16 chains, each at
its flop count, chain 14 at 1,377). ``make eco2-scan-old-order`` rejects the
ECO 1 order both ways. ``make handoff-eco2`` wrote the third view set (23 files, 305.2 MB, with its
manifest).
Flat timing (``make eco2-flat ECO2_SIGNOFF=build/sig_e2r19``) fails::

  FLAT RESULT func_a slow setup WNS -0.039 TNS -0.097 hold WNS 0.221 TNS 0.000
  FLAT RESULT func_a fast setup WNS 3.126 TNS 0.000 hold WNS 0.064 TNS 0.000
  FLAT RESULT func_b slow setup WNS 1.225 TNS 0.000 hold WNS 0.221 TNS 0.000
  FLAT RESULT shift slow setup WNS 0.623 TNS 0.000 hold WNS 0.301 TNS 0.000
  FLAT RESULT shift fast setup WNS 2.737 TNS 0.000 hold WNS 0.091 TNS 0.000
  FLAT RESULT skew func_a slow sinks 19789 (SRAM 36) skew 0.351 variation 0.590 insertion from the pad 4.550 latest late 4.777 (from the source 4.833, 5.075)

The four misses are ``enabled_q`` to ``u_rx_fifo.read_word_q[10]``,
``[0]`` and ``[5]`` (-0.04 to -0.01 ns) and the framer's ``choice_q[1]``
(-0.03 ns); the stage's own timing had read the first at -0.001 ns and the
last at -0.068 ns, close to flat, while the chip's sign-off with the
partition views reads +0.124 ns. We timed ``enabled_q`` to
``read_word_q[10]`` on the ECO 1 and the ECO 2 chip with the flow's own
extraction: +0.568 ns and +0.171 ns. The ECO 2 chip loses it in three
places: the launch clock arrives 0.164 ns later (new registers on
``enabled_q``'s clock leaf), a buffer that the repair put between
``enabled_q`` and its release load adds 0.123 ns (the new cones' loads
stay on the register's output), and the release net ``_08222_`` carries
0.320 pF against 0.257 pF (new wires beside it), which slows the buffer
after it by 0.088 ns. The capture clock arrives 0.183 ns later, which
gives some back. The next step is to keep new loads off the output and the
clock leaf of start registers that launch paths with little slack, or to
hang the new cones' loads on a buffer of their own, rather than to grow
more start cells. This stays open (``signoff/pending``, ``eco2-flat``).

**Supplies.** The whole sign-off of run 19's build failed the grid check::

  FAIL  grid         10 of 11 items passed
        fail pins: 201416 supply pins are on no net of their kind (global_connect ties cells that were added late): ECO1_FILL_101_287/VDD, ...

The stage reads the ECO 1 chip's DEF, whose supply nets connect every cell by
a wildcard, but it held no supply rules, so the DEF it wrote listed the
start's supply pins one by one and left the fill and new cells off. The
stage now applies the chip's supply rules (``supply_nets.tcl``) once the last
cell stands. Applied at its start instead (run ``eco2-chip-closure-20``),
the rules changed the stage's sweep and repair (8,577 cells from the patch
against 9,135, the receive FIFO path at -0.141 ns by the stage's timing), so
that build was not used. Applied at the end (run ``eco2-chip-closure-21``),
the DEF's components and routed nets are those of run 19 unchanged (their
sections compared by md5), and the supply nets connect every cell again.
The sign-off group figures of run 19 therefore stand for run 21's layout.

**Whole sign-off of run 21.** ``signoff run signoff/mariner_scg_eco2.toml
-j 14`` on the build of run 21 (folder ``build/signoff/mariner_scg_eco2``,
started 22:24), read at 23:40 while it was still running::

  PASS  lock, size, design, structure, placement, antenna, crossings, frozen,
        equiv, rtl, parasitics, electrical, slack (72 of 72), corners, grid,
        constrained, exceptions, clocks, sdc, bench (18 of 18), macros,
        coverage, routing, gatesim (24 of 24)
  ERROR lvs          24 of 25 items passed
        error inside/scg_sector: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
  FAIL  mutants      16 of 17 items passed
        fail keep/scg_clock_gate: the design has 0 instances of this module

The LVS error comes from the order of our runs on this machine: the
partition ECO's own sign-off had not been run in this build folder, and
``make signoff`` runs it before the ECO 2 chip's for this reason (it was
started at 23:29 beside this one). The mutant check refuses the generated
keep list, which names ``scg_clock_gate``; the ECO 1 configuration names it
too and passes, and we have not found why the ECO 2 chip's draw holds no
instance of it (``signoff/pending``). DRC, power, IR drop, goals, faults and
the levels check had not reported when this was written. The chip's part of
release 1.2 is not signed off.
