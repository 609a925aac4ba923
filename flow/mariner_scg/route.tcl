source $::env(CHIP_FLOW_DIR)/load.tcl
load_stage 5_1_hold
set_routing_layers -signal $route_signal_layers -clock $route_signal_layers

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
