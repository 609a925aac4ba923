# STAGE STATE
# The stage script opens the routed start database, then calls eco_begin with
# the prefix of every name that the ECO creates (eco1 gives eco1_clock_buffer_0
# and ECO1_FILL_*) and the folder for its reports.
proc eco_begin {prefix results} {
  global db block report eco_prefix eco_results eco_cells touched_nets cone_net rewired attachments
  global start_places swept removed_registers
  set db [ord::get_db]
  set block [ord::get_db_block]
  set eco_prefix $prefix
  set eco_results $results
  set report [open $results/eco_changes.txt w]
  set eco_cells {}
  set touched_nets [dict create]
  array unset cone_net
  array set cone_net {}
  set rewired {}
  set attachments {}
  set swept {}
  set removed_registers {}

  # Every start cell is recorded, so that the placement check can show that
  # none has moved.
  set start_places [dict create]
  foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  set ::start_names [dict keys $start_places]
}

proc note_net {net} {
  global touched_nets
  if {$net ne "NULL"} {
    dict set touched_nets [$net getName] 1
  }
}

proc sink_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

proc find_instance {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the start database"
  }
  return $inst
}

# BOUNDARY
# The die, the core and every port's pin shapes in database order, as a list
# that two states of a block can be compared by.
proc eco_boundary {} {
  set block [ord::get_db_block]
  set lines {}
  foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
    lappend lines [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend lines [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
      [expr {$net eq "NULL" ? "" : [$net getName]}] $shapes]
  }
  return $lines
}

# FILL OUT
# The fill cells are taken out so that the new cells can be legalized into
# their sites. Those that no new cell overlaps are put back by eco_fill_back
# with their own names, masters and places.
proc eco_take_fill_out {} {
  global block fillers
  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match FILLER_* [$inst getName]]} {
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }
  puts "ECO: fill cells taken out: [llength $fillers]"
}

# EDITS
# The commands below are those that scripts/eco_cones.py writes.
proc cone_net_of {name} {
  global cone_net block
  if {![info exists cone_net($name)]} {
    set cone_net($name) [odb::dbNet_create $block $name]
  }
  note_net $cone_net($name)
  return $cone_net($name)
}

# Register names keep their bus brackets escaped, as the release's read of
# its netlist stored them. Unescaped, a writer takes them for bus bits, and
# the sign-off netlist loses the pins of these cells.
proc eco_register {name master_name} {
  global db block eco_cells
  if {[string first "\\" $name] < 0} {
    set name [string map {[ \\[ ] \\]} $name]
  }
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  lappend eco_cells $inst
}

proc eco_leaf {name kind args} {
  global block cone_net
  if {$kind eq "port"} {
    set net [[$block findBTerm [lindex $args 0]] getNet]
  } else {
    lassign $args inst_name pin
    set iterm [[find_instance $inst_name] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $iterm connect $net
    }
  }
  set cone_net($name) $net
  note_net $net
}

proc eco_gate {name master_name connections} {
  global db block eco_cells
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $connections {
    [$inst findITerm $pin] connect [cone_net_of $net_name]
  }
  lappend eco_cells $inst
}

proc eco_rewire {inst_name pin net_name} {
  global rewired
  set iterm [[find_instance $inst_name] findITerm $pin]
  set old [$iterm getNet]
  note_net $old
  $iterm disconnect
  $iterm connect [cone_net_of $net_name]
  lappend rewired $old
}

proc eco_attach {inst_name pin siblings} {
  global attachments
  lappend attachments [list $inst_name $pin $siblings]
}

proc eco_remove {inst_name} {
  global removed_registers
  lappend removed_registers [find_instance $inst_name]
}

proc eco_apply_edits {file} {
  global eco_cells
  uplevel #0 [list source $file]
  puts "ECO: cells from the patched netlist: [llength $eco_cells]"
}

# SWEEP
# Gates of the old cones that now drive nothing are removed, walking back
# from the rewired pins. Registers, clock gates, pads, diodes and partitions
# stay.
proc removable {inst} {
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || ![string match sg13g2_* $master]} {
    return 0
  }
  foreach pattern {*df* *dl* *gcp* *IOPad* *tie* *antenna*} {
    if {[string match $pattern $master]} {
      return 0
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sink_count [$iterm getNet]] > 0} {
      return 0
    }
  }
  return 1
}

# REMOVED REGISTERS
# A register that the patch removes leaves its scan chain first: the scan
# data pins and lockup latch inputs that its output reaches, directly or
# through buffers, move to the net on its own scan data pin. Its other loads
# are gates of old cones, which the sweep then removes, and any load left
# after the sweep stops the stage.
proc scan_loads {net} {
  global scan_buffers
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllr* $master])} {
      lappend found $iterm
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set output [driver_output [$iterm getInst]]
      if {$output ne "NULL"} {
        lappend scan_buffers [[$iterm getInst] getName]
        lappend found {*}[scan_loads $output]
      }
    }
  }
  return $found
}

proc driver_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The removed register's remaining loads and the buffers that carried its
# chain go to the sweep.
proc eco_remove_registers {} {
  global block removed_registers removed_outputs removed_names scan_buffers start_places
  set removed_outputs {}
  set removed_names {}
  set seeds {}
  foreach inst $removed_registers {
    set scan_net NULL
    if {[$inst findITerm SCD] ne "NULL"} {
      set scan_net [[$inst findITerm SCD] getNet]
    }
    set output [driver_output $inst]
    set scan_buffers {}
    if {$output ne "NULL" && $scan_net ne "NULL"} {
      foreach iterm [scan_loads $output] {
        note_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $scan_net
        note_net $scan_net
      }
    }
    lappend seeds {*}$scan_buffers
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          lappend seeds [[$iterm getInst] getName]
        }
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      note_net $net
      if {[$iterm isInputSignal]} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]} {
            lappend seeds [[$driver getInst] getName]
          }
        }
      }
      $iterm disconnect
    }
    if {$output ne "NULL"} {
      lappend removed_outputs [$output getName]
    }
    lappend removed_names [$inst getName]
    dict unset start_places [$inst getName]
    odb::dbInst_destroy $inst
  }
  puts "ECO: registers removed: [llength $removed_names]"
  return $seeds
}

# A swept cell leaves the start list, so that a repair buffer that takes its
# name later counts as a new cell.
proc eco_sweep {} {
  global block rewired eco_cells touched_nets swept removed_outputs start_places
  set swept {}
  set work [eco_remove_registers]
  foreach net $rewired {
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend work [[$iterm getInst] getName]
        }
      }
    }
  }
  while {[llength $work] > 0} {
    set inst [$block findInst [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$inst eq "NULL" || [lsearch -exact $eco_cells $inst] >= 0} {
      continue
    }
    if {![removable $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      note_net $net
      $iterm disconnect
      if {[$iterm isInputSignal]} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]} {
            lappend work [[$driver getInst] getName]
          }
        }
      }
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched_nets [$net getName]
        odb::dbNet_destroy $net
      }
    }
    lappend swept [$inst getName]
    dict unset start_places [$inst getName]
    odb::dbInst_destroy $inst
  }
  puts "ECO: gates swept: [llength $swept]"
  foreach name $removed_outputs {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
      set load [lindex [$net getITerms] 0]
      error "ECO: $name of a removed register still has loads after the sweep, such as [[$load getInst] getName]/[[$load getMTerm] getName]"
    }
    dict unset touched_nets $name
    odb::dbNet_destroy $net
  }
}

