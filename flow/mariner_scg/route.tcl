source $::env(CHIP_FLOW_DIR)/load.tcl
load_stage 5_1_hold
set_routing_layers -signal $route_signal_layers -clock $route_signal_layers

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
