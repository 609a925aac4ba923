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

# BOND PADS
# The bond pads are taken off the signal pad nets for this session, which
# saves nothing. With the pads' Liberty read, the extraction counts a bond
# pad's pin, a 70 um plate on each of Metal2 to TopMetal2, plate by plate as
# 1.6 pF on the pad net. The board's driver and load in the constraints stand
# for all that lies outside the pad cell, and sign-off's extraction has no
# such node.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bond_pad_master} {
    continue
  }
  set pin [$inst findITerm pad]
  set net [$pin getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    $pin disconnect
  }
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(CHIP_RESULTS)/6_final_$corner.spef
read_spef $::env(CHIP_RESULTS)/6_final_$corner.spef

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
