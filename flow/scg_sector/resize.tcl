source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_COMMON)/scan_stitch.tcl
source $::env(BLOCK_DIR)/setup.tcl
load_stage 3_1_place

# SCAN CHAINS
# Each chain ends on its last flop, with no lockup latch (see scan_stitch.tcl): it leaves the
# partition straight for a pad and the tester, and a falling-edge latch there missed the tester's
# shift budget.
set chains [stitch_scan_chains sg13g2_sdf* $scan_chain_count $scan_column_width $::env(OUT)/scan_chains.txt]
puts [join $chains \n]

load_constraints
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_block_figures $::env(OUT)/reports/place_unrepaired.rpt

# REPAIR
# Slew, capacitance and fanout are repaired before any timing is read, so that the high-fanout
# scan enable and reset nets get their buffer trees.
buffer_ports -inputs -outputs
repair_design
estimate_parasitics -placement
report_block_figures $::env(OUT)/reports/place.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $::env(OUT)/reports/place_paths.rpt
global_connect

save_stage 3_2_resize
write_verilog $::env(OUT)/3_2_resize.v
