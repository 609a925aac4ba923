# Mariner-SCG

Mariner-SCG is the seed cluster gatherer of an endcap calorimeter trigger, in
IHP SG13G2. Every 4,096 core cycles it takes one time slice of 4,096
compressed cell energies (four sectors of 32 x 32 bins), finds each cell above
its threshold that is a local maximum of its 3x3 neighborhood, and sends one
32-bit record per cluster (address, 12-bit sum, neighbor mask) after a
latency set in a register. The core runs at 120 MHz in mode A and 80 MHz in
mode B. The chip is a pad ring around four hardened `scg_sector` partitions
stacked north to south, with the receive logic in a west strip and the record
FIFOs and framer in an east strip. The specification is
[doc/specification.rst](doc/specification.rst), and the ports and registers
are in [doc/interface.rst](doc/interface.rst).

![Routed chip, ECO 3 on the release 1.2 chip (run eco3-chip-1, commit e9bf166)](doc/images/mariner_scg_eco3.png)

The layout of release 1.0 (commit 1bcf4d2) is [doc/images/mariner_scg.png](doc/images/mariner_scg.png),
and that of release 1.1 (commit dc4eb84) [doc/images/mariner_scg_eco1.png](doc/images/mariner_scg_eco1.png).
The chip ECO 2 build of run `eco2-chip-closure-22` (picture written by
`make eco2`) is [doc/images/mariner_scg_eco2.png](doc/images/mariner_scg_eco2.png):
the wires between the west and east strips fill the north channel and the
channel between partitions 1 and 2, and leave the south channel nearly empty.

## Status

ECO 3 mends two faults of the release 1.2 top on its routed chip
(`runs/eco3.rst`, `make eco3`, `signoff/mariner_scg_eco3.toml`). The
register block, which only `rst_n` resets, now takes each signal that a core
reset clears asynchronously (the partitions' reset state, `cfg_ack`, the
core reset itself for counter and `FIFO_PEAK` reads) through one register of
its own, and its counters are in the core reset domain, so a core reset at
any point of the core cycle ends a threshold access refused. Reads that the
SPI port answers itself (`ID`, `CONTROL`, `STATUS`, 0x11 to 0x7F) flag busy
0 during a fill. `ID` stays 0x5C63. On run `eco3-chip-1` (commit e9bf166):
sign-off's slack, clocks, electrical, parasitics and frozen groups and the
ECO goals pass (setup +0.288 ns in mode A, hold +0.096 ns; 1,541 cells
added, 1,589 removed, 2 resized, none moved, 4,067 nets rerouted), flat
timing passes (mode A setup +0.062 ns, core skew 0.361 ns), the netlist
checks pass, and the chip bench passes its 12 runs. A check on the chip's
gate netlist with delays of up to 1.0 ns on every branch of the core reset
(`make check-reset-cut`, `doc/checks.rst`) cuts 512 fills at points over the
core cycle: all end refused on ECO 3, while on the ECO 2 chip 68 leave the
partition request high and the next threshold access hangs
(`make eco3-reset-cut-old` requires that failure). Its whole sign-off is in
`runs/eco3.rst`. Its whole sign-off on that build
(`signoff run signoff/mariner_scg_eco3.toml --record`, after the partition
ECO's release sign-off in the same folder) gives **SIGNOFF PASS**
`mariner_scg_eco3` (31 checks): DRC and LVS clean, IR drop 0.25%,
97.32 mW, figures recorded in `runs/signoff.csv`. It was not run with the
release bars.

Release 1.2 is signed off: every one of its five configurations gave
**SIGNOFF PASS** with the release bars on the same layouts (see the last
item of this list for how). It fixes the short-slice error path, where a
partition could send a record with another slice's data (`drop_hazard`, and
a 2-bit tag that wraps after four slices) and the framer could skip windows
silently, send a record in another slice's window or lose a slot's second
word. The rules were written into the specification first (Short slices,
Merge and framer, the register map with `SKIPS` at 0x10 and `ID` 0x5C63, and
doc/interface.rst's tables) and reviewed before the RTL was written (design
review E2-1 to E2-11). The change is made as ECO 2 at both levels, from
patches in `eco/eco2/` applied to copies, so releases 1.0 and 1.1 still build
and sign off from this checkout.

