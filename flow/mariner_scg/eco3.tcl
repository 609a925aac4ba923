source $::env(CHIP_FLOW_DIR)/load.tcl
source [file dirname $::env(CHIP_FLOW_DIR)]/common/eco.tcl

# START
# The routed ECO 2 chip is read from its DEF with the partition ECO's
# abstract.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(PARTITION_LEF)
read_def $::env(ECO_START)
set_routing_layers -signal $route_signal_layers -clock $route_signal_layers
set_dont_use $dont_use_cells
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
eco_begin eco3 $::env(CHIP_RESULTS)
set start_boundary [eco_boundary]

# FILL OUT
eco_take_fill_out

# GUIDES
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
global_route -start_incremental

# EDITS
eco_apply_edits $::env(ECO_EDITS)
eco_sweep

# REPAIR SETTINGS
# The settings, margins and steps of ECO 2's stage, which closed its sign-off
# and flat timing (runs/eco2.rst).
if {![info exists ::env(ECO_SETTINGS)] || ![file exists $::env(ECO_SETTINGS)]} {
  error "ECO: ECO_SETTINGS names no file of the repair's settings"
}
source $::env(ECO_SETTINGS)
set eco_hold_margin 0.05
set ::eco_fast_parasitics 1
set ::eco_lef_vias 1

# FIRST PLACES
# The new registers go to the registers of their own scope, each new gate to
# the middle of its nets, and the placer spreads the new gates with the old
# cells locked. A gate whose endpoints all lie in one strip keeps to it.
eco_first_places
set scoped_registers [eco_place_by_scope 4]
eco_set_sides scg_sector 10000 1
eco_refine_places 3
eco_spread $place_density 1
eco_keep_sides
foreach inst $scoped_registers {
  $inst setPlacementStatus PLACED
}

# CLOCK AND RESET
set max_fanout 8                 ;# the Liberty limit, which sign-off holds
set near_leaf 80000              ;# database units, 80 um
# A register that would hang on a parent more than 400 um away while a leaf
# with room lies nearer takes a new leaf buffer on that leaf, one buffer
# deeper (run eco2-chip-closure-15: flat core skew 1.046 ns to 0.381 ns).
set far_parent 400000            ;# database units, 400 um
eco_attach_pins $max_fanout $near_leaf 1 1 $far_parent
global_connect

# LEGALIZE
eco_legalize legalizing

# NEW LOADS OF START REGISTERS
# A start register whose release loads end on paths with less than 1 ns of
# slack gives its new loads to a buffer of their own, so that the repair puts
# nothing between it and its release loads (flat timing of run
# eco2-chip-closure-19: a repair buffer after enabled_q cost the receive
# FIFO's read path 0.12 ns).
eco_isolate_new_loads sg13g2_buf_2 1.0
eco_legalize "legalizing the buffers of new loads"

# REPAIR
eco_repair $setup_margin $eco_hold_margin

# JUDGING
# With ECO_JUDGE set, the stage ends at global route (trials of placement).
if {[info exists ::env(ECO_JUDGE)] && $::env(ECO_JUDGE) ne "" && $::env(ECO_JUDGE) ne "0"} {
  eco_judge
  exit
}

# INCREMENTAL ROUTE
# New Metal5 wires keep two tracks off the long runs of the input pads' nets,
# which the pads drive unbuffered (the test_mode pad's along the north edge),
# until the last route.
set pad_guards [eco_guard_pad_nets Metal5 300]
if {[llength $pad_guards] == 0} {
  error "ECO: no long Metal5 run of an input pad's net found in the start layout"
}
eco_route

# COUPLING
# Slew too. The test_mode pad's long output net, which new wires beside it took
# over the pad's limit at sign-off (1.55 ns against 1.2), is not seen here:
# case analysis holds it constant in the stage's timing (runs/eco2.rst).
eco_fix_capacitance sg13g2_buf_4 1

# REPAIR AFTER ROUTING
eco_repair_routed 0.1 $eco_hold_margin

# LATE PATHS
# At most 8 start cells grow, within the configuration's goal of 10 resized,
# and at most 40 new cells. The margin is 0.1 ns, since flat timing read the
# receive FIFO's read path 0.04 ns worse than the stage (run
# eco2-chip-closure-19).
eco_grow_on_late_paths 0.1 8 40

eco_remove_guards $pad_guards

# FILL BACK
eco_fill_back $fill_cells

# SUPPLIES
# The chip's supply rules, applied once the last cell stands, tie every cell
# to its supplies. Without them the DEF came out with the start's supply
# pins listed one by one and the fill and new cells left off: sign-off's grid
# check found 201,416 supply pins on no net (run eco2-chip-closure-19).
# Applied at the stage's start instead, they changed its sweep and repair
# (run eco2-chip-closure-20).
source $::env(CHIP_FLOW_DIR)/supply_nets.tcl

# CHANGES
eco_unique_names
eco_write_changes

# PADS AND OUTLINE
if {[eco_boundary] ne $start_boundary} {
  error "ECO: a port's pins or the outline differ from the ECO 2 chip"
}
report_design_area
save_stage 6_final
