# One corner a session, because a session with several corners loaded gives
# every view the slow corner's clock-to-output.
read_db $::env(PARTITION_DB)
foreach lib $::env(PARTITION_VIEW_LIBS) {
  read_liberty $lib
}
read_sdc $::env(PARTITION_VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name scg_sector_$::env(PARTITION_VIEW_CORNER) $::env(PARTITION_VIEW)
