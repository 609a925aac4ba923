source $::env(CHIP_FLOW_DIR)/load.tcl
load_stage 5_1_hold
set_routing_layers -signal $route_signal_layers -clock $route_signal_layers
set_dont_use $dont_use_cells

# SETUP AFTER THE SHIFT PADDING
# The shift stage pads data pins that the functional paths share, such as the
# receive FIFO's read word, so mode A is repaired for setup once more. The
# hold cells are kept as they are, since a faster size or their removal
# breaks the shift crossings again.
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
global_route -start_incremental
set hold_cells [get_cells hold*]
set_dont_touch $hold_cells
repair_timing -setup -skip_last_gasp -skip_buffer_removal -setup_margin $setup_margin
unset_dont_touch $hold_cells
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# DECAP
# Decap cells go into the empty sites before routing, where the router sees
# them, and the narrowest fill cells into the gaps left between decaps. Their Activ and GatPoly bring the chip toward the kit's density
# minimums, which the cells alone miss (Activ 30.9% and GatPoly 14.8% of the
# die without them).
filler_placement [concat $decap_cells $gap_fill_cells]
global_connect
check_placement

# GUIDES
# The database keeps no guides, so the same cells are routed globally again.
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(CHIP_RESULTS)/congestion_route.rpt -allow_congestion

# DETAILED ROUTE
detailed_route -output_drc $::env(CHIP_RESULTS)/route_drc.rpt \
  -bottom_routing_layer Metal2 -top_routing_layer Metal5
check_antennas -report_file $::env(CHIP_RESULTS)/antenna_route.rpt

save_stage 5_2_route
