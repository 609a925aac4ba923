source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_COMMON)/clock_tree.tcl
source $::env(BLOCK_DIR)/setup.tcl
load_stage_corners 3_2_resize
load_constraints
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
detailed_placement

# SRAM CLOCK PINS
# The tree builder gives the SRAMs a short branch of their own, which clocked them about 1 ns ahead
# of the registers. Their clock pins are taken off before the tree is built and hung on the
# register tree after it.
set sram_pins [detach_macro_clock_pins $sram_clock_pins]

# TREE
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
  -max_skew $clock_max_skew
attach_macro_clock_pins $sram_pins
detailed_placement

# TIMING WITH THE TREE
# The port budgets follow the mean clock arrival, so the constraints are read again now that the
# tree stands.
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_block_figures $::env(OUT)/reports/cts_unrepaired.rpt

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_block_figures $::env(OUT)/reports/cts.rpt
save_stage 4_1_cts
