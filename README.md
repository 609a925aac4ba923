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

The chip is **not signed off**. The partition `scg_sector` gave **SIGNOFF
PASS** in a whole run (30 checks, all three modes at the slow and fast
corners, DRC and LVS included) on the layout of commit 2815943, recorded in
`runs/sector-signoff-whole.rst` and `runs/signoff.csv`. The chip is routed to
GDS, and its open items are listed in [signoff/pending](signoff/pending) and
below. RTL freeze
has not been declared. The figures below come from the runs named in the
table, recorded in [runs/](runs/) (run table `runs/runs.csv`); layout figures
are from the partition at commit 2815943 and the chip at commit c0555e0,
bench figures from commits bc5aee3 (partition) and b00dac8 (chip).

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, mode A | 8.333 ns | partition setup +0.354 ns, chip setup met by the partition's views | `sector-signoff-whole`, `chip_partition_outline_2` |
| Core clock, mode B | 12.5 ns | partition +2.223 ns, chip met | same |
| Scan shift | 40 ns | partition +12.398 ns; chip `tx_clk` misses the tester budget by 1.67 ns | same |
| Hold, every mode and corner | 0 ns | partition 0.058 ns, chip 0.110 ns | same |
| Flat timing of both levels, mode A slow | 0 ns | setup -0.366 ns, hold -0.237 ns (misses) | `flat-timing` |
| Core skew, all registers and 36 SRAM clock pins | 0.7 ns | 0.260 ns (0.574 ns with 5% OCV) in both modes | `flat-timing` |
| Core insertion from either pad | 6.0 ns | 6.40 ns mode A, 6.23 ns mode B, slow corner (misses) | `flat-timing` |
| Partition utilization | 52% | 52.0% | `sector-chain-ends-and-size` |
| Channels between partitions | 40 um | 39.3 um, no cells | `chip_floorplan_1`, `scripts/check_floorplan.py` |
| Static IR drop per level | 1.5% | partition 0.031%, chip 0.27% (earlier chip outline) | `sector-signoff-whole`, `chip_signoff_layout` |
| Partition layers | Metal1 to Metal5, grid Metal5 and TopMetal1 | as required | `sector-signoff-quick4` (routing) |
| Cluster path | 12 cycles | 12 | partition bench, `cluster_path` |
| Throughput, mode A | 120 Mcells/s | 120.00 | chip bench, `workload` |
| Shortest core clock pulse in a switch A to B to A | 4.1 ns | 4.1665 ns on the routed chip netlist, 298 of 298 records after the switches | `chip-routed-netlist-checks` |
| Slice latency, modes A and B | equal | 312 and 312 core cycles | chip bench, `mode_b` |
| Partition cells | 32,000 | 26,312 synthesized, 30,245 routed | `sector-synth-engines` |

Closed at the partition, by that run: bench (8 runs), coverage, mutants at
the bar, gate-level runs, equivalence, crossings, slack, electrical, clocks,
parasitics, placement, routing, antenna, grid, power, IR drop, DRC and LVS.

Open:

- Chip: `tx_clk` against the scan-shift tester budget, the flat mode A misses
  (a scan link from the falling-edge `tx_clk` register into a rising-edge
  flop, and transmit hold against the receiver's 1.0 ns), and the core
  insertion delay, which spends 3.75 ns between the pad and the clock mux.
- Chip bench: all eleven runs pass on the RTL and its mutants pass the bar
  (26 of 30, 19 of 20 in control logic, commit 422cdd3), but chip mutants do
  not run in CI yet and the gate-level runs have not been judged.
- Metal density: the partitions' GDS carries no metal fill yet, so Metal2 stays
  below the kit's minimum on the chip.
- The whole chip sign-off, with DRC and LVS of the chip GDS.
- `ENGINES` is 4, not the 3 nearest to the planned 16,000 cells, because 3
  engines take 13 cycles for the six-candidate release at the end of row 31.
  The partition synthesizes to 26,312 cells (30,245 routed), and the routed
  chip holds 140,641 cells with its four partitions, against the planned
  78,000.
- Two partition mutants survive that only scan shift can reach (the SRAM
  enables held low under `scan_en`), and two queue mutants at a depth that no
  legal input reaches.

## Building and testing

The test command is

    make test

which `.ci/run` calls after checking that the tools and the process kit are
present. It runs the benches of both levels with the sign-off command
(`--only lock,design,bench`, with coverage and mutants for the partition), the
partition flow through placement with its checks and an equivalence proof of
the placed netlist, the partition's final layout and abstract, the chip
floorplan and placement with `scripts/check_floorplan.py`, the chip's
equivalence proof, early sign-off of both levels, and the netlist checks of
`doc/checks.rst`.

| Target | Result |
| --- | --- |
| `make place`, `make route`, `make final`, `make views` | partition stages into `build/scg_sector/` |
| `make chip-place`, `make chip-route`, `make chip-gds` | chip stages into `build/mariner_scg/` |
| `make checks` | four-state reset, clock switch and scan shift simulations |
| `make flat` | flat timing, skew and insertion of both levels |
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
