source $::env(CHIP_FLOW_DIR)/settings.tcl
read_db $::env(CHIP_RESULTS)/6_final.odb

# The netlist leaves out the cells that have no logic: fill, I/O fillers,
# corners and bond pads.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern $physical_only_cells {
      if {[string match $pattern [$master getName]]} {
        lappend physical_only [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $physical_only $::env(CHIP_RESULTS)/6_final.v
