source $::env(CHIP_FLOW_DIR)/load.tcl
source [file dirname $::env(CHIP_FLOW_DIR)]/common/eco.tcl
read_db $::env(ECO_START)
set_routing_layers -signal $route_signal_layers -clock $route_signal_layers
set_dont_use $dont_use_cells
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
eco_begin eco1 $::env(CHIP_RESULTS)

# FILL OUT
eco_take_fill_out

# GUIDES
# The database keeps no guides, so the routed cells are routed globally
# again before the incremental session opens.
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
global_route -start_incremental

# EDITS
eco_apply_edits $::env(ECO_EDITS)
eco_sweep

# FIRST PLACES
# The peak tracker's registers start beside the FIFOs that they watch.
eco_first_places

# CLOCK AND RESET
set max_fanout 8                 ;# the Liberty limit, which sign-off holds
set near_leaf 80000              ;# database units, 80 um
eco_attach_pins $max_fanout $near_leaf
global_connect

# LEGALIZE
eco_legalize legalizing

# REPAIR
# No hold margin is asked for (1 ps under zero, so that endpoints that only
# just meet hold are not padded): the release's paths keep the margins that
# its own repair gave them.
eco_repair $setup_margin -0.001

# INCREMENTAL ROUTE
eco_route

# COUPLING
# In the first sign-off of this ECO two release nets, at 0.29 and 0.21 pF
# before, went over the 0.3 pF of their sg13g2_buf_1 drivers.
eco_fix_capacitance sg13g2_buf_4

# FILL BACK
eco_fill_back $fill_cells

# CHANGES
eco_write_changes
report_design_area
save_stage 6_final
