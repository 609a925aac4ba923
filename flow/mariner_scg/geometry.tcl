# DERIVED SIZES
# Everything follows from the partition outline in its LEF and the margins in
# settings.tcl, so a new partition size only needs a new floorplan run.
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

set partition [[ord::get_db] findMaster $partition_master]
if {$partition eq "NULL"} {
  error "no LEF defines $partition_master"
}
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]

set ring_depth [expr {$seal_ring_zone + $bond_pad_size + $pad_depth + $core_ring_zone}]
set core_x0 [snap_up $ring_depth $site_width]
set core_y0 [snap_up $ring_depth $row_height]
set core_width [snap_up [expr {$west_strip + $partition_width + $east_strip}] $site_width]
set stack_height [expr {$partition_count * $partition_height + ($partition_count - 1) * $channel}]
set core_height [snap_up [expr {$south_margin + $stack_height + $north_margin}] $row_height]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {ceil($core_x1 + $ring_depth)}]
set die_height [expr {ceil($core_y1 + $ring_depth)}]

# Partitions stack from the north margin down, on the row grid, and each
# channel is rounded down so that it never exceeds its target.
set partition_x [snap_up [expr {$core_x0 + $west_strip}] $site_width]
set partition_y {}
set top_y [expr {$core_y1 - $north_margin - $partition_height}]
set top_y [expr {$core_y0 + floor(($top_y - $core_y0) / $row_height + 1e-9) * $row_height}]
for {set index 0} {$index < $partition_count} {incr index} {
  lappend partition_y $top_y
  set next [expr {$top_y - $channel - $partition_height}]
  set top_y [expr {$core_y0 + ceil(($next - $core_y0) / $row_height - 1e-9) * $row_height}]
}
