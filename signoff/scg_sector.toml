include = "signoff/scg_sector.limits.toml"
design = "designs/scg_sector.json"

[vars]
layout = "build/scg_sector"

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
# Not locked at this level. The top takes 60% of each period outside the
# partition (see the partition constraints), and its buffers at the partition
# edge load each output with about 50 fF.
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
reason = "scan flops are swapped in after the floorplan and stitched after placement, so the RTL ties scan_out low"

# GOALS
[[goal]]
figure = "bench_cluster_path_cycles"
max = 12