# FIRST PLACES
# A new register starts at the median place of the old cells that drive its
# data cone. A new gate starts at the median place of the registers that it
# feeds, new registers first, so each cone sits by its own endpoint and only
# the wires between cones cross the block, to be buffered by the repair.
proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc median_place {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [center_of $inst] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [median $xs] [median $ys]]
}

proc is_register {inst} {
  return [string match *df* [[$inst getMaster] getName]]
}

# A new register counts as a source once it is placed, in an earlier round.
proc data_sources {inst} {
  global new_cell placed_registers
  set sources {}
  set seen [dict create]
  set queue [list [[$inst findITerm D] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {![info exists new_cell([$driver getName])] || [info exists placed_registers([$driver getName])]} {
        lappend sources $driver
      } elseif {![is_register $driver]} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend queue [$input getNet]
          }
        }
      }
    }
  }
  return $sources
}

proc endpoints_of {inst} {
  global new_cell
  set found {}
  set seen [dict create]
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend queue [$iterm getNet]
    }
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_register $load] || ![info exists new_cell([$load getName])]} {
        lappend found $load
      } else {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc bus_siblings {inst} {
  global block
  set name [$inst getName]
  set cut [string last "\\\[" $name]
  if {$cut < 0} {
    return {}
  }
  set stem [string range $name 0 [expr {$cut + 1}]]
  set found {}
  foreach other [$block getInsts] {
    if {$other ne $inst && [$other isPlaced] && [is_register $other] && [string first $stem [$other getName]] == 0} {
      lappend found $other
    }
  }
  return $found
}

# A register whose cone meets only new registers, such as a counter that
# counts a new register's events, is placed in a later round by those.
proc eco_first_places {} {
  global eco_cells new_cell placed_registers
  array unset new_cell
  array set new_cell {}
  array unset placed_registers
  array set placed_registers {}
  foreach inst $eco_cells {
    set new_cell([$inst getName]) 1
  }
  set waiting {}
  foreach inst $eco_cells {
    if {[is_register $inst]} {
      lappend waiting $inst
    }
  }
  while {[llength $waiting] > 0} {
    set placed {}
    set still {}
    foreach inst $waiting {
      set sources [data_sources $inst]
      if {[llength $sources] == 0} {
        lappend still $inst
        continue
      }
      lassign [median_place $sources] x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend placed $inst
    }
    # A register with a constant input, such as an unused bit of a widened
    # bus, goes to the registers of its own bus.
    if {[llength $placed] == 0} {
      foreach inst $still {
        set siblings [bus_siblings $inst]
        if {[llength $siblings] > 0} {
          lassign [median_place $siblings] x y
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          lappend placed $inst
        }
      }
      set unplaced {}
      foreach inst $still {
        if {[lsearch -exact $placed $inst] < 0} {
          lappend unplaced $inst
        }
      }
      set still $unplaced
    }
    if {[llength $placed] == 0} {
      set inst [lindex $still 0]
      set net [[$inst findITerm D] getNet]
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          puts "ECO: [$net getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$iterm getIoType]"
        }
      }
      error "ECO: the data cones of [llength $still] new registers, such as [$inst getName], meet no old cell"
    }
    foreach inst $placed {
      set placed_registers([$inst getName]) 1
    }
    set waiting $still
  }
  foreach inst $eco_cells {
    if {[is_register $inst]} {
      continue
    }
    set endpoints [endpoints_of $inst]
    set fed_new {}
    foreach endpoint $endpoints {
      if {[info exists new_cell([$endpoint getName])]} {
        lappend fed_new $endpoint
      }
    }
    if {[llength $fed_new] > 0} {
      set endpoints $fed_new
    }
    if {[llength $endpoints] == 0} {
      error "ECO: [$inst getName] feeds no register"
    }
    lassign [median_place $endpoints] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# A new register whose data come from far away can be placed far from the
# logic that reads it: the chip's new framer and merge registers went beside
# the demux in the west strip, 2.2 mm from the framer and the record FIFOs in
# the east strip. Each new register of a scope that already holds at least
# min_count registers goes to the median place of those, and stays there
# while the placer spreads the gates. Returns the registers so placed.
proc eco_place_by_scope {min_count} {
  global block new_cell
  set old_registers {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![info exists new_cell([$inst getName])] && [is_register $inst]} {
      lappend old_registers $inst
    }
  }
  set members [dict create]
  set moved {}
  foreach name [array names new_cell] {
    set inst [$block findInst $name]
    set cut [string last "." $name]
    if {$inst eq "NULL" || ![is_register $inst] || $cut < 0} {
      continue
    }
    set scope [string range $name 0 $cut]
    if {![dict exists $members $scope]} {
      set found {}
      foreach other $old_registers {
        if {[string first $scope [$other getName]] == 0} {
          lappend found $other
        }
      }
      dict set members $scope $found
    }
    set found [dict get $members $scope]
    if {[llength $found] < $min_count} {
      continue
    }
    lassign [median_place $found] x y
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    lappend moved $inst
  }
  puts "ECO: [llength $moved] new registers placed by the registers of their scope"
  return $moved
}

# A gate placed by its endpoints alone can sit far from its inputs: a new
# clock gate enable cone went to the clock gate, 445 um from the registers
# that feed it. Each round moves every new gate to the median place of the
# cells on its nets, drivers and loads alike.
proc eco_refine_places {rounds} {
  global eco_cells
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $eco_cells {
      if {[is_register $inst]} {
        continue
      }
      set neighbors {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst} {
            lappend neighbors [$other getInst]
          }
        }
      }
      if {[llength $neighbors] > 0} {
        lassign [median_place $neighbors] x y
        lassign [side_place $inst $x $y] x y
        $inst setLocation $x $y
      }
    }
  }
}

