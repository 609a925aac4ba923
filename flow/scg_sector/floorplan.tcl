source $::env(FLOW_COMMON)/setup.tcl
source $::env(BLOCK_DIR)/setup.tcl
load_netlist

# SIZE FROM SYNTHESIS
# The final cell area is the synthesized area, plus the exact growth of the scan swap, plus an
# allowance for the clock tree and repair buffers.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_flops [$master getName]]} {
    set scan_master [[ord::get_db] findMaster [dict get $scan_flops [$master getName]]]
    set scan_cell_area [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
    set scan_area [expr {$scan_area + $scan_cell_area - $area}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set final_cell_area [expr {$cell_area * (1.0 + $area_growth / 100.0) + $scan_area}]
set core_area [expr {($final_cell_area + $macro_area) / ($core_utilization / 100.0)}]
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]

# The widest macro strip sets a lower bound on the width.
set bank_width [microns [[[ord::get_db] findMaster $bank_master] getWidth]]
set threshold_width [microns [[[ord::get_db] findMaster $threshold_master] getWidth]]
set strip_width [expr {$threshold_width + 2 * $bank_width + 3 * $macro_channel}]
if {$core_width < $strip_width} {
  set core_width [expr {ceil($strip_width / $site_width) * $site_width}]
}

lassign $die_margin margin_x margin_y
set core_box [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set die_box [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]

file mkdir $::env(OUT)/reports
set channel [open $::env(OUT)/reports/floorplan_size.rpt w]
puts $channel [format "synthesized cell area      %10.0f um2" $cell_area]
puts $channel [format "scan swap                  %10.0f um2" $scan_area]
puts $channel [format "tree and repair at %2d%%     %10.0f um2" $area_growth [expr {$cell_area * $area_growth / 100.0}]]
puts $channel [format "final cell area            %10.0f um2 (%.1f%% over synthesis)" $final_cell_area [expr {100.0 * ($final_cell_area / $cell_area - 1.0)}]]
puts $channel [format "macro area                 %10.0f um2" $macro_area]
puts $channel [format "core area at %2d%%           %10.0f um2" $core_utilization $core_area]
puts $channel [format "core                       %8.2f x %.2f um (%d rows)" $core_width $core_height $core_rows]
puts $channel [format "core as built              %10.0f um2" [expr {$core_width * $core_height}]]
puts $channel [format "utilization at synthesis   %10.1f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $channel [format "expected after growth      %10.1f %%" [expr {100.0 * ($final_cell_area + $macro_area) / ($core_width * $core_height)}]]
close $channel

initialize_floorplan -site CoreSite -die_area $die_box -core_area $core_box

# TRACKS
# The cells' pins sit on a 0.48 um grid across and 0.42 um along the rows, so the lower metals use
# those pitches in place of the technology's own.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
# Every SRAM has its pins on the bottom edge. The north strip keeps R0 so that they face the band,
# and the south strip is mirrored (MX) to face it from below.
lassign $core_box core_llx core_lly core_urx core_ury
set banks [instances_of $bank_master]
set thresholds [instances_of $threshold_master]
if {[llength $banks] != 4 || [llength $thresholds] != 1} {
  error "expected four $bank_master and one $threshold_master, found [llength $banks] and [llength $thresholds]"
}

proc snap {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

proc macro_height {inst} {
  microns [[$inst getMaster] getHeight]
}

set threshold [lindex $thresholds 0]
set threshold_y [expr {$core_lly + [snap [expr {$core_height - [macro_height $threshold]}] $row_height]}]
place_macro -macro_name [$threshold getName] -location [list $core_llx $threshold_y] -orientation R0

set column_x {}
set x [expr {$core_llx + [snap [expr {$threshold_width + $macro_channel}] $site_width]}]
foreach column {0 1} {
  lappend column_x $x
  set x [expr {$x + [snap [expr {$bank_width + $macro_channel}] $site_width] + $site_width}]
}

foreach bank [lrange $banks 0 1] x $column_x {
  set y [expr {$core_lly + [snap [expr {$core_height - [macro_height $bank]}] $row_height]}]
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation R0
}
foreach bank [lrange $banks 2 3] x $column_x {
  place_macro -macro_name [$bank getName] -location [list $x $core_lly] -orientation MX
}
foreach inst [block_instances] {
  $inst setPlacementStatus FIRM
}

lassign $macro_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# PINS
# Inputs and the configuration reply sit on the west edge, all other outputs on the east edge, both
# within the band between the macro strips.
set band_bottom [expr {$core_lly + [macro_height [lindex $banks 2]] + $halo_y}]
set band_top [expr {$threshold_y - $halo_y}]
set west_pins {}
set east_pins {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND} || $name eq $clock_port} {
    continue
  }
  set west_output 0
  foreach pattern $west_outputs {
    if {[string match $pattern $name]} {
      set west_output 1
    }
  }
  if {[$term getIoType] eq "INPUT" || $west_output} {
    lappend west_pins $name
  } else {
    lappend east_pins $name
  }
}

set clock_y [snap [expr {($band_bottom + $band_top) / 2}] 0.42]
place_pin -pin_name $clock_port -layer $pin_layer_horizontal -location [list 0 $clock_y] -pin_size {0.8 0.2} -force_to_die_boundary
set_io_pin_constraint -pin_names $west_pins -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names $east_pins -region right:$band_bottom-$band_top
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -corner_avoidance 10

save_stage 2_1_floorplan
