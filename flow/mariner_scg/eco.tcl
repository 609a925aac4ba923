source $::env(CHIP_FLOW_DIR)/load.tcl
read_db $::env(ECO_START)
set_routing_layers -signal $route_signal_layers -clock $route_signal_layers
set_dont_use $dont_use_cells
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(CHIP_RESULTS)/eco_changes.txt w]
set eco_cells {}
set touched_nets [dict create]
array set cone_net {}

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

# START STATE
# Every start cell is recorded, so that the placement check below can show
# that none has moved.
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# FILL OUT
# The fill cells are taken out so that the new cells can be legalized into
# their sites. Those that no new cell overlaps are put back afterwards with
# their own names, masters and places.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match FILLER_* [$inst getName]]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "ECO: fill cells taken out: [llength $fillers]"

# GUIDES
# The database keeps no guides, so the routed cells are routed globally
# again before the incremental session opens.
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
global_route -start_incremental

# EDITS
proc cone_net_of {name} {
  global cone_net block
  if {![info exists cone_net($name)]} {
    set cone_net($name) [odb::dbNet_create $block $name]
  }
  note_net $cone_net($name)
  return $cone_net($name)
}

proc eco_register {name master_name} {
  global db block eco_cells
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

set rewired {}
proc eco_rewire {inst_name pin net_name} {
  global rewired
  set iterm [[find_instance $inst_name] findITerm $pin]
  set old [$iterm getNet]
  note_net $old
  $iterm disconnect
  $iterm connect [cone_net_of $net_name]
  lappend rewired $old
}

set attachments {}
proc eco_attach {inst_name pin siblings} {
  global attachments
  lappend attachments [list $inst_name $pin $siblings]
}

source $::env(ECO_EDITS)
puts "ECO: cells from the patched netlist: [llength $eco_cells]"

# SWEEP
# Gates of the old cones that now drive nothing are removed, walking back
# from the rewired pins. Registers, clock gates, pads and partitions stay.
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

set swept {}
set work {}
foreach net $rewired {
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend work [$iterm getInst]
      }
    }
  }
}
while {[llength $work] > 0} {
  set inst [lindex $work 0]
  set work [lrange $work 1 end]
  if {[lsearch -exact $eco_cells $inst] >= 0 || [lsearch -exact $swept [$inst getName]] >= 0} {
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
          lappend work [$driver getInst]
        }
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset touched_nets [$net getName]
      odb::dbNet_destroy $net
    }
  }
  lappend swept [$inst getName]
  odb::dbInst_destroy $inst
}
puts "ECO: gates swept: [llength $swept]"

# FIRST PLACES
# Each new cell starts at the mean place of the old cells on its nets, and
# cells that only meet new cells follow them over a few rounds. Nets of more
# than 16 pins (clocks, resets, enables) do not pull.
proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

array set place {}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $eco_cells {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[info exists place($peer)]} {
          lassign $place($peer) x y
        } elseif {[lsearch -exact $eco_cells $peer] >= 0} {
          continue
        } else {
          lassign [center_of $peer] x y
        }
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
      }
    }
    if {$count > 0} {
      set place($inst) [list [expr {$xs / $count}] [expr {$ys / $count}]]
    }
  }
}
foreach inst $eco_cells {
  if {![info exists place($inst)]} {
    error "ECO: [$inst getName] meets no placed cell"
  }
  lassign $place($inst) x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# CLOCK AND RESET OF NEW REGISTERS
# A new register joins a leaf net of the tree that serves its sibling
# registers, the one whose driver is nearest, among those with room under the
# fanout limit. The walk goes up through buffers and inverters to the tree's
# root and collects every net that feeds a register pin of the same name.
set max_fanout 8   ;# the Liberty limit, which sign-off holds

proc buffer_like {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc tree_leaves {net pin} {
  set root $net
  while {1} {
    set driver [driver_of $root]
    if {$driver eq "NULL" || ![buffer_like [$driver getInst]]} {
      break
    }
    set input_net NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input_net [$iterm getNet]
      }
    }
    if {$input_net eq "NULL"} {
      break
    }
    set root $input_net
  }
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set feeds 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq $pin} {
        set feeds 1
      } elseif {[buffer_like [$iterm getInst]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
    if {$feeds} {
      lappend leaves $current
    }
  }
  return $leaves
}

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
  set best NULL
  set best_distance 0
  foreach leaf [tree_leaves $sibling_net $pin] {
    if {[sink_count $leaf] >= $max_fanout} {
      continue
    }
    set driver [driver_of $leaf]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [center_of [$driver getInst]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "ECO: every leaf net of the $pin tree of $inst_name is at the fanout limit"
  }
  [$inst findITerm $pin] connect $best
  note_net $best
  puts "ECO: $inst_name $pin joins [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
}
global_connect

# LEGALIZE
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

lock_old_cells LOCKED
detailed_placement
lock_old_cells RESTORE

# REPAIR
# The release's extracted parasitics stand for the nets that kept their
# wires. New nets have none yet, which reads hold pessimistically.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF_$corner)
}
report_worst_slack -max
report_worst_slack -min

# Old cells are held as they are, and no margin is asked for (1 ps under
# zero, so that endpoints that only just meet hold are not padded), so that the
# repair mends only paths that the ECO made to fail. The release's paths keep
# the margins that its own repair gave them.
set old_cells {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_cells $inst] < 0} {
    lappend old_cells [$inst getName]
  }
}
set_dont_touch [get_cells $old_cells]
set before [llength [$block getInsts]]
repair_timing -setup -hold -skip_last_gasp -setup_margin 0 -hold_margin -0.001
unset_dont_touch [get_cells $old_cells]
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] && [lsearch -exact $eco_cells $inst] < 0} {
    lappend eco_cells $inst
  }
}
puts "ECO: repair cells: [expr {[llength [$block getInsts]] - $before}]"
lock_old_cells LOCKED
detailed_placement
lock_old_cells RESTORE
foreach inst $eco_cells {
  foreach iterm [$inst getITerms] {
    note_net [$iterm getNet]
  }
}

# INCREMENTAL ROUTE
# Touched nets lose their wires, so that the router connects their new pins.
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
detailed_route -output_drc $::env(CHIP_RESULTS)/eco_route_drc.rpt \
  -bottom_routing_layer Metal2 -top_routing_layer Metal5
check_antennas -report_file $::env(CHIP_RESULTS)/eco_antenna.rpt

# FILL BACK
# Fill cells that a new cell overlaps stay out, and plain fill cells close
# the gaps that are left.
proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}
set new_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name] || [[$inst getMaster] getName] ne [lindex [dict get $start_places $name] 3]} {
    lappend new_boxes [$inst getBBox]
  }
}
set restored 0
set left_out {}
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
    lappend left_out $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
filler_placement -prefix ECO1_FILL_ $fill_cells
global_connect
check_placement

# CHANGES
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
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]]} {
    incr added
  }
}
puts $report "cells_added $added"
puts $report "cells_from_patch [llength $eco_cells]"
puts $report "gates_swept [llength $swept]"
puts $report "fill_left_out [llength $left_out]"
puts $report "fill_restored $restored"
puts $report "cells_moved [llength $moved]"
puts $report "cells_resized [llength $resized]"
puts $report "nets_rerouted $rerouted"
foreach name $swept {
  puts $report "swept $name"
}
foreach name $left_out {
  puts $report "fill_out $name"
}
foreach name $moved {
  puts $report "moved $name"
}
foreach name $resized {
  puts $report "resized $name"
}
close $report

report_design_area
save_stage 6_final
