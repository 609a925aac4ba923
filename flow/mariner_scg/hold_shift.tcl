source $::env(CHIP_FLOW_DIR)/load.tcl
load_stage 5_1_grt
set_routing_layers -signal $route_signal_layers -clock $route_signal_layers
set_dont_use $dont_use_cells

# HOLD IN SCAN SHIFT
# In shift every tree runs from clk_b, so the crossings from the receive, SPI
# and source-clock trees into the later core tree become hold paths. This
# session times the shift constraints alone and pads those paths. The delay
# it adds lies on crossings that the functional modes bound by the shorter
# period, and the next stage times the functional modes again.
set ::clock_tree_built 1
read_sdc $::env(CHIP_SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -min
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin

# A hold cell can land at the far end of a net that crosses the die, which
# leaves its driver with the whole wire, so slew and load are repaired again.
repair_design
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing
report_worst_slack -min
report_worst_slack -max

save_stage 5_1_hold
