source $::env(FLOW_COMMON)/setup.tcl

# Each corner's view is written in a session of its own. With several corners loaded the fast view
# took the slow clock-to-output, which hides hold misses at the top.
set corner $::env(CORNER)
set libraries [dict create slow LIB_FILES typ TYP_LIB_FILES fast FAST_LIB_FILES]
read_db $::env(OUT)/6_final.odb
foreach lib $::env([dict get $libraries $corner]) {
  read_liberty $lib
}

# The view constraints leave out the input drivers, since a driver on the clock port would be
# counted into every arc of the view.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $::env(OUT)/6_final_$corner.spef

write_timing_model -library_name $::env(DESIGN)_$corner $::env(OUT)/$::env(DESIGN)_$corner.lib
report_checks -path_delay max -group_path_count 3 > $::env(OUT)/reports/view_$corner.rpt
