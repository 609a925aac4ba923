source $::env(CHIP_FLOW_DIR)/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(PARTITION_LEF)
foreach lib $cell_libs {
  read_liberty $lib
}
read_db $::env(CHIP_RESULTS)/2_2_pad_ring.odb
source $::env(CHIP_FLOW_DIR)/supply_nets.tcl

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring sits between the pad cells and the core. It is fed from the supply
# pads below, not through the pad ring's rails. Metal1 rails reach TopMetal1
# straps in the strips and margins, and TopMetal2 straps cross the whole core,
# partitions included.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_core_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strip_strap_width \
  -pitch $strip_strap_pitch -offset [expr {$strip_strap_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width \
  -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 4}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# A partition brings its own grid with supply pins on TopMetal1. Only vias
# are added, where the core's TopMetal2 straps cross those pins.
define_pdn_grid -name partition -macro -cells $partition_master -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# PAD FEEDS
# Each core supply pad gets its own strap from its rail segment to the ring of
# its net. A feed that lands on the pad ring's rails beside the pad passes
# through filler cells, whose metal the IR analysis does not read as a path.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set feed_via [$tech findVia TopVia2EWNS]
set feed_margin [expr {round($pad_feed_margin * $dbu)}]
set piece_width [expr {round($pad_feed_piece_width * $dbu)}]
set feed_clearance [expr {round($pad_feed_clearance * $dbu)}]
set via_pitch [expr {round($pad_feed_via_pitch * $dbu)}]
set die [$block getDieArea]

proc pad_side {inst} {
  upvar die die
  set box [$inst getBBox]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set best {}
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $nearest} {
      set best $side
      set nearest $distance
    }
  }
  return $best
}

# Shapes of a net on a layer, as {x0 y0 x1 y1}, from its special wires and,
# for one instance, from its pins.
proc net_shapes {net layer_name {inst ""}} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set layers [via_layers $box]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      if {$layer_name in $layers} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {$inst ne ""} {
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] eq "NULL" || [[$geometry getTechLayer] getName] ne $layer_name} {
            continue
          }
          set rect [odb::Rect]
          $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
          $transform apply $rect
          lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
  }
  return $shapes
}

proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

# Cuts the strap's width (along the pad row) around every shape of another
# net on the strap's layer, keeping the clearance.
proc free_spans {strap layer_name net along_x} {
  upvar block block feed_clearance clearance
  lassign $strap x0 y0 x1 y1
  set spans [list [expr {$along_x ? [list $x0 $x1] : [list $y0 $y1]}]]
  foreach other [$block getNets] {
    if {$other eq $net || ![$other isSpecial]} {
      continue
    }
    foreach shape [net_shapes $other $layer_name] {
      lassign $shape sx0 sy0 sx1 sy1
      set grown [list [expr {$sx0 - $clearance}] [expr {$sy0 - $clearance}] \
        [expr {$sx1 + $clearance}] [expr {$sy1 + $clearance}]]
      if {[overlap $strap $grown] eq ""} {
        continue
      }
      lassign $grown gx0 gy0 gx1 gy1
      set low [expr {$along_x ? $gx0 : $gy0}]
      set high [expr {$along_x ? $gx1 : $gy1}]
      set cut {}
      foreach span $spans {
        lassign $span from to
        if {$low > $from} {
          lappend cut [list $from [expr {min($to, $low)}]]
        }
        if {$high < $to} {
          lappend cut [list [expr {max($from, $high)}] $to]
        }
      }
      set spans [lmap span $cut {expr {[lindex $span 1] - [lindex $span 0] > 0 ? $span : [continue]}}]
    }
  }

  # A strap also keeps the clearance from a shape of its own net that it
  # does not overlap, since a narrow gap breaks the spacing rule all the same.
  set merged {}
  foreach span $spans {
    lassign $span from to
    foreach shape [net_shapes $net $layer_name] {
      lassign $shape sx0 sy0 sx1 sy1
      set across [expr {$along_x ? ($sy0 < $y1 && $sy1 > $y0) : ($sx0 < $x1 && $sx1 > $x0)}]
      if {!$across} {
        continue
      }
      set low [expr {$along_x ? $sx0 : $sy0}]
      set high [expr {$along_x ? $sx1 : $sy1}]
      if {$high <= $from && $high > $from - $clearance} {
        set from [expr {$high + $clearance}]
      }
      if {$low >= $to && $low < $to + $clearance} {
        set to [expr {$low - $clearance}]
      }
    }
    if {$to > $from} {
      lappend merged [list $from $to]
    }
  }
  return $merged
}

