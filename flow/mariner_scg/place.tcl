source $::env(CHIP_FLOW_DIR)/load.tcl
source $::env(CHIP_FLOW_DIR)/scan_chains.tcl
source $::env(CHIP_FLOW_DIR)/../common/scan_swap.tcl
load_stage 2_3_power_grid
source $::env(CHIP_FLOW_DIR)/geometry.tcl
load_constraints
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use_cells

# SCAN FLOPS
# Swapped in place before placement, so that the placer sees their real size.
set scan_enable [[[port_pad scan_en] findITerm p2c] getNet]
puts "flops swapped for scan flops: [swap_scan_flops $scan_flops [$scan_enable getName]]"

# TOP LOGIC
# The partitions are fixed and the channels blocked, so the top's cells can
# only go to the west and east strips and the north margin.
global_placement -routability_driven -density $place_density -pad_left 1 -pad_right 1

save_stage 3_1_place