# SIDES OF THE PARTITIONS
# At the chip the four partitions fill the middle of the core from its south
# channel to its north one, so that a wire between the west and the east strip
# runs 2.2 mm or more round them. A new gate pulled to the middle of its nets
# lands on a partition and was legalized to either strip: the FIFO_PEAK read
# path of the chip's ECO 2 crossed between the strips five times. Once the
# partitions are given here, each new gate gets the strip of the median of its
# endpoints (partitions left out, since their centre is in neither strip), and
# every later place of the gate is kept to that strip. With unanimous, only a
# gate whose endpoints all lie in one strip gets it, and the placer keeps the
# others free: given a strip, the gates that read the enable in the west for
# the record FIFOs in the east made it cross once for each of them, and the
# channels between the partitions ran out of tracks. Without this call,
# places are as before.
proc eco_set_sides {partition_master gap {unanimous 0}} {
  global block eco_cells eco_band eco_side eco_band_gap
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  if {[llength $xs] == 0} {
    error "ECO: no instance of $partition_master to keep new gates beside"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set eco_band [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
  set eco_band_gap $gap
  set middle [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  array unset eco_side
  array set eco_side {}
  set counts [dict create west 0 east 0 free 0]
  foreach inst $eco_cells {
    if {[is_register $inst]} {
      continue
    }
    set xs {}
    foreach endpoint [endpoints_of $inst] {
      if {[[$endpoint getMaster] getName] ne $partition_master} {
        lappend xs [lindex [center_of $endpoint] 0]
      }
    }
    if {[llength $xs] == 0} {
      dict incr counts free
      continue
    }
    set xs [lsort -integer $xs]
    if {$unanimous && ([lindex $xs 0] < $middle) != ([lindex $xs end] < $middle)} {
      dict incr counts free
      continue
    }
    set side [expr {[median $xs] < $middle ? "west" : "east"}]
    set eco_side([$inst getName]) $side
    dict incr counts $side
  }
  puts "ECO: new gates by their endpoints: west strip [dict get $counts west], east strip [dict get $counts east], free [dict get $counts free]"
}

# A place of a gate that has a strip, moved out of the partitions' band to
# that strip's inner edge; the channels north and south of the band are free.
proc side_place {inst x y} {
  global eco_band eco_side eco_band_gap
  if {![info exists eco_band] || ![info exists eco_side([$inst getName])]} {
    return [list $x $y]
  }
  lassign $eco_band xl yl xh yh
  if {$y <= $yl || $y >= $yh} {
    return [list $x $y]
  }
  if {$eco_side([$inst getName]) eq "west"} {
    if {$x > $xl - $eco_band_gap} {
      set x [expr {$xl - $eco_band_gap}]
    }
  } elseif {$x < $xh + $eco_band_gap} {
    set x [expr {$xh + $eco_band_gap}]
  }
  return [list [expr {int($x)}] [expr {int($y)}]]
}

# After the spread, a gate that the placer took across or onto the band goes
# back to its strip: to the median place of its neighbours in that strip, or
# to the strip's inner edge if it has none there. Moved all to the edge, 328
# gates made a pile that the router took 33 minutes to clear. Returns how many
# moved.
proc eco_keep_sides {} {
  global eco_cells eco_band eco_side
  if {![info exists eco_band]} {
    return 0
  }
  lassign $eco_band xl yl xh yh
  set moved 0
  foreach inst $eco_cells {
    lassign [center_of $inst] cx cy
    lassign [side_place $inst $cx $cy] x y
    if {$x == $cx} {
      continue
    }
    set side $eco_side([$inst getName])
    set near {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbor [$other getInst]
        if {$neighbor eq $inst || [[$neighbor getMaster] isBlock]} {
          continue
        }
        lassign [center_of $neighbor] nx ny
        if {($side eq "west" && $nx < $xl) || ($side eq "east" && $nx > $xh)} {
          lappend near $neighbor
        }
      }
    }
    if {[llength $near] > 0} {
      lassign [median_place $near] x y
    }
    lassign [$inst getLocation] lx ly
    $inst setLocation [expr {$lx + $x - $cx}] [expr {$ly + $y - $cy}]
    incr moved
  }
  puts "ECO: new gates moved back to their strip after spreading: $moved"
  return $moved
}

# JUDGING AT GLOBAL ROUTE
# For trials of the placement: the touched nets are routed globally, timing
# is estimated from those routes, and the worst paths, the congestion and the
# database are written. The stage then ends without detailed routing.
proc eco_judge {} {
  global block touched_nets eco_results
  dict for {name unused} $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  # The estimate reads a whole global route of this session.
  global_route -allow_congestion -congestion_report_file $eco_results/judge_congestion.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -fields {cap slew fanout} -digits 3 \
    > $eco_results/judge_setup.rpt
  write_db $eco_results/judge.odb
}

# A large change does not fit beside its endpoints: the first places of
# 10,500 cells, legalized, left 22,000 overflows in global routing and
# 24,000 violations after detailed routing in one corner of the queue. The
# global placer then spreads the new cells, with every old cell locked, and
# changes no cell of the netlist.
proc eco_spread {density {timing_driven 0}} {
  lock_old_cells LOCKED
  if {$timing_driven} {
    global_placement -incremental -timing_driven -density $density -keep_resize_below_overflow 0
  } else {
    global_placement -incremental -density $density -keep_resize_below_overflow 0
  }
  lock_old_cells RESTORE
  count_moved spreading
}

# CLOCK AND RESET OF NEW REGISTERS
# A new register joins the tree that serves its sibling registers. The walk
# goes up through buffers and inverters to the tree's root and back down,
# keeping the sibling's polarity, so an inverted branch is never taken. A
# clock pin joins the nearest leaf net with room under the fanout limit if its
# driver is within near_leaf database units; otherwise a new leaf buffer, a
# copy of the nearest leaf's driver, is fed from the net that feeds that
# driver, so that the register sees the same number of buffers as the
# registers beside it. A reset pin joins the nearest net with room, and repair
# buffers it like any new net.
proc buffer_like {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}]
}

proc inverting {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Nets of the tree that carry the sibling's polarity, with whether they feed
# the pin of a register. The tree's inverters are counted from the root down.
# A net that feeds only clock gates lies a level above the registers' leaves:
# taken as a leaf, it clocked a new register of the partition 0.41 ns early.
proc tree_nets {net pin} {
  set root $net
  set parity 0
  while {1} {
    set driver [driver_of $root]
    if {$driver eq "NULL" || ![buffer_like [$driver getInst]]} {
      break
    }
    set above [input_net_of [$driver getInst]]
    if {$above eq "NULL"} {
      break
    }
    set parity [expr {$parity ^ [inverting [$driver getInst]]}]
    set root $above
  }
  set found {}
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] current polarity
    set queue [lrange $queue 1 end]
    set feeds 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq $pin} {
        if {[is_register $load]} {
          set feeds 1
        }
      } elseif {[buffer_like $load]} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [list [$out getNet] [expr {$polarity ^ [inverting $load]}]]
          }
        }
      }
    }
    if {$polarity == $parity} {
      lappend found [list $current $feeds]
    }
  }
  return $found
}

proc distance_to {net x y} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return -1
  }
  lassign [center_of [$driver getInst]] dx dy
  return [expr {abs($dx - $x) + abs($dy - $y)}]
}