- The partition's part (`make eco2-sector`, `signoff/scg_sector_eco2.toml`)
  passes every check of its configuration in a whole run with the release
  bars except the record check, whose three missing figures were recorded
  afterwards (run `eco2-sector-whole`): setup +0.271 ns in mode A, hold
  +0.056 ns, 8,484 cells added and 4,880 removed against goals of 15,800 and
  7,815, no start cell moved, DRC, LVS and IR drop clean, mutants 27 of 30.
- The chip's part (`make eco2`, `signoff/mariner_scg_eco2.toml`) rebuilds
  the same way from a clean checkout: the cone script proves its list of
  changed endpoints with an SMT solver. On the build of run
  `eco2-chip-closure-22` (commit 16048cc) sign-off's slack, electrical,
  clock and parasitics groups pass (setup +0.237 ns in mode A, hold
  +0.096 ns), and flat timing of both levels passes every mode and corner
  (mode A setup +0.021 ns, core skew 0.348 ns). The mutant check on the
  regenerated keep list passed every item of its draw, with six survivors
  (`runs/eco2.rst`, Closure, fourth round). The whole sign-off of run
  `eco2-chip-closure-21` (the layout before the fourth round) passed 26
  groups with power and static IR drop; LVS stopped on the partition, whose
  own sign-off had not been run in that build folder, and DRC, goals and the
  levels check had not reported when that session ended. The chip's part is
  signed off only by the release run below.
- The release run of release 1.2 on commit 40533e7 (`runs/release-1.2.rst`,
  from a clean clone, started 03:01) gave **SIGNOFF PASS** for
  `scg_sector`, `scg_sector_eco2`, `mariner_scg` and `mariner_scg_eco1`,
  with flat timing of the release and ECO 1 chips and the netlist checks of
  all three chips passing, and the five layouts byte for byte as in the
  working builds. The ECO 2 chip's sign-off had not ended when that session
  did. It was run again to its end from commit 58c0b6c, which has the same
  inputs as 40533e7, on the five layouts rebuilt byte for byte, after the
  partition ECO's release sign-off in the same build folder:
  **SIGNOFF PASS** `mariner_scg_eco2` (32 checks), setup +0.237 ns, hold
  +0.096 ns, DRC and LVS clean, IR drop 0.26%, 97.28 mW, 8,596 cells added
  and 6,577 removed; its flat timing and hand-off set pass. So release 1.2
  is signed off by these runs together, not by one `make signoff`.
- The first release run of release 1.2 (commit 4b6c35d, from a clean clone,
  `runs/release-1.2-attempt.rst`) did not pass. `scg_sector`,
  `scg_sector_eco2` and `mariner_scg` gave SIGNOFF PASS, and the partition
  ECO and ECO 1 layouts came out byte for byte as before. The ECO 2 chip was
  not built: the register comparison of the ECO 1 and ECO 2 top syntheses,
  which the cone script needs complete, found 927 failing points and listed
  473, and on the same two netlists it found 1,864, 253 and 733 in three
  more runs. The cone list is now proved instead (`runs/eco2.rst`, Closure,
  third round). The ECO 1 chip's sign-off had not ended when that run was
  written up.

The record of ECO 2 is `runs/eco2.rst`, with `runs/chip-bench-eco2.rst`,
`runs/chip-test-gaps.rst` and `runs/eco2-sector-mutants.rst` for the tests.

Release 1.1 is release 1.0 with ECO 1, at commit dc4eb84. The ECO adds
the `FIFO_PEAK` register at core address 0x07 (the largest sector FIFO
occupancy since the last read, and the sector that reached it) and moves `ID`
to 0x5C62. It was made as a scripted stage on the routed release database, not
by a new run of the chip flow, and has a sign-off configuration of its own
(`signoff/mariner_scg_eco1.toml`) with the chip's limits, a frozen table and
its own targets. The release's RTL, scripts and stages are unchanged, and
`make signoff` rebuilds release 1.0 and the ECO from the same checkout. The
ECO is described in [flow/mariner_scg/README.rst](flow/mariner_scg/README.rst)
and its run record is `runs/eco1.rst`.

