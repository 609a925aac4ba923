source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_COMMON)/routing.tcl
source $::env(BLOCK_DIR)/setup.tcl
load_stage_corners 4_1_cts
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# INPUT DIODES
puts "input diodes: [protect_input_ports $input_diode]"
global_connect
detailed_placement

# GLOBAL ROUTE
route_globally $::env(OUT)/reports/congestion_grt.rpt
estimate_parasitics -global_routing
report_block_figures $::env(OUT)/reports/grt_unrepaired.rpt

# REPAIR ON ROUTED WIRES
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUT)/reports/congestion_grt_repaired.rpt

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $::env(OUT)/reports/antenna_grt.rpt
global_connect
check_placement

estimate_parasitics -global_routing
report_block_figures $::env(OUT)/reports/grt.rpt
save_stage 5_1_grt
