source $::env(CHIP_FLOW_DIR)/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(PARTITION_LEF)
read_def $::env(CHIP_IMAGE_DEF)

# Supply nets are left out, or the straps hide the cells.
save_image -width $::env(CHIP_IMAGE_WIDTH) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(CHIP_IMAGE)