The release 1.1 run (`runs/release-1.1.rst`) cloned commit dc4eb84 into an
empty folder and ran `make signoff SIGNOFF_FLAGS=--release` once, in 110
minutes. It rebuilt release 1.0 and made the ECO on it, and gave **SIGNOFF
PASS** with the release bars for `scg_sector` (30 checks), `mariner_scg`
(31 checks, every figure within 2% of release 1.0's record) and
`mariner_scg_eco1` (32 checks, its goals and frozen table included), in all
three modes at the slow and fast corners with DRC and LVS. Flat timing, the
netlist checks of both chips and both hand-off view sets passed. Later
commits add documents and run records only.

Release 1.0 is the design at commit 1bcf4d2. Its release run
(`runs/release-1.0.rst`) cloned that commit into an empty folder and ran
`make signoff SIGNOFF_FLAGS=--release` once. It gave **SIGNOFF PASS** for
`scg_sector` (30 checks) and for `mariner_scg` (31 checks), in all three modes
at the slow and fast corners with DRC and LVS, and every project script
passed. The run took 105 minutes.

The figures below are from the release 1.0 run unless the run column names
another. The ECO's own figures follow them.

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, mode A | 8.333 ns | setup slack: partition +0.354 ns, chip +0.604 ns | `release-1.0` |
| Core clock, mode B | 12.5 ns | partition +2.223 ns, chip +1.579 ns | `release-1.0` |
| Scan shift, 40 ns with the tester budgets | 0 ns | partition +12.398 ns, chip +0.972 ns (`tx_clk` included) | `release-1.0` |
| Hold, every mode and corner | 0 ns | partition +0.058 ns, chip +0.097 ns | `release-1.0` |
| Flat timing of both levels, every mode and corner | 0 ns | setup +0.245 ns, hold +0.067 ns | `release-1.0` |
| Core skew, all registers and 36 SRAM clock pins | 0.7 ns | 0.240 ns (0.540 ns with 5% OCV) in both modes | `release-1.0` |
| Core insertion from either pad | 6.0 ns | 4.56 ns mode A, 4.64 ns mode B (4.86 and 4.94 ns from the clock source) | `release-1.0` |
| Partition utilization | 52% | 52.0% | `sector-chain-ends-and-size` |
| Channels between partitions | 40 um | 37.80 um, no cells | `chip_floorplan_1`, `scripts/check_floorplan.py` |
| Static IR drop per level | 1.5% | partition 0.031%, chip 0.246% (VDD) | `release-1.0` |
| Die area at RTL freeze | partition 1,443,000 um2, chip 12,650,000 um2 | 1,442,279 and 12,646,032 um2 | `release-1.0` |
| Metal and device density, chip | kit rules | every rule of the kit's density deck passes | `release-1.0` |
| Partition layers | Metal1 to Metal5, grid Metal5 and TopMetal1 | as required | `release-1.0` (routing) |
| Cluster path | 12 cycles | 12 | partition bench, `cluster_path` |
| Throughput, mode A | 120 Mcells/s | 120.00 | chip bench, `workload` |
| Shortest core clock pulse in a switch A to B to A | 4.1 ns | 4.1665 ns on the routed chip netlist with two seeds and two `rx_clk` phases, all records after the switches | `release-1.0` |
| Slice latency, modes A and B | equal | 312 and 312 core cycles | chip bench, `mode_b`, in `release-1.0` |
| Line and branch coverage | 90% | partition 99.1% and 98.7%, chip 99.0% and 98.6% | `release-1.0` |
| Mutants caught, all and control logic | 26 of 30, 14 of 20 | partition 27 and 18, chip 26 and 19 | `release-1.0` |
| Power, workload in mode A | none | partition 16.8 mW, chip 93.6 mW (typical corner) | `release-1.0` |
| Partition cells | 32,000 | 26,312 synthesized, 30,245 routed | `sector-synth-engines` |

### ECO 1 figures

| Target | Goal or limit | ECO 1 | Run |
| --- | --- | --- | --- |
| Cells added (fill left out) | at most 870 | 690 | `eco1`, `release-1.1` |
| Cells removed | at most 424 | 119, all gates of the old cones | `eco1` |
| Start cells moved, resized | 0, at most 10 | 0, 0 | `eco1` |
| Nets rerouted | at most 2,000 | 1,296 | `eco1` |
| Setup, every mode at slow and fast | 0 ns | +0.517 ns in mode A slow (release 1.0: +0.604 ns) | `release-1.1` |
| Hold, every mode and corner | 0 ns | +0.102 ns (release 1.0: +0.097 ns) | `release-1.1` |
| Flat timing of both levels | 0 ns | setup +0.245 ns, hold +0.067 ns | `release-1.1` |
| Mutants of the changed modules, all and control | 26 of 30, 14 of 20 | 28 and 15 | `release-1.1` |
| DRC, LVS, static IR drop | clean, clean, 1.5% | clean, clean, 0.253% (VDD) | `release-1.1` |
| Power, workload in mode A | none | 93.3 mW (typical corner) | `release-1.1` |

### ECO 2 figures (release 1.2)

| Target | Goal or limit | Partition ECO 2 | Chip ECO 2 (run `eco2-chip-closure-22`) | Run |
| --- | --- | --- | --- | --- |
| Setup, mode A, slow | 0 ns | +0.271 ns (release: +0.354 ns) | +0.237 ns | `eco2-sector-whole`, `eco2-chip-closure-22` |
| Recovery, shift mode, slow | 0 ns | passes | passes | `eco2-sector-whole`, `eco2-chip-closure-22` |
| Hold, every mode and corner | 0 ns | +0.056 ns (release: +0.058 ns) | +0.096 ns | `eco2-sector-whole`, `eco2-chip-closure-22` |
| Clock slew | 150 ps | passes | passes | `eco2-sector-whole`, `eco2-chip-closure-22` |
| Slew, every pin | Liberty limits | passes | passes | `eco2-sector-whole`, `eco2-chip-closure-22` |
| Flat timing: setup, core skew | 0 ns, 0.7 ns | | +0.021 ns, 0.348 ns | `eco2-chip-closure-22` |
| Cells added, removed (fill left out) | partition 15,800 and 7,815, chip 13,400 and 8,800 | 8,484, 4,880 | 8,596, 6,577 | `release-1.2` |
| Start cells moved, resized | 0, at most 10 | 0, 0 | 0, 2 | `eco2-sector-whole`, `eco2-chip-closure-22` |
| Nets rerouted | partition 23,600, chip 26,800 | 15,489 | 22,383 | `release-1.2` |
| Mutants, all and control | 26 of 30, 14 of 20 | 27 and 19 | every draw item passes, 6 survivors | `eco2-sector-mutants`, `eco2-chip-mutants-visible` |
| Chip bench on the ECO 2 copy | 12 runs | | 12 pass | `sig_eco2_bench3` (`runs/chip-bench-eco2.rst`) |
| DRC, LVS, static IR drop | clean, clean, 1.5% | clean, clean, pass | clean, clean, 0.26% (VDD) | `eco2-sector-whole`, `release-1.2` |
| Power, workload in mode A | none | 17.43 mW | 97.28 mW (typical corner) | `release-1.2` |

### What was closed in this round

- Specification of release 1.2 for short slices at both levels, reviewed
  before the RTL (E2-1 to E2-10), and a fault that the partition bench found
  in the first ECO 2 RTL (E2-11). The partition drops every candidate of
  slice n still inside it when slice n + 2 starts, flags each once on
  `stat_drop` and abandons an unsent slice end; the merge tags each record
  with its own slice's window from a per-sector map of partition halves; the
  framer holds two waiting windows, counts skipped starts in `SKIPS`, starts
  no slot that would end after the next window is due, and drops dead heads
  at every edge.
- The partition's part of ECO 2 is signed off as above. The partition
  bench's `drop_hazard` passes on the patched copy and `drop_stress` drops
  candidates in every stage (queued, loaded, reading, adder tree, record
  register and record buffer), each checked against the model.
- The chip bench's `overflow` run covers skipped windows, late records
  across slice n + 2 in every sector, slices shorter than four words, a
  window due in the middle of a slot and recovery to full slices, with
  `DROPS`, `SKIPS`, `LATE` and the window count read over SPI.
- The test gaps of release 1.1 (design review G-1 to G-6): the `FIFO_PEAK`
  tie, the reads around a rising enable, the first access after each reset,
  four of ECO 1's seven mutant survivors caught, and the reasons for those
  that stay.
- The falling-edge `tx_clk` divider flop leads chain 14 in ECO 2, and the
  ECO 2 scan check counts one shift cycle for each scan flop (it fails on the
  ECO 1 order).
- Chip ECO 2 closure, second round (`runs/eco2.rst`): new gates whose
  endpoints all lie in one strip keep to it, which took the `FIFO_PEAK` read
  path (five crossings between the strips) off the misses; new registers
  far from a clock leaf with room get a leaf buffer of their own (clock slew
  216 ps to 86 ps), on a nearby leaf one buffer deeper where the nearest
  parent with room is over 400 um away (flat core skew 1.046 ns to
  0.381 ns); hold is repaired after routing on the routed extraction of both
  corners (hold passes); new reset pins get reset leaves of their own
  (recovery in shift mode -0.52 ns to passing). Setup went from -1.072 ns on
  12 endpoints to -0.212 ns on 10 (-0.045 ns on 4 in run 14, before the
  leaf rule). ECO 1's and the partition ECO's stages, run again with the
  changed shared procedures, wrote their DEFs byte for byte.

- Chip ECO 2 closure, third round (`runs/eco2.rst`): the changed endpoints
  are proved by cone with the SMT solver z3, so the ECO 2 chip rebuilds the
  same from a clean checkout; the stage's extraction after routing takes the
  technology LEF's via resistance, as sign-off's does (its repair had read a
  long new net at a quarter of sign-off's resistance); new Metal5 wires keep
  two tracks off the `test_mode` pad's net while the ECO routes; a new
  gate's strip is judged after the new registers are placed; and start cells
  on late register-to-register paths grow in place (4 cells). Setup went
  from -0.212 ns on 10 endpoints to +0.124 ns, and the pad slew miss
  (1.504 ns against 1.2) is gone.

### What was closed in release 1.1

- ECO 1 (`FIFO_PEAK`, `ID` 0x5C62) as a scripted stage on the routed release
  database, with its own sign-off configuration, targets, netlist checks, flat
  timing and hand-off view set (`runs/eco1.rst`).
- Design review F-1: the drop path is covered by the partition's
  `drop_stress` run and the chip's `overflow` run, which counts `DROPS`. F-2:
  the contention delay is proved at D = 2 edges in full slices, and both
  benches have a `worst_contention` run at `LATENCY` 524. F-3: each level's
  hand-off has a constraint file per mode and corner with the port budgets
  resolved, read back in a timer session with nothing else sourced
  (`doc/integration.rst`).
- CI also runs the ECO's bench on the patched copy and the ECO's synthesis,
  register comparison and cone edits.

### RTL freeze

The RTL is frozen at commit dbe87d9, the last change being the test-mode
selection at the `tx_clk` pad that flat timing called for. Later RTL changes
need a reason from a report, a review or a failing test.

| Level | Standard cells | Standard-cell area | Macro area | Core | Die | Run |
| --- | --- | --- | --- | --- | --- | --- |
| `scg_sector` | 30,245 | 463,523 um2 | 275,392 um2 (4 banks, 1 threshold RAM) | 2,146.08 x 661.50 um at 52.0% | 2,155.68 x 669.06 um | `sector-chain-ends-and-size` |
| `mariner_scg` top | 19,737 (13,532 synthesized) | 526,394 um2 | 5,769,117 um2 (4 partitions) | 2,635.68 x 2,918.16 um | 3,416 x 3,702 um, with the pad ring, strips and 40 um channels | `chip-signoff-whole` |

The top figures leave out 460 partition diodes, the pads, the fill and the
decap cells. The chip holds about 140,700 cells with its four partitions,
against the plan's 78,000, because `ENGINES` is 4 (see below).

### Open

- ECO 3's mutant draw passes 17 of 17 items with four survivors:
  `test_mode` stuck at 0 on the SPI frame reset mux and inverted at
  partition 3 (no bench run enters test mode), and two `cfg_addr_q`
  conditions of `scg_regs` (`DECODE` and the `THR_FILL` read), which change
  `cfg_addr` while no partition holds a request, as in ECO 1's draw.
- No ECO script or patch is retired by ECO 3: it is made on the ECO 2 chip,
  so ECO 1 and both parts of ECO 2 stay in the build.
- `ENGINES` is 4, not the 3 nearest to the planned 16,000 cells, because 3
  engines take 13 cycles for the six-candidate release at the end of row 31.
  The partition synthesizes to 26,312 cells (30,245 routed), and the routed
  chip holds about 140,700 cells with its four partitions, against the
  planned 78,000.
- Mutants that survive, each with the reason that the ports cannot show it
  (design review G-5 and G-6): at the partition two mutants at queue
  position 19 (no specified input queues more than 18 words), the bank's
  `A_MEN` hold under `scan_en`, an engine clock gate term and
  `second_pending`; in the partition ECO's draw queue positions 19 and 25, a
  masked `capture_enable` and `second_pending`; at the chip the five of R-3.
- In releases 1.0 and 1.1 (`signoff/pending`): `drop_hazard` (a candidate
  loaded just before slice n + 2 starts reads the half that slice has
  restarted) and `tag_wrap` (a queued entry four slices old is gathered with
  the newer slice's data). Their framer skips a fifth waiting window without
  a count, and tags a record by the chip's slice number, which is wrong for a
  record that leaves between the chip's and the partition's start of slice
  n + 2 and after any slice shorter than four words. Release 1.2 fixes all of
  these.
- Release 1.2: the ECO 2 chip's flat mode A setup passes by only
  0.021 ns; its worst path has a new `nand4_1` at a 1.15 ns slew that the
  stage's own timing read above its margin (`runs/eco2.rst`, Closure,
  fourth round). Six mutants of the ECO 2 chip's draw survive and have no
  better test yet: `due_seen_q` clearing in the framer, `half_q[1]` in the
  slice-end mask, the window close count compare in sectors 0 and 1,
  `counter_q[15]` and the `THR_FILL` read condition.
- The ECO 2 partition holds 33,904 placed cells at 54.6% utilization, over
  the plan's 32,000 cells and 52%, and its new registers are not scanned.
- `PROCESSED` under short slices only shows that slices are ending
  (interface, open row).
- A `FIFO_PEAK` read exactly at the edge at which a rising enable empties the
  FIFOs cannot return its value at the pins, because the core samples a
  read's request no earlier than an enable written before its frame. The
  chip bench reads one to three edges after that edge, and the two-sector tie
  is tested (`runs/chip-test-gaps.rst`). The specification gives no core edge
  for the enable's effect.
- Mutant survivors of the ECO 1 configuration: `scg_merge` `half_q[1]` in
  the slice-end mask and two `cfg_addr_q` conditions of `scg_regs`, which
  move a `PROCESSED` count by a few edges inside a slice end or change
  `cfg_addr` while no partition holds a request (design review G-4). The
  other four of release 1.1's seven now fail a chip run.
- Short slices are outside the contention bound (D = 2 holds for full
  slices).
- The bond pad join keeps 1,234 Pad.fR markers of a recommended rule, from
  the kit's pad cells. The release DRC runs the kit's main rules only (over
  10,000 cells), and the pads and partitions are black boxes in the chip's
  DRC and LVS.
- In releases 1.0 and 1.1 the falling-edge `tx_clk` divider flop sits behind a
  rising-edge flop in its scan chain, so after a shift it holds its
  predecessor's bit. ECO 2 puts it at the head of chain 14, and its scan check
  requires one shift cycle for every scan flop (`runs/eco2.rst`).
- The netlist checks are zero-delay runs, but for the core reset cut, whose
  delays sit on the core reset's branches only. The hand-off SPEF is nominal
  (the kit's extraction rules have no RC corners).
- The partitions' own GDS carries no metal fill; the chip's fill covers them
  from the top cell.

## Building and testing

The test command is

    make test

which `.ci/run` calls after checking that the tools and the process kit are
present (it installs the SMT solver z3 from Debian's packages if it is
missing). It runs the chip bench with the sign-off command
(`--only lock,design,bench`) and the partition's bench with its coverage and
mutants, the partition flow through placement with its checks and an
equivalence proof of the placed netlist, the partition's final layout and
abstract, the chip floorplan and placement with `scripts/check_floorplan.py`,
the chip's equivalence proof, early sign-off of both levels, and the netlist
checks of `doc/checks.rst`. It also runs the ECO 1 synthesis, register
comparison and cone edits on the chip synthesis of the run, makes the
partition ECO's edits, runs the cone proof's own test
(`make eco-cones-test`), and runs the partition ECO's bench on its patched
copy. The chip's coverage and mutants, and the ECO 2 chip bench, are left to
the sign-off runs: the chip bench's build compiles the testbench as one C++
file of 11 MB, which took 35 minutes for the ECO 2 copy on a clean build
folder. The chip bench runs at 6 cores beside a lane of 8. A clean clone of
commit 43e6371 passed all 11 steps in 14 min 56 s (the chip bench was the
longest step, and the lane's steps add up to about 14 minutes), with the ECO 2 chip's
whole sign-off running on 9 cores beside it (run `ci-43e6371`).

| Target | Result |
| --- | --- |
| `make signoff` | both levels from the RTL to GDS, ECO 1 on the routed chip, ECO 2 on the routed partition and the ECO 1 chip and ECO 3 on the ECO 2 chip, the sign-off command on each of the six configurations, flat timing, the netlist checks on the routed netlists and the hand-off view sets (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make handoff` | GDS, LEF, Liberty, routed netlists, SPEF, SDC and scan chains of both levels into `build/handoff/`, and the ECO chips' sets into `build/handoff/mariner_scg_eco1/`, `build/handoff/mariner_scg_eco2/` and `build/handoff/mariner_scg_eco3/`, each with a manifest |
| `make eco1` | ECO 1 on the routed release chip into `build/mariner_scg_eco1/`, with its GDS, timing and picture; `eco1-checks` and `eco1-flat` run the netlist checks and flat timing on it |
| `make eco2-sector` | the partition's part of ECO 2 on the routed release partition into `build/scg_sector_eco2/`, with its GDS, abstract, timing views and checks of its pins, frozen exceptions and mutant draw ([flow/scg_sector/README.rst](flow/scg_sector/README.rst)) |
| `make eco2` | the chip's part of ECO 2 on the routed ECO 1 chip into `build/mariner_scg_eco2/`, with the partition ECO's views; `eco2-checks`, `eco2-scan-old-order` and `eco2-flat` run the netlist checks and flat timing on it |
| `make eco3` | ECO 3 on the routed ECO 2 chip into `build/mariner_scg_eco3/`; `eco3-checks` (with the core reset cut), `eco3-reset-cut-old` and `eco3-flat` run the netlist checks and flat timing on it |
| `make place`, `make route`, `make final`, `make views` | partition stages into `build/scg_sector/` |
| `make chip-place`, `make chip-route`, `make chip-gds` | chip stages into `build/mariner_scg/` |
| `make checks` | four-state reset, clock switch and scan shift simulations |
| `make flat` | flat timing, skew and insertion of both levels, on the chip's sign-off extraction |
| `signoff run signoff/scg_sector.toml` | sign-off of the partition, then `signoff/mariner_scg.toml` for the chip and `signoff/mariner_scg_eco1.toml` for the ECO |

`build/` may be a link to a scratch folder. Each stage saves its database and
DEF, and runs again only when the content of its inputs changes.

## Repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file (`lib/`, `sector/`, `top/`) |
| `model/`, `tb/` | reference model and the two self-checking benches |
| `eco/` | ECO patches of the RTL, model and chip bench, applied by make to a copy |
| `constraints/` | SDC of both levels in modes `func_a`, `func_b` and `shift` |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing and GDS scripts of each level |
| `scripts/` | floorplan check, netlist simulations, flat timing, hand-off, pinout, latency bound, CI steps |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, floorplan and clocking, design review, checks, integration notes, pinout |
| `runs/` | run table and run records |
| `tools/` | the tool layer: versions, synthesis script and tool recipes ([tools/README.rst](tools/README.rst)) |

The project needs the IHP SG13G2 kit, OpenROAD-flow-scripts' IHP platform,
Verilator, KLayout, the SMT solver z3 (for the ECO cone proof) and the
`signoff` command, which is the project's sign-off.
The synthesis, place-and-route, simulation and equivalence tools and their
versions are listed in [tools/README.rst](tools/README.rst).
