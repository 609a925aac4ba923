source $::env(CHIP_FLOW_DIR)/settings.tcl

# One corner a session, as sign-off times them, so that a generated clock
# takes the latency of that corner alone.
set corner $::env(TIMING_CORNER)
if {$corner eq "slow"} {
  set libs [concat $cell_libs $::env(CHIP_PARTITION_LIB)]
} else {
  set libs [concat $fast_cell_libs $::env(CHIP_PARTITION_FAST_LIB)]
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(CHIP_RESULTS)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(CHIP_SDC)
set_propagated_clock [all_clocks]

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(CHIP_RESULTS)/6_final_$corner.spef

set report $::env(CHIP_RESULTS)/timing_$corner.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -fields {fanout cap slew} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_latency -digits 3 >> $report
