source $::env(CHIP_FLOW_DIR)/settings.tcl

# LIBRARIES
# The slow corner for placement and setup, the fast one for hold. Each
# partition is timed by its own view of that corner.
define_corners slow fast
foreach lib [concat $cell_libs $::env(CHIP_PARTITION_LIB)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_cell_libs $::env(CHIP_PARTITION_FAST_LIB)] {
  read_liberty -corner fast $lib
}

proc load_stage {name} {
  read_db $::env(CHIP_RESULTS)/$name.odb
}

proc load_constraints {} {
  read_sdc $::env(CHIP_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {name} {
  write_db $::env(CHIP_RESULTS)/$name.odb
  write_def $::env(CHIP_RESULTS)/$name.def
}
