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

![Routed chip](doc/images/mariner_scg.png)

## Status

RTL freeze is declared at commit dbe87d9 (see below). The partition
`scg_sector` gave **SIGNOFF PASS** in a whole run (30 checks, all three modes
at the slow and fast corners, DRC and LVS included) on the layout of commit
2815943, recorded in `runs/sector-signoff-whole.rst` and `runs/signoff.csv`.
The chip `mariner_scg` is **not signed off**: no single whole run of it has
passed. Its second whole run (`runs/chip-signoff-whole.rst`, layout of commit
523e0b7) passed 29 checks, DRC density and LVS among them, and failed only
`drc` on three TopMetal slit markers where a supply pad feed merges with a
ring end or strap of its own net near the north corners. The
feeds were then made to cover or clear those shapes (commit 18f08c1). On that
layout the cells and signal nets are identical to the second run's (the DEF's
NETS and COMPONENTS sections match), and every check that reads the supply
wiring passed (`--only drc,lvs,grid,routing,antenna,ir,slack,levels`, third
run in the same record). Every check has therefore passed on one of the two
layouts, but a single whole run on the present layout is still to be done.

The figures below come from the runs named in the table, recorded in
[runs/](runs/) (run table `runs/runs.csv`). Layout figures are from the
partition at commit 2815943 and the chip at commit 523e0b7 (GDS rules of
commit 1fd1897), whose signal nets the present layout keeps, bench figures from commits bc5aee3 (partition) and 761255d
(chip).

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, mode A | 8.333 ns | setup slack: partition +0.354 ns, chip +0.604 ns | `sector-signoff-whole`, `chip-signoff-whole` |
| Core clock, mode B | 12.5 ns | partition +2.223 ns, chip +1.579 ns | same |
| Scan shift, 40 ns with the tester budgets | 0 ns | partition +12.398 ns, chip +0.972 ns (`tx_clk` included) | same |
| Hold, every mode and corner | 0 ns | partition 0.058 ns, chip 0.097 ns | same |
| Flat timing of both levels, every mode and corner | 0 ns | setup +0.245 ns, hold +0.067 ns | `chip-transmit-clock-and-shift-padding` |
| Core skew, all registers and 36 SRAM clock pins | 0.7 ns | 0.240 ns (0.540 ns with 5% OCV) in both modes | same |
| Core insertion from either pad | 6.0 ns | 4.56 ns mode A, 4.64 ns mode B (4.86 and 4.94 ns from the clock source) | same |
| Partition utilization | 52% | 52.0% | `sector-chain-ends-and-size` |
| Channels between partitions | 40 um | 39.3 um, no cells | `chip_floorplan_1`, `scripts/check_floorplan.py` |
| Static IR drop per level | 1.5% | partition 0.031%, chip 0.245% (VDD) | `sector-signoff-whole`, `signoff_chip_slack4` |
| Metal and device density, chip | kit rules | every rule of the kit's density deck passes | `chip_density`, `chip-signoff-whole` |
| Partition layers | Metal1 to Metal5, grid Metal5 and TopMetal1 | as required | `sector-signoff-quick4` (routing) |
| Cluster path | 12 cycles | 12 | partition bench, `cluster_path` |
| Throughput, mode A | 120 Mcells/s | 120.00 | chip bench, `workload` |
| Shortest core clock pulse in a switch A to B to A | 4.1 ns | 4.1665 ns on the routed chip netlist, 298 of 298 records after the switches | `chip-routed-netlist-checks` |
| Slice latency, modes A and B | equal | 312 and 312 core cycles | chip bench, `mode_b` |
| Line and branch coverage | 90% | partition 99.1% and 98.7%, chip 99.0% and 98.6% | `sector-signoff-whole`, `chip-signoff-whole` |
| Partition cells | 32,000 | 26,312 synthesized, 30,245 routed | `sector-synth-engines` |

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

- A whole chip run on the present layout, for a single SIGNOFF PASS, and
  `make signoff` run as one target from a clean checkout.
- `ENGINES` is 4, not the 3 nearest to the planned 16,000 cells, because 3
  engines take 13 cycles for the six-candidate release at the end of row 31.
  The partition synthesizes to 26,312 cells (30,245 routed), and the routed
  chip holds about 140,700 cells with its four partitions, against the
  planned 78,000.
- Mutants that survive without a better test: at the partition the SRAM
  enables held low under `scan_en` (reachable only in shift), two queue
  mutants at a depth that no legal input reaches, and two gather engine
  mutants; at the chip the bank arbiter's `masked != '0`, the scheduler's
  `drops_pending[4]`, the queue's `accepted`, the threshold RAM write and the
  gather engine's `issue_first`.
- The falling-edge `tx_clk` divider flop sits behind a rising-edge flop in
  its scan chain, so after a shift it holds its predecessor's bit.
- The chip flow's own extraction counts the pad pins' metal on every pad net,
  so its routed timing reports read the pad nets pessimistically. Flat timing
  and sign-off use the sign-off's extraction.
- The partitions' own GDS carries no metal fill; the chip's fill covers them
  from the top cell.

## Building and testing

The test command is

    make test

which `.ci/run` calls after checking that the tools and the process kit are
present. It runs the benches of both levels with the sign-off command
(`--only lock,design,bench,coverage,mutants`), the partition flow through
placement with its checks and an equivalence proof of the placed netlist, the
partition's final layout and abstract, the chip floorplan and placement with
`scripts/check_floorplan.py`, the chip's equivalence proof, early sign-off of
both levels, and the netlist checks of `doc/checks.rst`. A clean clone took
30 minutes at commit 720260e, most of it in the chip's bench, coverage and
mutant runs.

| Target | Result |
| --- | --- |
| `make signoff` | both levels from the RTL to GDS, the sign-off command on each, flat timing and the netlist checks (its steps have run one by one, but not yet as one target from a clean checkout) |
| `make place`, `make route`, `make final`, `make views` | partition stages into `build/scg_sector/` |
| `make chip-place`, `make chip-route`, `make chip-gds` | chip stages into `build/mariner_scg/` |
| `make checks` | four-state reset, clock switch and scan shift simulations |
| `make flat` | flat timing, skew and insertion of both levels, on the chip's sign-off extraction |
| `signoff run signoff/scg_sector.toml` | sign-off of the partition, then `signoff/mariner_scg.toml` for the chip |

`build/` may be a link to a scratch folder. Each stage saves its database and
DEF, and runs again only when the content of its inputs changes.

## Repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file (`lib/`, `sector/`, `top/`) |
| `model/`, `tb/` | reference model and the two self-checking benches |
| `constraints/` | SDC of both levels in modes `func_a`, `func_b` and `shift` |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing and GDS scripts of each level |
| `scripts/` | floorplan check, netlist simulations, flat timing, CI steps |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review, checks |
| `runs/` | run table and run records |
| `tools/` | the tool layer: versions, synthesis script and tool recipes ([tools/README.rst](tools/README.rst)) |

The project needs the IHP SG13G2 kit, OpenROAD-flow-scripts' IHP platform,
Verilator, KLayout and the `signoff` command, which is the project's sign-off.
The synthesis, place-and-route, simulation and equivalence tools and their
versions are listed in [tools/README.rst](tools/README.rst).