proc eco_attach_pins {max_fanout near_leaf {new_leaf_first 0} {own_reset_leaves 0} {far_parent 0}} {
  global block attachments report eco_prefix eco_cells new_cell
  set clock_buffers 0
  set reset_buffers 0
  array set own_leaf {}
  foreach attachment $attachments {
    lassign $attachment inst_name pin siblings
    set inst [find_instance $inst_name]
    lassign [center_of $inst] x y
    set sibling_net NULL
    foreach sibling $siblings {
      set sibling_inst [$block findInst $sibling]
      if {$sibling_inst ne "NULL" && [[$sibling_inst findITerm $pin] getNet] ne "NULL"} {
        set sibling_net [[$sibling_inst findITerm $pin] getNet]
        break
      }
    }
    if {$sibling_net eq "NULL"} {
      error "ECO: no sibling of $inst_name carries its $pin net"
    }
    set nets [tree_nets $sibling_net $pin]
    set leaves {}
    foreach entry $nets {
      lassign $entry net feeds
      if {$feeds && [driver_of $net] ne "NULL"} {
        lappend leaves [list $net [distance_to $net $x $y]]
      }
    }
    set leaves [lsort -integer -index 1 $leaves]
    # With own_reset_leaves, a reset pin joins only leaf nets that this ECO
    # made, so that no old reset net gains loads: a new register on an old
    # reset leaf had the repair split it behind a sg13g2_buf_1, and the reset
    # path of the transmit divider flop missed recovery in shift mode by
    # 0.52 ns, a mode that the stage does not time.
    set own_only [expr {$own_reset_leaves && $pin eq "RESET_B"}]
    set best NULL
    set distance 0
    foreach leaf $leaves {
      lassign $leaf net leaf_distance
      if {$own_only && ![info exists own_leaf([$net getName])]} {
        continue
      }
      if {[sink_count $net] < $max_fanout} {
        set best $net
        set distance $leaf_distance
        break
      }
    }
    set feed NULL
    if {($pin eq "CLK" || $own_only) && ($best eq "NULL" || $distance > $near_leaf)} {
      foreach leaf $leaves {
        set model [[driver_of [lindex $leaf 0]] getInst]
        set parent [input_net_of $model]
        if {$parent eq "NULL" || [sink_count $parent] >= $max_fanout} {
          continue
        }
        set feed_distance [distance_to $parent $x $y]
        if {$feed eq "NULL" || $feed_distance < [lindex $feed 2]} {
          set feed [list $model $parent $feed_distance [lindex $leaf 1]]
        }
      }
    }
    # With new_leaf_first, a register farther than near_leaf from every leaf
    # with room gets a new leaf buffer from the nearest parent with room,
    # however far that parent's driver is: eleven new registers of the chip's
    # merge otherwise joined a leaf 1,367 um away, and their clock slew was
    # 216 ps against 150, while a long parent wire ahead of a new leaf buffer
    # kept within the limit.
    # A parent farther than far_parent while a leaf with room lies within it:
    # the new leaf buffer hangs on that leaf instead, one buffer deeper. Fed
    # from parents 2.6 to 3.0 mm away, the merge's new window registers of
    # sector 3 were the latest sinks by 0.8 ns in flat timing.
    set cascade 0
    if {$feed ne "NULL" && $far_parent > 0 && [lindex $feed 2] > $far_parent && $best ne "NULL" && $distance <= $far_parent} {
      set model [[driver_of $best] getInst]
      if {![inverting $model]} {
        set feed [list $model $best $distance $distance]
        set cascade 1
      }
    }
    if {$feed ne "NULL" && ($best eq "NULL" || [lindex $feed 2] < $distance || $new_leaf_first || $own_only)} {
      lassign $feed model parent feed_distance leaf_distance
      set master [$model getMaster]
      if {$own_only} {
        set buffer [odb::dbInst_create $block $master "${eco_prefix}_reset_buffer_$reset_buffers"]
      } else {
        set buffer [odb::dbInst_create $block $master "${eco_prefix}_clock_buffer_$clock_buffers"]
      }
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      lappend eco_cells $buffer
      set new_cell([$buffer getName]) 1
      if {$own_only} {
        set best [odb::dbNet_create $block "${eco_prefix}_reset_leaf_$reset_buffers"]
        set own_leaf([$best getName]) 1
      } else {
        set best [odb::dbNet_create $block "${eco_prefix}_clock_leaf_$clock_buffers"]
        $best setSigType CLOCK
      }
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $parent
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $best
        }
      }
      note_net $parent
      if {$own_only} {
        incr reset_buffers
      } else {
        incr clock_buffers
        puts $report "clock_buffer [$buffer getName]"
      }
      puts "ECO: new leaf buffer [$buffer getName] ([$master getName]) on [$parent getName], [expr {$feed_distance / 1000.0}] um from its driver"
      set distance 0
    } elseif {$best eq "NULL"} {
      error "ECO: every $pin net of the tree of $inst_name is at the fanout limit"
    }
    [$inst findITerm $pin] connect $best
    note_net $best
    puts "ECO: $inst_name $pin joins [$best getName], [expr {$distance / 1000.0}] um from its driver"
  }
}

# PLACEMENT
proc count_moved {step} {
  global block start_places
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name]} {
      lassign [dict get $start_places $name] x y
      if {[list {*}[$inst getLocation]] ne [list $x $y]} {
        lappend moved $name
      }
    }
  }
  puts "ECO: start cells moved after $step: [llength $moved] [lrange $moved 0 4]"
}

# Only the new cells move: every other cell is locked while the placer runs.
proc lock_old_cells {status} {
  global block eco_cells
  foreach inst [$block getInsts] {
    if {[lsearch -exact $eco_cells $inst] < 0 && [$inst isPlaced]} {
      if {$status eq "LOCKED"} {
        set ::held([$inst getName]) [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
      } elseif {[info exists ::held([$inst getName])]} {
        $inst setPlacementStatus $::held([$inst getName])
      }
    }
  }
}

proc eco_legalize {step} {
  lock_old_cells LOCKED
  detailed_placement
  lock_old_cells RESTORE
  count_moved $step
}

# NEW LOADS OF START REGISTERS
# New cone gates that read a start register hang on its output net beside the
# release's loads, and the repair then buffers the whole net: on the chip
# ECO 2 a fanout buffer came between enabled_q and its release load, and the
# receive FIFO's read path, which already had five hold delay cells, lost
# 0.12 ns (flat timing of run eco2-chip-closure-19: -0.039 ns). Where a start
# register's release loads end on paths with less than slack_limit (ns) by the
# placement's estimate, one new buffer beside the register takes its new loads,
# and the register's net, which then holds the release loads and that buffer,
# is kept out of both repairs (::eco_isolated_nets), so that no buffer comes
# between the register and its release loads. The buffer's own net is new
# logic and is repaired as such.
set ::eco_isolated_nets {}

proc eco_isolate_new_loads {buffer_master slack_limit} {
  global block start_places eco_cells eco_prefix
  estimate_parasitics -placement
  set candidates {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]] || ![is_register $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set old {}
      set new {}
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} {
          continue
        }
        if {[dict exists $start_places [[$load getInst] getName]]} {
          lappend old $load
        } else {
          lappend new $load
        }
      }
      if {[llength $old] == 0 || [llength $new] == 0} {
        continue
      }
      set worst 1e30
      foreach load $old {
        set slack [get_property [sta::db_to_sta_pin $load] slack_max]
        if {$slack < $worst} {
          set worst $slack
        }
      }
      if {$worst < $slack_limit} {
        lappend candidates [list $iterm $new $worst]
      }
    }
  }
  set count 0
  foreach candidate $candidates {
    lassign $candidate iterm new worst
    set net [$iterm getNet]
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set x [expr {[$box xMax] / 1000.0}]
    set y [expr {[$box yMin] / 1000.0}]
    set pins {}
    foreach load $new {
      lappend pins [sta::db_to_sta_pin $load]
    }
    set buffer [insert_buffer -buffer_cell $buffer_master -load_pins $pins -location [list $x $y] \
      -buffer_name ${eco_prefix}_isolate_$count -net_name ${eco_prefix}_isolated_$count]
    lappend ::eco_isolated_nets [$net getName]
    note_net $net
    foreach buffer_iterm [[sta::sta_to_db_inst $buffer] getITerms] {
      note_net [$buffer_iterm getNet]
    }
    puts "ECO: [llength $new] new loads of [$inst getName] ([format %.3f $worst] ns on its release loads) moved behind [get_full_name $buffer]"
    incr count
  }
  set eco_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]]} {
      lappend eco_cells $inst
    }
  }
  puts "ECO: start registers whose new loads went behind a buffer of their own: $count"
}

