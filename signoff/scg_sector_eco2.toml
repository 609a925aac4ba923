include = ["signoff/scg_sector.limits.toml", "signoff/scg_sector_eco2_frozen.toml", "signoff/scg_sector_eco2_mutants.toml"]
design = "designs/scg_sector_eco2.json"

[vars]
layout = "build/scg_sector_eco2"

# The patched partition's netlist, so that equivalence proves the ECO against
# the change.
[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# SRAMS
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# MODES
[[mode]]
name = "func_a"
sdc = ["constraints/scg_sector_func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/scg_sector_func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scg_sector_shift.sdc"]

# PORT BUDGETS
# As in the release configuration: the top takes 60% of each period outside
# the partition, and its buffers at the partition edge load each output with
# about 50 fF.
[timing]
max_fanout = 8

[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 50.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement, so the RTL ties scan_out low; the ECO's new registers are not scanned and the chains are the release's"

# GOALS
[[goal]]
figure = "bench_cluster_path_cycles"
max = 12

# ECO TARGETS
# The patch brings 7,815 cone gates, 76 registers and a few leaf buffers,
# and the repair may add as many again, so at most 15,800 cells are added.
# The sweep may take no more gates than the new cones bring. No start cell
# moves, and only drivers that the new wires push over their limit may be
# sized up in place. Each patch cell gives new wires to about two nets and
# each swept gate to one, so at most 23,600 nets are rerouted. The figures
# are derived in runs/eco2.rst.
[[goal]]
figure = "cells_added"
max = 15800

[[goal]]
figure = "cells_removed"
max = 7815

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 23600
