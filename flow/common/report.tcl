# Utilization counts standard cells and macros over the core, and leaves out fill and decap cells.
proc report_block_figures {file} {
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match *decap* [$master getName]]} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_width [microns [$core dx]]
  set core_height [microns [$core dy]]
  set core_area [expr {$core_width * $core_height}]
  set channel [open $file w]
  puts $channel [format "standard cells        %10d" $cells]
  puts $channel [format "standard cell area    %10.0f um2" $cell_area]
  puts $channel [format "macro area            %10.0f um2" $macro_area]
  puts $channel [format "core                  %.2f x %.2f um" $core_width $core_height]
  puts $channel [format "utilization           %10.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  if {[llength [all_clocks]] > 0} {
    puts $channel [format "setup WNS             %10.3f ns" [sta::worst_slack -max]]
    puts $channel [format "setup TNS             %10.3f ns" [sta::total_negative_slack -max]]
  }
  close $channel
}