# REPAIR
# Old cells and the nets that the ECO did not touch are held as they are, so
# that the repair mends only the new logic.
proc eco_repair {setup_margin hold_margin} {
  global block eco_cells start_places touched_nets
  set held_cells {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $eco_cells $inst] < 0} {
      lappend held_cells [$inst getName]
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched_nets [$net getName]]} {
      lappend held_nets [$net getName]
    }
  }
  foreach name $::eco_isolated_nets {
    lappend held_nets $name
  }
  set_dont_touch [get_cells $held_cells]
  set_dont_touch [get_nets $held_nets]
  lock_old_cells LOCKED
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
  set before [llength [$block getInsts]]
  repair_design
  repair_timing -setup -hold -skip_last_gasp -setup_margin $setup_margin -hold_margin $hold_margin
  lock_old_cells RESTORE
  unset_dont_touch [get_cells $held_cells]
  unset_dont_touch [get_nets $held_nets]
  report_worst_slack -max
  report_worst_slack -min
  count_moved repair

  # The repair may also have removed buffers of the patched netlist.
  set eco_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]]} {
      lappend eco_cells $inst
    }
  }
  puts "ECO: repair cells: [expr {[llength [$block getInsts]] - $before}]"
  eco_legalize "legalizing the repair"
  foreach inst $eco_cells {
    foreach iterm [$inst getITerms] {
      note_net [$iterm getNet]
    }
  }
}

# INCREMENTAL ROUTE
# Touched nets lose their wires, so that the router connects their new pins.
proc eco_route {} {
  global block touched_nets rerouted eco_results
  set rerouted 0
  dict for {name unused} $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  global_route -end_incremental
  detailed_route -output_drc $eco_results/eco_route_drc.rpt \
    -bottom_routing_layer Metal2 -top_routing_layer Metal5
  check_antennas -report_file $eco_results/eco_antenna.rpt
  count_moved routing
}

# TRACKS BESIDE LONG PAD NETS
# An input pad drives its net into the core from its own pin, with no buffer
# that an ECO may size. New wires on the tracks next to such a net's long
# runs add coupling that its pad cannot drive: on the chip ECO 2, new nets on
# both neighbouring Metal5 tracks of the test_mode pad's net along the north
# edge took its coupling from 0.13 to 0.39 pF and its slew at sign-off from
# within the limit to 1.504 ns against 1.2 (run eco2-chip-closure-15). Every
# run of such a net on the layer longer than min_length (um) gets routing
# obstructions over the two tracks on each side while the ECO routes, and the
# stage takes them out before it saves. Taking the global router's capacity
# away over those runs instead left 47,511 violations in the first detailed
# route (run eco2-chip-closure-16).
proc pad_net_runs {layer_name min_length} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set runs {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_IOPadIn* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm p2c]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [[$iterm getNet] getWire]
    set previous {}
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
        set previous {}
      } elseif {$op == $odb::dbWireDecoder_POINT} {
        set layer [[$decoder getLayer] getName]
        set point [$decoder getPoint]
        if {[llength $previous] > 0 && [lindex $previous 0] eq $layer && $layer eq $layer_name} {
          lassign [lindex $previous 1] x0 y0
          lassign $point x1 y1
          if {max(abs($x1 - $x0), abs($y1 - $y0)) >= $min_length * $dbu} {
            lappend runs [list [[$iterm getNet] getName] [expr {min($x0, $x1) / double($dbu)}] \
              [expr {min($y0, $y1) / double($dbu)}] [expr {max($x0, $x1) / double($dbu)}] \
              [expr {max($y0, $y1) / double($dbu)}]]
          }
        }
        set previous [list $layer $point]
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        set previous {}
      }
    }
  }
  return $runs
}

proc eco_guard_pad_nets {layer_name min_length} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set layer [[$block getTech] findLayer $layer_name]
  set half_width [expr {[$layer getWidth] / 2}]
  set spacing [$layer getSpacing]
  set pitch [$layer getPitch]
  set guards {}
  foreach run [pad_net_runs $layer_name $min_length] {
    lassign $run net x0 y0 x1 y1
    set x0 [expr {round($x0 * $dbu)}]
    set y0 [expr {round($y0 * $dbu)}]
    set x1 [expr {round($x1 * $dbu)}]
    set y1 [expr {round($y1 * $dbu)}]
    # The two tracks on each side of the run, from one spacing off its edge.
    set near [expr {$half_width + $spacing}]
    set far [expr {2 * $pitch + $half_width}]
    if {$y0 == $y1} {
      set boxes [list [list $x0 [expr {$y0 + $near}] $x1 [expr {$y0 + $far}]] \
                      [list $x0 [expr {$y0 - $far}] $x1 [expr {$y0 - $near}]]]
    } else {
      set boxes [list [list [expr {$x0 + $near}] $y0 [expr {$x0 + $far}] $y1] \
                      [list [expr {$x0 - $far}] $y0 [expr {$x0 - $near}] $y1]]
    }
    foreach box $boxes {
      lappend guards [odb::dbObstruction_create $block $layer {*}$box]
    }
    puts "ECO: new $layer_name wires keep two tracks off pad net $net from [format {%.1f %.1f to %.1f %.1f} \
      [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]"
  }
  return $guards
}

proc eco_remove_guards {guards} {
  foreach guard $guards {
    odb::dbObstruction_destroy $guard
  }
}

