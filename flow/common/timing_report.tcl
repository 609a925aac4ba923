source $::env(FLOW_COMMON)/setup.tcl
source $::env(BLOCK_DIR)/setup.tcl

# One corner a session, as sign-off times it.
set corner $::env(CORNER)
read_db $::env(OUT)/$::env(STAGE).odb
set libraries [dict create slow LIB_FILES typ TYP_LIB_FILES fast FAST_LIB_FILES]
foreach lib $::env([dict get $libraries $corner]) {
  read_liberty $lib
}
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers

switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_route {
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  extracted {
    set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    extract_parasitics -for_timing
  }
}

set report $::env(OUT)/reports/timing_$::env(STAGE)_$corner.rpt
set lines [list "stage $::env(STAGE), corner $corner, $::env(PARASITICS) parasitics, $::env(SDC_FILE)"]

# SLACK
lappend lines [format "setup WNS %8.3f ns  TNS %9.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
lappend lines [format "hold  WNS %8.3f ns  TNS %9.3f ns" [sta::worst_slack -min] [sta::total_negative_slack -min]]

# CLOCK ARRIVALS
# Insertion and skew are read without the derates, so that they compare with the tree budget,
# which leaves on-chip variation to a budget of its own.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set register_times {}
set macro_times {}
foreach pin [all_registers -clock_pins] {
  set time [get_property $pin arrival_max_rise]
  if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend macro_times [list [get_full_name $pin] $time]
  } else {
    lappend register_times $time
  }
}
set register_times [lsort -real $register_times]
set all_times $register_times
foreach entry $macro_times {
  lappend all_times [lindex $entry 1]
}
set all_times [lsort -real $all_times]
set sum 0.0
foreach time $register_times {
  set sum [expr {$sum + $time}]
}
lappend lines [format "register clock pins %d: insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
  [llength $register_times] [lindex $register_times 0] [lindex $register_times end] \
  [expr {$sum / [llength $register_times]}] [expr {[lindex $register_times end] - [lindex $register_times 0]}]]
foreach entry [lsort -index 0 $macro_times] {
  lappend lines [format "  %-28s %.3f ns" {*}$entry]
}
lappend lines [format "registers and SRAM pins %d: insertion %.3f to %.3f ns, skew %.3f ns" \
  [llength $all_times] [lindex $all_times 0] [lindex $all_times end] [expr {[lindex $all_times end] - [lindex $all_times 0]}]]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# LIMITS
lappend lines "slew violations: [sta::max_slew_violation_count]"
lappend lines "capacitance violations: [sta::max_capacitance_violation_count]"
lappend lines "fanout violations: [sta::max_fanout_violation_count]"

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $::env(OUT)/reports/paths_$::env(STAGE)_${corner}_max.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $::env(OUT)/reports/paths_$::env(STAGE)_${corner}_min.rpt
