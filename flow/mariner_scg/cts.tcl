source $::env(CHIP_FLOW_DIR)/load.tcl
load_stage 3_2_scan
load_constraints
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

# CLOCK TREES
# One tree for the core clock from the test clock mux, which the
# partitions' core_clk pins join with the latency of their own trees from
# their timing views, and small trees for the receive, SPI and source
# clocks. The transmit clock leaves its divider flop straight for its pad.
# Each tree starts at its own root net, so that the glitch-free mux's
# source-side flops are not balanced against the core registers behind it.
set block [ord::get_db_block]
set root_nets {}
foreach {inst_name pin_name} $cts_roots {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no clock root $inst_name"
  }
  lappend root_nets [[[$inst findITerm $pin_name] getNet] getName]
}
# The clock gates of the record FIFO rows drive 34 flops each. The builder
# leaves the nets behind a gate alone when it is given root nets, so those
# trees are built first, and the root trees then take their latency into
# account at the gates.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match $cts_gate_cells [$inst getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $gated_nets -sink_clustering_size $cts_cluster_size
clock_tree_synthesis -clk_nets $root_nets -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

# In scan shift the flops of the glitch-free mux's clk_b side hang straight
# off the clk_b pad, 1.2 ns ahead of the mean of the registers on the port
# paths, which is the most that sign-off allows. Two buffers before their
# clock pins put them within it.
set source_clock_pins {}
foreach inst [$block getInsts] {
  foreach pattern $cts_delayed_source_cells {
    if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend source_clock_pins [$inst getName]/CLK
    }
  }
}
for {set stage 0} {$stage < $cts_source_delay_stages} {incr stage} {
  insert_buffer -buffer_cell $cts_source_delay_cell -load_pins [get_pins $source_clock_pins] -load_pins_on_diff_nets \
    -buffer_name clock_b_source_delay_$stage -net_name clock_b_source_delay_$stage
}
report_clock_latency -digits 3
detailed_placement

# TIMING AFTER THE TREE
# The constraints are read again with the tree built, so that port budgets
# count from the propagated clocks.
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

# The transmit outputs are padded further for hold. Their clock leaves the
# clock pad on the falling edge, whose pad delay and derates the router's
# estimate reads low.
set_clock_uncertainty -hold [expr {0.05 + $transmit_hold_margin}] [get_clocks tx_clk]
repair_timing -hold -hold_margin $hold_margin
set_clock_uncertainty -hold 0.05 [get_clocks tx_clk]
detailed_placement
check_placement -verbose

report_worst_slack -max
report_tns
report_worst_slack -min
report_clock_skew -setup -digits 3
report_design_area

save_stage 4_1_cts
