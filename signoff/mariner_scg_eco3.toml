include = ["signoff/mariner_scg.limits.toml", "signoff/mariner_scg_eco3_frozen.toml", "signoff/mariner_scg_eco3_mutants.toml"]
design = "designs/mariner_scg_eco3.json"

# The partitions are the partition ECO's, whose views the chip stage read.
[vars]
partition = "build/scg_sector_eco2"
chip = "build/mariner_scg_eco3"

# The patched top's netlist, so that equivalence proves the ECO against the
# change.
[files]
synth = "$chip/1_synth.v"
def = "$chip/6_final.def"
gds = "$chip/6_final.gds"

# PLATFORM
# The layout comes as DEF, so the pad and bond pad views join the kit's own.
[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

# CORNERS
# The kit's corners, with the pad cells' Liberty of the same core supply.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# PARTITIONS
[[macro]]
name = "scg_sector"
lef = "$partition/scg_sector.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/scg_sector_slow.lib", typical = "$partition/scg_sector_typ.lib", fast = "$partition/scg_sector_fast.lib" }

# SRAMS
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# MODES
# ECO 2's constraints. Its functional modes hold the scan data pin of the flop
# that heads chain 14 static, as the partitions' scan inputs are.
[[mode]]
name = "func_a"
sdc = ["constraints/mariner_scg_eco2_func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/mariner_scg_eco2_func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mariner_scg_eco2_shift.sdc"]

[timing]
max_fanout = 8

# PAD PINS
[[timing.macro_pin]]
name = ["u_pad_tx_*.u_cell/pad", "u_pad_spi_miso.u_cell/pad"]
reason = "the output pads' Liberty caps their load at 2.6 pF and 1.2 ns, below the 10 pF board load that their delay tables cover"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the top's four chains are stitched after placement between rx_data[15:12] and the scan output muxes, and shift only in test mode"

[[allow]]
what = "latch"
names = ["scan_lockup_chain*"]
reason = "lockup latches that the scan stitching puts where a top chain passes from one clock tree to another"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray_q"]
reason = "Gray-coded write pointer of the receive FIFO, two stages into the core"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.memory_q"]
reason = "FIFO words, read only from entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "synchroniser"
from = ["u_spi.request_q", "u_regs.acknowledge_q"]
reason = "four-phase handshake between the SPI port and the core registers"

[[crossing]]
scheme = "qualified"
from = ["u_spi.request_write_q", "u_spi.request_address_q", "u_spi.request_data_q"]
reason = "request words, held by the SPI side from the request until the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data_q", "u_regs.response_refused_q"]
reason = "response words, held by the core while its acknowledge is high, taken after the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_spi.control_q"]
reason = "enable into the core and clock select into each source clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.enable_a_q", "u_clock_mux.enable_b_q", "u_regs.running_q"]
reason = "each clock source's enable into the other source and into the SPI status, and the core state into the SPI status"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_spi.control_q"]
to = ["u_reset_sync_*"]
modes = ["func_a", "func_b"]
reason = "the pin reset and the core reset of the control register, released by a synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spi.*"]
modes = ["func_a", "func_b"]
reason = "the SPI domain is released directly, because spi_sclk is idle whenever rst_n rises"

# MUTANTS
# The draw falls on the top modules that the ECO 3 patch changes. The other
# top and library modules are kept off it in the generated
# mariner_scg_eco3_mutants.toml (make eco3-mutants-update), and the partition
# here, since ECO 3 leaves it as the partition ECO made it.
[[mutants.keep]]
module = "scg_sector"
reason = "the hardened partition; its mutants are drawn in the partition ECO's configuration"

# ECO TARGETS
# From the cone comparison with ECO 2's synthesis: the patch brings 1,216
# cone gates, 8 registers and up to 20 leaf buffers, and the repair may add as
# many again, so at most 2,500 cells are added. The sweep can take only gates
# of the released cones (1,274 in the synthesized netlist, 1.46 cells in the
# routed top for each synthesized one, as measured for ECO 2), so at most
# 1,900. Two nets for each cell that may be added gives 5,000 rerouted nets.
[[goal]]
figure = "cells_added"
max = 2500

[[goal]]
figure = "cells_removed"
max = 1900

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 5000