# COUPLING
# New wires that run beside long nets of the start layout add coupling to
# them. Sign-off's slow corner reads the extracted capacitance 1.12 times, so
# the routed result is extracted and scaled the same way here. Each driver over
# its limit gets the next size of its cell in place, which fits where the
# sites to its right are free while the fill is out, and its nets are routed
# again.
# With eco_lef_vias set, the cut layers take the technology LEF's resistance
# (20 ohm a via from Via1 to Via4) for the extraction, as sign-off's
# extraction does, in place of the 2 ohm that the platform's RC settings give
# them for placement: with those, a new 2.4 mm net of the chip ECO 2 read 1.0
# kohm here and 4.0 kohm at sign-off, and the stage's repair saw paths 1.1 ns
# better than sign-off did (run eco2-chip-closure-16).
proc lef_cut_resistances {lef} {
  set in [open $lef]
  set found {}
  set layer ""
  set cut 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
      dict set found $layer $ohms
    }
  }
  close $in
  if {[dict size $found] == 0} {
    error "ECO: no cut layer resistance in $lef"
  }
  return $found
}

proc capacitance_violators {spef {with_slew 0}} {
  global block
  if {[info exists ::eco_lef_vias] && $::eco_lef_vias} {
    set tech [ord::get_db_tech]
    dict for {name ohms} [lef_cut_resistances $::tech_lef] {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        error "ECO: cut layer $name of the technology LEF is not in the database"
      }
      $layer setResistance $ohms
    }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  set in [open $spef]
  set text [read $in]
  close $in
  # With eco_fast_parasitics set, the fast corner reads the same extraction
  # at 0.88 times the capacitance, as sign-off's does, so that the hold repair
  # after routing sees the routed wires: without it the fast corner kept the
  # placement's estimate, and two new window registers missed hold by 65 ps
  # at sign-off after that repair.
  if {[info exists ::eco_fast_parasitics] && $::eco_fast_parasitics} {
    set fast_text $text
    if {[regsub -line {^\*C_UNIT 1 PF$} $fast_text {*C_UNIT 0.88 PF} fast_text] != 1} {
      error "ECO: no capacitance unit line of 1 PF in $spef"
    }
    set out [open $spef.fast w]
    puts -nonewline $out $fast_text
    close $out
  }
  if {[regsub -line {^\*C_UNIT 1 PF$} $text {*C_UNIT 1.12 PF} text] != 1} {
    error "ECO: no capacitance unit line of 1 PF in $spef"
  }
  set out [open $spef w]
  puts -nonewline $out $text
  close $out
  read_spef -corner slow $spef
  if {[info exists ::eco_fast_parasitics] && $::eco_fast_parasitics} {
    read_spef -corner fast $spef.fast
  }
  report_check_types -max_capacitance -violators -corner slow > $spef.violators
  set violators {}
  set in [open $spef.violators]
  while {[gets $in line] >= 0} {
    if {[regexp {^(\S+)/(\w+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \(VIOLATED\)} $line -> inst_name pin limit load slack]} {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [string match sg13g2_* [[$inst getMaster] getName]] \
          && ![string match *IOPad* [[$inst getMaster] getName]]} {
        lappend violators [list $inst $limit $load]
      }
    }
  }
  close $in
  if {$with_slew} {
    foreach violator [slew_violators $spef] {
      if {[lsearch -exact [lmap v $violators {lindex $v 0}] [lindex $violator 0]] < 0} {
        lappend violators $violator
      }
    }
  }
  return $violators
}

# Drivers of nets with a pin over its slew limit at the slow corner, pads'
# outputs into the core among them; a pad's pin on the board side is left
# out, since sign-off does not judge it. Each comes as {inst limit slew slew}:
# a driver over its slew limit gets a buffer, not a larger size. New wires
# beside a long net of the start layout slowed the test_mode pad's output to
# 1.60 ns against 1.2 at sign-off.
proc slew_violators {spef} {
  global block
  report_check_types -max_slew -violators -corner slow > $spef.slew_violators
  set violators {}
  set in [open $spef.slew_violators]
  while {[gets $in line] >= 0} {
    if {![regexp {^(\S+)/(\w+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \(VIOLATED\)} $line -> inst_name pin limit slew slack]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ([string match *IOPad* [[$inst getMaster] getName]] && $pin eq "pad")} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    if {![string match sg13g2_* [[$driver_inst getMaster] getName]]} {
      continue
    }
    if {[lsearch -exact [lmap v $violators {lindex $v 0}] $driver_inst] < 0} {
      lappend violators [list $driver_inst $limit $slew slew]
    }
  }
  close $in
  # A pad's output net held constant by case analysis has no slew in the
  # stage's timing, but sign-off judges it: the test_mode pad's 1.7 mm output
  # net read 1.60 ns against 1.2 there. With eco_pad_span set (in mm), an
  # input pad whose output net spans farther and feeds no clock pin gets a
  # buffer too. Not set by any stage: at 2 mm (the test_mode net alone; the
  # receive pads' reach 1.4 mm) the router could not reach the pad's pin
  # again once the net's wires were taken up (16 shorts inside the pad in run
  # eco2-chip-closure-13), as the release's pad feeds needed routing of
  # their own.
  if {![info exists ::eco_pad_span]} {
    return $violators
  }
  foreach inst [$block getInsts] {
    if {![string match sg13g2_IOPadIn* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm p2c]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    set clocked 0
    foreach iterm [[$output getNet] getITerms] {
      lassign [center_of [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
      if {[$iterm isClocked]} {
        set clocked 1
      }
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {!$clocked && $span > $::eco_pad_span * 1000000 && [lsearch -exact [lmap v $violators {lindex $v 0}] $inst] < 0} {
      lappend violators [list $inst 1.2 [expr {$span / 1000000.0}] slew]
    }
  }
  return $violators
}

proc next_size {inst} {
  global db block
  set master [$inst getMaster]
  if {![regexp {^(.*_)(\d+)$} [$master getName] -> family drive]} {
    return NULL
  }
  set box [$inst getBBox]
  foreach larger {2 4 8 16} {
    if {$larger <= $drive} {
      continue
    }
    set candidate [$db findMaster $family$larger]
    if {$candidate eq "NULL" || [$candidate getHeight] != [$master getHeight]} {
      continue
    }
    set x1 [expr {[$box xMin] + [$candidate getWidth]}]
    # The larger cell must end inside its row: two inverters grown at a
    # row's end failed the placement check (run eco2-chip-closure-18).
    set in_row 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= $x1} {
        set in_row 1
        break
      }
    }
    if {!$in_row} {
      return NULL
    }
    set free 1
    foreach other [$block getInsts] {
      if {$other eq $inst || ![$other isPlaced]} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box xMin] < $x1 && [$other_box xMax] > [$box xMin] \
          && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        set free 0
        break
      }
    }
    return [expr {$free ? $candidate : "NULL"}]
  }
  return NULL
}

proc eco_fix_capacitance {buffer_master {with_slew 0}} {
  global db block eco_cells eco_prefix eco_results touched_nets rerouted
  set ::eco_check_slew $with_slew
  set violators [capacitance_violators $eco_results/eco_routed_slow.spef $with_slew]
  puts "ECO: drivers over their capacitance limit after routing: [llength $violators]"
  if {[llength $violators] == 0} {
    return
  }
  set capacitance_buffers 0
  set buffered 0
  global_route -start_incremental
  foreach violator $violators {
    lassign $violator inst limit load kind
    set larger [expr {$kind eq "slew" ? "NULL" : [next_size $inst]}]
    if {$larger ne "NULL"} {
      puts "ECO: [$inst getName] drives [expr {$load * 1000}] fF over its [expr {$limit * 1000}] fF, resized from [[$inst getMaster] getName] to [$larger getName]"
      # A mirrored cell keeps its origin on the right edge when its master
      # changes, so it grows to the left over its neighbour. The lower left
      # corner is put back, and the cell grows into the free sites on its
      # right, which next_size checked.
      lassign [$inst getLocation] x y
      $inst swapMaster $larger
      $inst setLocation $x $y
    } else {
      # No room to grow: a new buffer beside the driver takes over the long
      # wire, and the driver is left with the buffer's input.
      set output NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set output $iterm
        }
      }
      set long_net [$output getNet]
      set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] "${eco_prefix}_capacitance_buffer_$capacitance_buffers"]
      set short_net [odb::dbNet_create $block "${eco_prefix}_capacitance_net_$capacitance_buffers"]
      # A pad's buffer starts at the nearest place inside the core.
      lassign [$inst getLocation] x y
      set core [$block getCoreArea]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend eco_cells $buffer
      $output disconnect
      $output connect $short_net
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $short_net
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $long_net
        }
      }
      note_net $short_net
      incr rerouted
      incr capacitance_buffers
      set buffered 1
      if {$kind eq "slew"} {
        puts "ECO: [$inst getName] drives a slew over its limit of $limit ns or a pad's net of $load mm, buffered by [$buffer getName] ($buffer_master)"
      } else {
        puts "ECO: [$inst getName] drives [expr {$load * 1000}] fF over its [expr {$limit * 1000}] fF, buffered by [$buffer getName] ($buffer_master)"
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        if {![dict exists $touched_nets [$net getName]]} {
          incr rerouted
        }
        note_net $net
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  if {$buffered} {
    lock_old_cells LOCKED
    detailed_placement
    lock_old_cells RESTORE
  }
  global_route -end_incremental
  detailed_route -output_drc $eco_results/eco_route_2_drc.rpt \
    -bottom_routing_layer Metal2 -top_routing_layer Metal5
  check_antennas -report_file $eco_results/eco_antenna_2.rpt
  set violators [capacitance_violators $eco_results/eco_routed_slow_2.spef $with_slew]
  if {[llength $violators] > 0} {
    error "ECO: [llength $violators] drivers still over their capacitance or slew limit after resizing, such as [[lindex $violators 0 0] getName]"
  }
  count_moved "resizing for capacitance"
}

