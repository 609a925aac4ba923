source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_COMMON)/routing.tcl
source $::env(FLOW_COMMON)/eco.tcl
source $::env(BLOCK_DIR)/setup.tcl

# START
# The routed release partition, with the slow corner for setup and the fast
# one for hold.
read_db $::env(ECO_START)
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
eco_begin eco2 $::env(OUT)
set start_boundary [eco_boundary]

# FILL OUT
eco_take_fill_out

# GUIDES
# The database keeps no guides, so the routed cells are routed globally
# again before the incremental session opens.
route_globally $::env(OUT)/reports/congestion_eco.rpt
global_route -start_incremental

# EDITS
eco_apply_edits $::env(ECO_EDITS)
eco_sweep

# FIRST PLACES
eco_first_places
eco_refine_places 3
eco_spread $place_density

# CLOCK AND RESET
set near_leaf 80000              ;# database units, 80 um
eco_attach_pins $clock_fanout_limit $near_leaf
global_connect

# LEGALIZE
eco_legalize legalizing

# REPAIR
# The new cones load release registers' outputs, and the router's estimate
# after placement read such paths 0.13 ns better than the extraction after
# routing with sign-off's capacitance scaling, so setup is repaired with a
# margin. No hold margin is asked for (1 ps under zero), so that release
# endpoints that only just meet hold are not padded: they keep the margin of
# the release's own repair.
set setup_margin 0.2             ;# ns
eco_repair $setup_margin -0.001

# INCREMENTAL ROUTE
eco_route

# COUPLING
eco_fix_capacitance sg13g2_buf_4

# REPAIR AFTER ROUTING
eco_repair_routed 0.1

# FILL BACK
eco_fill_back $fill_cells

# CHANGES
eco_write_changes

# PINS AND OUTLINE
# The chip's wires end on the partition's pins, so the stage fails if a pin
# shape, the pin order or the outline differs from the start.
set end_boundary [eco_boundary]
if {$end_boundary ne $start_boundary} {
  foreach start $start_boundary end $end_boundary {
    if {$start ne $end} {
      puts "ECO: boundary differs: start {$start}, end {$end}"
    }
  }
  error "ECO: the pins or the outline differ from the start database"
}
puts "ECO: pins and outline as at the start: [expr {[llength $end_boundary] - 2}] ports"

report_block_figures $::env(OUT)/reports/final.rpt
save_stage 6_final
write_verilog $::env(OUT)/6_final.v
