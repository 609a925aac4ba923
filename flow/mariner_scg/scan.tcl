source $::env(CHIP_FLOW_DIR)/load.tcl
source $::env(CHIP_FLOW_DIR)/scan_chains.tcl
load_stage 3_1_place
load_constraints
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use_cells

# TOP CHAINS
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set top_chains [stitch_chip_chains $scan_chains [expr {round($scan_column_width * $dbu)}] \
  $scan_lockup {*}$scan_tie $::env(CHIP_RESULTS)/top_scan_chains.txt]

# CHIP CHAIN LIST
# Partition chain k of u_sector<s> shifts from rx_data[3s + k] to tx_data[3s + k].
set lines {}
set partition_chains $::env(PARTITION_BUILD)/scan_chains.txt
if {[file exists $partition_chains]} {
  set channel [open $partition_chains]
  set partition_lines [split [string trim [read $channel]] \n]
  close $channel
  foreach sector {0 1 2 3} {
    foreach line $partition_lines {
      lassign $line name scan_in scan_out length
      regexp {\[(\d+)\]} $scan_in -> bit
      set chip_bit [expr {3 * $sector + $bit}]
      lappend lines "u_sector$sector.$name rx_data\[$chip_bit\] tx_data\[$chip_bit\] $length"
    }
  }
} else {
  puts "WARNING: no partition chain list at $partition_chains, so the chip list holds the top chains only"
}
set channel [open $::env(CHIP_RESULTS)/scan_chains.txt w]
puts $channel [join [concat $lines $top_chains] \n]
close $channel

# CLOCK AND RESET CELLS
# The clock muxes and the source-side reset synchronizers go under the clock
# pads in the north margin, which keeps the pad-to-root part of the core
# clock short. The core reset synchronizer goes beside the transmit divider in
# the east strip. The divider's falling-edge flop has half a cycle for reset
# recovery, and the record FIFOs there are most of the reset's loads. The west
# strip's loads have a whole cycle for the crossing.
set block [ord::get_db_block]
set core [$block getCoreArea]
set margin [expr {round(20.0 * [$block getDbUnitsPerMicron])}]
foreach {patterns kind anchor} $placed_beside {
  if {$kind eq "port"} {
    set box [[port_pad $anchor] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$core yMax] - $margin}]
  } else {
    set inst [$block findInst $anchor]
    if {$inst eq "NULL"} {
      error "no instance $anchor"
    }
    lassign [$inst getLocation] x y
  }
  set moved 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $inst setLocation $x $y
        incr moved
        break
      }
    }
  }
  puts "placed beside $anchor: $moved cells"
}

# REPAIR
# The scan enable and the other high-fanout nets get their buffer trees here.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement -verbose

report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min

save_stage 3_2_scan
