source $::env(FLOW_COMMON)/setup.tcl
source $::env(BLOCK_DIR)/setup.tcl
load_stage $::env(STAGE)
load_constraints

set block [ord::get_db_block]
set report_dir $::env(OUT)/reports
set name $::env(CHECK_NAME)
set failures {}
set lines [list "constraints: $::env(SDC_FILE)"]

# CONSTRAINTS
set unmatched [llength $::unmatched_constraints]
lappend lines "constraint queries that match nothing: $unmatched"
foreach query $::unmatched_constraints {
  lappend lines "  $query"
}
if {$unmatched > 0} {
  lappend failures "constraints that match nothing"
}

# ENDPOINTS
check_setup -verbose -unconstrained_endpoints > $report_dir/unconstrained_$name.rpt
set channel [open $report_dir/unconstrained_$name.rpt]
set endpoints {}
set other_lines 0
foreach line [split [read $channel] \n] {
  if {[string match "  *" $line]} {
    lappend endpoints [string trim $line]
  } elseif {[string trim $line] ne ""} {
    incr other_lines
  }
}
close $channel

# A report with a heading but no endpoint listed below it is not understood, and fails.
if {$other_lines > 0 && [llength $endpoints] == 0} {
  lappend failures "unconstrained endpoint report not understood"
}
lappend lines "unconstrained endpoints: [llength $endpoints]"
foreach endpoint [lrange $endpoints 0 19] {
  lappend lines "  $endpoint"
}
if {[llength $endpoints] > 0} {
  lappend failures "unconstrained endpoints"
}

# MACROS
# A macro must be fixed, inside the core, on the manufacturing grid, in an orientation that its
# LEF symmetry allows, and clear of every other macro.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [block_instances]
set macro_faults 0
foreach inst $macros {
  set macro_name [$inst getName]
  set master [$inst getMaster]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set allowed {R0}
  if {[$master getSymmetryX]} { lappend allowed MX }
  if {[$master getSymmetryY]} { lappend allowed MY }
  if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
  if {[$master getSymmetryR90]} { lappend allowed R90 R270 MXR90 MYR90 }
  set faults {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend faults "off the manufacturing grid"
  }
  if {$orient ni $allowed} {
    lappend faults "orientation $orient not allowed"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  set where [format "(%.2f, %.2f) %s" [microns [$box xMin]] [microns [$box yMin]] $orient]
  if {[llength $faults] > 0} {
    incr macro_faults
    lappend lines "macro $macro_name [$master getName] $where: [join $faults {, }]"
  } else {
    lappend lines "macro $macro_name [$master getName] $where: legal"
  }
}
if {[llength $macros] == 0} {
  lappend failures "no macro found"
}
if {$macro_faults > 0} {
  lappend failures "illegal or overlapping macros"
}

# SUPPLY PINS
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr open_pins
      if {$open_pins <= 20} {
        lappend lines "  unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
lappend lines "unconnected supply pins: $open_pins"
if {$open_pins > 0} {
  lappend failures "unconnected supply pins"
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set net_name [$net getName]
  if {[llength [$net getBTerms]] == 0} {
    lappend failures "supply net $net_name has no block pin"
  }
  # Cells are not yet on rows after global placement, so only the grid itself and the fixed
  # macros are traced to the block pins here.
  if {[catch {check_power_grid -net $net_name -floorplanning -error_file $report_dir/grid_$net_name.rpt} message]} {
    lappend lines "power grid $net_name: $message"
    lappend failures "supply net $net_name is not connected to its pins"
  } else {
    lappend lines "power grid $net_name: connected"
  }
}

# TIMING
set_routing_layers -signal $signal_layers
estimate_parasitics -placement
lappend lines [format "setup WNS %.3f ns, TNS %.3f ns (slow corner, placement parasitics)" [sta::worst_slack -max] [sta::total_negative_slack -max]]
report_checks -path_delay max -group_path_count 5 > $report_dir/paths_$name.rpt

# VERDICT
if {[llength $failures] == 0} {
  lappend lines "CHECKS PASS"
} else {
  lappend lines "CHECKS FAIL: [join $failures {; }]"
}
set channel [open $report_dir/checks_$name.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {[llength $failures] > 0}]
