source $::env(CHIP_FLOW_DIR)/load.tcl
load_stage 4_1_cts
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_signal_layers -clock $route_signal_layers
set_dont_use $dont_use_cells

# PARTITION DIODES
# A partition's abstract carries no antenna figures for its inner gates, so
# a diode goes beside each partition input and beside each top gate that a
# partition output drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $partition_diode]
set diodes 0
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne $partition_master} {
    continue
  }
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set places [list [$iterm getBBox]]
    } else {
      set places {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $partition} {
          lappend places [[$load getInst] getBBox]
        }
      }
    }
    foreach box $places {
      set diode [odb::dbInst_create $block $diode_master "partition_diode_$diodes"]
      $diode setLocation [$box xMin] [$box yMin]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diodes
    }
  }
}
puts "partition diodes: $diodes"
global_connect
detailed_placement

# GLOBAL ROUTE
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(CHIP_RESULTS)/congestion_grt.rpt -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

# REPAIR ON ROUTED WIRES
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin

# The transmit outputs are padded further for hold. Their clock leaves the
# clock pad on the falling edge, whose pad delay and derates the router's
# estimate reads low.
set_clock_uncertainty -hold [expr {0.05 + $transmit_hold_margin}] [get_clocks tx_clk]
repair_timing -hold -hold_margin $hold_margin
set_clock_uncertainty -hold 0.05 [get_clocks tx_clk]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(CHIP_RESULTS)/congestion_grt_repaired.rpt

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $::env(CHIP_RESULTS)/antenna_grt.rpt
global_connect
check_placement

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
save_stage 5_1_grt
