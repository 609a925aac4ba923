source $::env(CHIP_FLOW_DIR)/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(PARTITION_LEF)
foreach lib $cell_libs {
  read_liberty $lib
}
read_db $::env(CHIP_RESULTS)/2_2_pad_ring.odb
source $::env(CHIP_FLOW_DIR)/supply_nets.tcl

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring sits between the pad cells and the core and is strapped on TopMetal2
# to the supply rails that run through the pad ring. Metal1 rails reach
# TopMetal1 straps in the strips and margins, and TopMetal2 straps cross the
# whole core, partitions included.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_core_offset \
  -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strip_strap_width \
  -pitch $strip_strap_pitch -offset [expr {$strip_strap_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width \
  -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 4}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# A partition brings its own grid with supply pins on TopMetal1. Only vias
# are added, where the core's TopMetal2 straps cross those pins.
define_pdn_grid -name partition -macro -cells $partition_master -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

write_db $::env(CHIP_RESULTS)/2_3_power_grid.odb
write_def $::env(CHIP_RESULTS)/2_3_power_grid.def