# REPAIR AFTER ROUTING
# The estimate after placement read the new paths of a large change 0.55 ns
# better than the routed result at sign-off's capacitance scaling, so setup
# is repaired once more on the extracted parasitics that eco_fix_capacitance
# left loaded, with old cells and untouched nets held as before. Every net
# whose pins, cells or places changed in that round loses its wires and is
# routed again.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return [lsort $pins]
}

proc eco_repair_routed {setup_margin {hold_margin ""}} {
  global block eco_cells start_places touched_nets rerouted eco_results
  report_worst_slack -max
  report_worst_slack -min
  if {[sta::worst_slack -max] >= $setup_margin && ($hold_margin eq "" || [sta::worst_slack -min] >= $hold_margin)} {
    puts "ECO: setup and hold after routing meet their margins, no repair"
    return
  }
  set before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set before [$net getName] [net_pins $net]
    }
  }
  set held_cells {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $eco_cells $inst] < 0} {
      lappend held_cells [$inst getName]
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched_nets [$net getName]]} {
      lappend held_nets [$net getName]
    }
  }
  foreach name $::eco_isolated_nets {
    lappend held_nets $name
  }
  global_route -start_incremental
  set_dont_touch [get_cells $held_cells]
  set_dont_touch [get_nets $held_nets]
  lock_old_cells LOCKED
  set count [llength [$block getInsts]]
  # With a hold margin, new paths that the routed clock tree leaves short of
  # hold are mended too: two new window registers of the merge missed hold by
  # 139 ps at sign-off, on leaf buffers of their own.
  if {$hold_margin eq ""} {
    repair_timing -setup -skip_last_gasp -setup_margin $setup_margin
  } else {
    repair_timing -setup -hold -skip_last_gasp -setup_margin $setup_margin -hold_margin $hold_margin
  }
  lock_old_cells RESTORE
  unset_dont_touch [get_cells $held_cells]
  unset_dont_touch [get_nets $held_nets]
  puts "ECO: repair cells after routing: [expr {[llength [$block getInsts]] - $count}]"
  set eco_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]]} {
      lappend eco_cells $inst
    }
  }
  eco_legalize "legalizing the repair after routing"

  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
      continue
    }
    if {![dict exists $touched_nets $name]} {
      incr rerouted
    }
    note_net $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
  puts "ECO: nets changed by the repair after routing: $changed"
  global_route -end_incremental
  detailed_route -output_drc $eco_results/eco_route_3_drc.rpt \
    -bottom_routing_layer Metal2 -top_routing_layer Metal5
  check_antennas -report_file $eco_results/eco_antenna_3.rpt
  set violators [capacitance_violators $eco_results/eco_routed_slow_3.spef $::eco_check_slew]
  if {[llength $violators] > 0} {
    write_db $eco_results/6_final_failed.odb
    error "ECO: [llength $violators] drivers over their capacitance limit after the repair after routing, such as [[lindex $violators 0 0] getName], database in 6_final_failed.odb"
  }
  report_worst_slack -max
  count_moved "the repair after routing"
}

# LATE PATHS THROUGH START CELLS
# The repair after routing holds every start cell, so a register-to-register
# path made only of start cells that the ECO's new wires and loads slowed
# stays as it is: enabled_q to the receive FIFO's read word missed by 7 ps at
# sign-off (run eco2-chip-closure-17). Such a path gets its start cells grown
# in place, one at a time, each time the one whose next size gains the
# endpoint most, while the endpoint is below the margin and at most max_cells
# cells in all; a cell grows only into free sites on its right, and keeps its
# lower left corner, as in eco_fix_capacitance. Delay cells, registers, clock
# gates and pads are left alone. Paths from ports are left to the
# constraints: the flow's leave the rst_n input 2.2 ns short, sign-off's do
# not. A cell grows only if every path through it keeps
# eco_grow_hold_margin (ns) of hold. The grown cells' nets are routed again.
# With max_new above 0, new cells on such paths may grow too, at most max_new
# of them, and paths through new cells are taken as well; a new cell's size
# is the ECO's own, so it counts in no goal of resized cells. The framer's
# choice_q[1] stayed at -0.068 ns by the stage's timing behind a string of
# the repair's inv_4 cells on long wires (run eco2-chip-closure-19), which the
# repair after routing had left as they were.
set ::eco_grow_hold_margin 0.05

