source $::env(CHIP_FLOW_DIR)/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(PARTITION_LEF)
foreach lib $cell_libs {
  read_liberty $lib
}
read_db $::env(CHIP_RESULTS)/2_3_power_grid.odb
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner bondpad_*}

# TOP LOGIC
# The partitions are fixed and the channels blocked, so the top's cells can
# only go to the west and east strips and the north margin.
global_placement -density $place_density -routability_driven
detailed_placement
check_placement -verbose
source $::env(CHIP_FLOW_DIR)/supply_nets.tcl
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(CHIP_RESULTS)/3_1_place.odb
write_def $::env(CHIP_RESULTS)/3_1_place.def
