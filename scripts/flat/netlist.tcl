# The chip netlist for flat timing, written from the routed database so that
# it holds every buffer that its parasitics name. Cells without logic (fill,
# I/O fillers, corners and bond pads) are left out.
read_db $::env(FLAT_CHIP_DB)

set physical_patterns {sg13g2_fill_* sg13g2_Filler* sg13g2_Corner bondpad_*}
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach pattern $physical_patterns {
      if {[string match $pattern [$master getName]]} {
        lappend physical_cells [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $physical_cells $::env(FLAT_CHIP_NETLIST)
