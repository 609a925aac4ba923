source $::env(FLOW_COMMON)/setup.tcl
source $::env(BLOCK_DIR)/setup.tcl
load_stage 2_2_scan

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The block's supply pins are the TopMetal1 straps, which the chip joins from TopMetal2.
lassign $core_strap top_layer top_width top_pitch top_offset
define_pdn_grid -name core -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $top_layer -width $top_width -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid core -layers [list Metal1 $top_layer]

# SRAM GRID
# The SRAM supplies (VDD!, VDDARRAY!, VSS!) are upright Metal4 pins, crossed here by Metal5 straps.
set sram_cells [lsort -unique [lmap inst [block_instances] {[$inst getMaster] getName}]]
lassign $sram_strap sram_layer sram_width sram_pitch sram_offset
define_pdn_grid -name sram -macro -cells $sram_cells -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer $sram_layer -width $sram_width -pitch $sram_pitch -offset $sram_offset
add_pdn_connect -grid sram -layers [list Metal4 $sram_layer]
add_pdn_connect -grid sram -layers [list $sram_layer $top_layer]

pdngen

save_stage 2_3_pdn
