source $::env(FLOW_COMMON)/setup.tcl
source $::env(BLOCK_DIR)/setup.tcl
load_stage 2_3_pdn
load_constraints
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

save_stage 3_1_place