# Cuts keep clear of the vias that the grid already has there.
proc add_via_array {swire area existing} {
  upvar feed_via via via_pitch pitch feed_clearance clearance
  lassign $area x0 y0 x1 y1
  set enclosure 1200
  for {set x [expr {$x0 + $enclosure}]} {$x <= $x1 - $enclosure} {incr x $pitch} {
    for {set y [expr {$y0 + $enclosure}]} {$y <= $y1 - $enclosure} {incr y $pitch} {
      set free 1
      foreach box $existing {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 - $clearance && $x < $bx1 + $clearance && $y > $by0 - $clearance && $y < $by1 + $clearance} {
          set free 0
          break
        }
      }
      if {$free} {
        odb::dbSBox_create $swire $via $x $y STRIPE
      }
    }
  }
}

proc net_vias {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && "TopMetal2" in [via_layers $box]} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

set feed_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $supply_pad_master(VDD)} {
    set net [$block findNet VDD]
  } elseif {$master eq $supply_pad_master(VSS)} {
    set net [$block findNet VSS]
  } else {
    continue
  }
  set side [pad_side $inst]
  set vertical_side [expr {$side eq "west" || $side eq "east"}]
  set ring_layer [expr {$vertical_side ? "TopMetal1" : "TopMetal2"}]

  # VDD straps run on TopMetal2 from the pad's TopMetal2 rail. The VSS rail
  # has no TopMetal2, and on the north and south sides its strap runs on
  # TopMetal1 under the outer VDD ring.
  if {[$net getName] eq "VDD" || $vertical_side} {
    set strap_layer TopMetal2
  } else {
    set strap_layer TopMetal1
  }
  set via_layer [expr {$strap_layer eq "TopMetal2" ? "TopMetal1" : "TopMetal2"}]

  # Rail segment of the pad: its pin shapes deeper than the outer stub.
  set box [$inst getBBox]
  set rails {}
  foreach layer_name {TopMetal1 TopMetal2} {
    foreach shape [net_shapes $net $layer_name $inst] {
      lassign $shape sx0 sy0 sx1 sy1
      set depth [expr {$vertical_side ? $sx1 - $sx0 : $sy1 - $sy0}]
      if {$depth > 5 * $dbu && [overlap $shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] ne ""} {
        lappend rails $shape
      }
    }
  }
  set ring {}
  foreach shape [net_shapes $net $ring_layer] {
    lassign $shape sx0 sy0 sx1 sy1
    set runs_along [expr {$vertical_side ? $sy1 - $sy0 > $sx1 - $sx0 : $sx1 - $sx0 > $sy1 - $sy0}]
    set across [expr {$vertical_side ? ($sy0 < [$box yMax] && $sy1 > [$box yMin]) : ($sx0 < [$box xMax] && $sx1 > [$box xMin])}]
    if {!$runs_along || !$across} {
      continue
    }
    set distance [expr {$vertical_side ? abs(($sx0 + $sx1) / 2 - ([$box xMin] + [$box xMax]) / 2) \
      : abs(($sy0 + $sy1) / 2 - ([$box yMin] + [$box yMax]) / 2)}]
    if {$ring eq "" || $distance < $ring_distance} {
      set ring $shape
      set ring_distance $distance
    }
  }
  if {$ring eq "" || [llength $rails] == 0} {
    error "supply pad [$inst getName] has no ring or rail to join"
  }

  # From the outer edge of the rail to the far edge of the ring. A rail on
  # the strap's own layer sets the start, since the pad's obstruction covers
  # the rest of that layer.
  set own_layer_rails [net_shapes $net $strap_layer $inst]
  set own_layer_rails [lmap rail $own_layer_rails {expr {$rail in $rails ? $rail : [continue]}}]
  set joins_own_layer [expr {[llength $own_layer_rails] > 0}]
  if {$joins_own_layer} {
    set rails $own_layer_rails
  }
  set start {}
  foreach rail $rails {
    lassign $rail rx0 ry0 rx1 ry1
    set edge [switch $side {west {set rx0} east {set rx1} south {set ry0} north {set ry1}}]
    if {$start eq "" || ($side in {west south} ? $edge < $start : $edge > $start)} {
      set start $edge
    }
  }
  lassign $ring qx0 qy0 qx1 qy1
  switch $side {
    west  {set strap [list $start [expr {[$box yMin] + $feed_margin}] $qx1 [expr {[$box yMax] - $feed_margin}]]}
    east  {set strap [list $qx0 [expr {[$box yMin] + $feed_margin}] $start [expr {[$box yMax] - $feed_margin}]]}
    south {set strap [list [expr {[$box xMin] + $feed_margin}] $start [expr {[$box xMax] - $feed_margin}] $qy1]}
    north {set strap [list [expr {[$box xMin] + $feed_margin}] $qy0 [expr {[$box xMax] - $feed_margin}] $start]}
  }

  # A strap that joins the pad's rail on its own layer gets no cuts over the
  # pad, since the pad's own TopVia2 array already joins its rails there and
  # cuts at another pitch on top of it break the via spacing rules.
  set existing [net_vias $net]
  if {$joins_own_layer} {
    lappend existing [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set layer [$tech findLayer $strap_layer]
  lassign $strap x0 y0 x1 y1
  # A wider span keeps only its middle, so that no feed needs slits. A
  # shape of the same net that runs beside the feed, such as a ring's end at a
  # die corner, merges with it into one wider shape. Of the pieces that cover
  # such shapes or keep clear of them, the widest whose merged width stays
  # under the slit limit is taken.
  set along_x [expr {!$vertical_side}]
  lassign $strap x0 y0 x1 y1
  set beside {}
  foreach shape [net_shapes $net $strap_layer] {
    lassign $shape sx0 sy0 sx1 sy1
    if {$along_x ? ($sy0 < $y1 && $sy1 > $y0) : ($sx0 < $x1 && $sx1 > $x0)} {
      lappend beside [expr {$along_x ? [list $sx0 $sx1] : [list $sy0 $sy1]}]
    }
  }
  set pieces {}
  foreach span [free_spans $strap $strap_layer $net $along_x] {
    lassign $span span_from span_to
    set middle [expr {($span_from + $span_to - $piece_width) / 20 * 10}]
    set candidates [list [list [expr {max($span_from, $middle)}] [expr {min($span_to, $middle + $piece_width)}]]]
    foreach interval $beside {
      lassign $interval low high
      set from [expr {max($span_from, ($high - $piece_width + 9) / 10 * 10)}]
      lappend candidates [list $from [expr {min($span_to, $from + $piece_width)}]]
      lappend candidates [list $span_from [expr {min($span_to, ($low - $feed_clearance) / 10 * 10)}]]
      lappend candidates [list [expr {max($span_from, ($high + $feed_clearance + 9) / 10 * 10)}] $span_to]
    }
    set best {}
    foreach candidate $candidates {
      lassign $candidate from to
      set to [expr {min($to, $from + $piece_width)}]
      if {$to - $from < 5 * $dbu} {
        continue
      }
      set merged_from $from
      set merged_to $to
      set valid 1
      foreach interval $beside {
        lassign $interval low high
        if {($low <= $from && $high >= $to) || $high <= $from - $feed_clearance || $low >= $to + $feed_clearance} {
          continue
        }
        if {$high <= $from || $low >= $to} {
          set valid 0
          break
        }
        set merged_from [expr {min($merged_from, $low)}]
        set merged_to [expr {max($merged_to, $high)}]
      }
      if {$valid && $merged_to - $merged_from <= $piece_width \
          && ($best eq "" || $to - $from > [lindex $best 1] - [lindex $best 0])} {
        set best [list $from $to]
      }
    }
    if {$best eq ""} {
      puts "pad feed of [$inst getName]: no piece of $span_from $span_to clears its own net's shapes"
      continue
    }
    lappend pieces $best
  }
  foreach span $pieces {
    lassign $span from to
    if {$to - $from < 5 * $dbu} {
      continue
    }
    if {$vertical_side} {
      set piece [list $x0 $from $x1 $to]
    } else {
      set piece [list $from $y0 $to $y1]
    }
    odb::dbSBox_create $swire $layer {*}$piece STRIPE
    foreach shape [net_shapes $net $via_layer $inst] {
      set area [overlap $piece $shape]
      if {$area ne ""} {
        add_via_array $swire $area $existing
      }
    }
    incr feed_count
  }
}
puts "pad feeds: $feed_count straps"

write_db $::env(CHIP_RESULTS)/2_3_power_grid.odb
write_def $::env(CHIP_RESULTS)/2_3_power_grid.def
