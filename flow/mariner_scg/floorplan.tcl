source $::env(CHIP_FLOW_DIR)/settings.tcl

# READ DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(PARTITION_LEF)
foreach lib $cell_libs {
  read_liberty $lib
}
read_verilog $::env(CHIP_NETLIST)
link_design mariner_scg

source $::env(CHIP_FLOW_DIR)/geometry.tcl

# DIE AND CORE
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site $core_site

# Tracks on the cells' own grid: 0.48 um across and 0.42 um up on Metal1 to
# Metal5. The kit's default tracks miss the cell pins and slow the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $signal_layers

# PARTITIONS
# Found by master, ordered by name, and stacked north to south.
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != $partition_count} {
  error "found [llength $partitions] instances of $partition_master, expected $partition_count"
}
foreach name $partitions y $partition_y {
  place_macro -macro_name $name -location [list $partition_x $y] \
    -orientation $partition_orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# KEEP-OUTS
# Rows are cut under the partitions and across the channels, where no cell may
# stand and where rails would only short to the partitions' Metal1.
cut_rows -halo_width_x $partition_edge_keepout -halo_width_y [expr {$channel / 2}]

# Channels and the south margin take no cells, and a narrow band along each
# partition's pin edges stays free for pin access.
set dbu [$block getDbUnitsPerMicron]
proc add_blockage {x0 y0 x1 y1} {
  upvar dbu dbu block block
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
set partition_x1 [expr {$partition_x + $partition_width}]
set below $core_y0
foreach y [lreverse $partition_y] {
  add_blockage $partition_x $below $partition_x1 $y
  set below [expr {$y + $partition_height}]
}
set stack_y0 [lindex $partition_y end]
set stack_y1 [expr {[lindex $partition_y 0] + $partition_height}]
add_blockage [expr {$partition_x - $partition_edge_keepout}] $stack_y0 $partition_x $stack_y1
add_blockage $partition_x1 $stack_y0 [expr {$partition_x1 + $partition_edge_keepout}] $stack_y1

# REPORT
puts [format "die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
  $die_width $die_height $core_width $core_height $core_x0 $core_y0]
puts [format "partition %.2f x %.2f um at x %.2f, y %s" \
  $partition_width $partition_height $partition_x [lmap y $partition_y {format %.2f $y}]]
puts [format "strips west %.2f east %.2f, margins north %.2f south %.2f um" \
  [expr {$partition_x - $core_x0}] [expr {$core_x1 - $partition_x1}] \
  [expr {$core_y1 - $stack_y1}] [expr {$stack_y0 - $core_y0}]]

write_db $::env(CHIP_RESULTS)/2_1_floorplan.odb
write_def $::env(CHIP_RESULTS)/2_1_floorplan.def