proc pin_slack {pin} {
  return [get_property $pin slack_max]
}

proc eco_grow_on_late_paths {margin max_cells {max_new 0}} {
  global block start_places eco_results touched_nets rerouted
  set grown {}
  set grown_start 0
  set grown_new 0
  set refused {}
  while {$grown_start < $max_cells || $grown_new < $max_new} {
    set target ""
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
        -slack_max $margin -sort_by_slack] {
      set start [get_property $path_end startpoint]
      set end [get_property $path_end endpoint]
      if {[$start is_top_level_port] || [$end is_top_level_port] || [lsearch -exact $refused [get_full_name $end]] >= 0} {
        continue
      }
      set target $path_end
      break
    }
    if {$target eq ""} {
      break
    }
    set end [get_property $target endpoint]
    set before [pin_slack $end]
    set best ""
    set best_slack $before
    foreach point [get_property $target points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set name [$inst getName]
      set master [$inst getMaster]
      set is_start [dict exists $start_places $name]
      if {($is_start && $grown_start >= $max_cells) || (!$is_start && $grown_new >= $max_new)
          || [lsearch -exact $grown $name] >= 0
          || [regexp {^sg13g2_(dlygate|sdf|df|dl|lgcp|slgcp|IOPad)} [$master getName]]} {
        continue
      }
      set larger [next_size $inst]
      if {$larger eq "NULL"} {
        continue
      }
      lassign [$inst getLocation] x y
      $inst swapMaster $larger
      $inst setLocation $x $y
      set slack [pin_slack $end]
      set hold [get_property $pin slack_min]
      $inst swapMaster $master
      $inst setLocation $x $y
      if {$slack > $best_slack + 0.001 && $hold >= $::eco_grow_hold_margin} {
        set best $inst
        set best_master $larger
        set best_slack $slack
      }
    }
    if {$best eq ""} {
      puts "ECO: no [expr {$max_new > 0 ? {} : {start }}]cell on the path to [get_full_name $end] ([format %.3f $before] ns) gains by growing"
      lappend refused [get_full_name $end]
      continue
    }
    set old_master [[$best getMaster] getName]
    lassign [$best getLocation] x y
    $best swapMaster $best_master
    $best setLocation $x $y
    lappend grown [$best getName]
    if {[dict exists $start_places [$best getName]]} {
      incr grown_start
    } else {
      incr grown_new
    }
    puts "ECO: [$best getName] grown from $old_master to [$best_master getName] for [get_full_name $end]:\
      [format %.3f $before] ns to [format %.3f $best_slack] ns"
  }
  if {[llength $grown] == 0} {
    puts "ECO: no register-to-register path [expr {$max_new > 0 ? {} : {of start cells }}]below $margin ns"
    return
  }
  puts "ECO: start cells grown: $grown_start, new cells grown: $grown_new"

  global_route -start_incremental
  foreach name $grown {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        if {![dict exists $touched_nets [$net getName]]} {
          incr rerouted
        }
        note_net $net
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $eco_results/eco_route_4_drc.rpt \
    -bottom_routing_layer Metal2 -top_routing_layer Metal5
  check_antennas -report_file $eco_results/eco_antenna_4.rpt
  set violators [capacitance_violators $eco_results/eco_routed_slow_4.spef $::eco_check_slew]
  if {[llength $violators] > 0} {
    error "ECO: [llength $violators] drivers over their capacitance or slew limit after growing start cells, such as [[lindex $violators 0 0] getName]"
  }
  report_worst_slack -max
  count_moved "growing start cells"
}

# FILL BACK
# Fill cells that a new cell overlaps stay out, and plain fill cells close
# the gaps that are left.
proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

proc eco_fill_back {fill_cells} {
  global db block start_places fillers fill_left_out fill_restored eco_prefix eco_results
  set new_boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name] || [[$inst getMaster] getName] ne [lindex [dict get $start_places $name] 3]} {
      lappend new_boxes [$inst getBBox]
    }
  }
  set fill_restored 0
  set fill_left_out {}
  foreach filler $fillers {
    lassign $filler name master_name x y orient
    set master [$db findMaster $master_name]
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set clash 0
    foreach box $new_boxes {
      if {[overlaps $box $x $y $x1 $y1]} {
        set clash 1
        break
      }
    }
    if {$clash} {
      lappend fill_left_out $name
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr fill_restored
  }
  filler_placement -prefix [string toupper $eco_prefix]_FILL_ $fill_cells
  global_connect
  if {[catch {check_placement -verbose} message]} {
    write_db $eco_results/6_final_failed.odb
    error "ECO: placement check failed, database in 6_final_failed.odb: $message"
  }
}

# NAMES
# The repair names its buffers by a counter, and took names of swept cells
# again: the chip's ECO 2 had 411 such cells, which sign-off counted as start
# cells moved and 368 as resized. A new cell with a start cell's name gets
# the ECO's prefix.
proc eco_unique_names {} {
  global block start_places eco_prefix
  set start [dict create]
  foreach name $::start_names {
    dict set start $name 1
  }
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name] && [dict exists $start $name]} {
      $inst rename "${eco_prefix}_$name"
      incr renamed
    }
  }
  puts "ECO: new cells renamed from swept cells' names: $renamed"
}

# CHANGES
# The change list is what scripts/eco_frozen.py turns into the sign-off
# configuration's frozen exceptions.
proc eco_write_changes {} {
  global block start_places report eco_cells swept fill_left_out fill_restored rerouted
  set moved {}
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name]} {
      lassign [dict get $start_places $name] x y orient master
      if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        lappend moved $name
      }
      if {[[$inst getMaster] getName] ne $master} {
        lappend resized $name
      }
    }
  }
  set added 0
  set added_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]]} {
      incr added
      if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        lappend added_cells [$inst getName]
      }
    }
  }
  global removed_names
  puts $report "cells_added $added"
  puts $report "cells_from_patch [llength $eco_cells]"
  puts $report "gates_swept [llength $swept]"
  puts $report "fill_left_out [llength $fill_left_out]"
  puts $report "fill_restored $fill_restored"
  puts $report "cells_moved [llength $moved]"
  puts $report "cells_resized [llength $resized]"
  puts $report "nets_rerouted $rerouted"
  foreach name $removed_names {
    puts $report "removed $name"
  }
  foreach name $swept {
    puts $report "swept $name"
  }
  foreach name $fill_left_out {
    puts $report "fill_out $name"
  }
  foreach name $moved {
    puts $report "moved $name"
  }
  foreach name $resized {
    puts $report "resized $name"
  }
  foreach name $added_cells {
    puts $report "added $name"
  }
  close $report
}
