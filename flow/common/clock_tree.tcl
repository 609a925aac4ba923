proc detach_macro_clock_pins {pin_names} {
  set detached {}
  foreach inst [block_instances] {
    foreach pin_name $pin_names {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      lappend detached [list $inst $pin_name [$iterm getNet]]
      $iterm disconnect
    }
  }
  puts "macro clock pins detached: [llength $detached]"
  return $detached
}

proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Leaf buffers of the tree below a root net: buffers whose output drives sinks.
proc leaf_buffers {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_buffer $inst]} {
        continue
      }
      set out [[output_iterm $inst] getNet]
      set drives_sinks 0
      foreach load [$out getITerms] {
        if {[$load isInputSignal] && ![is_buffer [$load getInst]]} {
          set drives_sinks 1
        }
      }
      if {$drives_sinks} {
        lappend leaves $inst
      }
      lappend nets $out
    }
  }
  return $leaves
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

# Each macro clock pin joins the nearest leaf net of the register tree that has room under the
# fanout limit, so that it is clocked at the same level of the tree as the registers.
proc attach_macro_clock_pins {detached} {
  set leaves_of [dict create]
  foreach entry $detached {
    lassign $entry inst pin_name net
    if {![dict exists $leaves_of [$net getName]]} {
      dict set leaves_of [$net getName] [leaf_buffers $net]
    }
    set iterm [$inst findITerm $pin_name]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    set best NULL
    set best_distance 0
    foreach leaf [dict get $leaves_of [$net getName]] {
      if {[load_count [[output_iterm $leaf] getNet]] >= $::clock_fanout_limit} {
        continue
      }
      set leaf_distance [distance $leaf $x $y]
      if {$best eq "NULL" || $leaf_distance < $best_distance} {
        set best $leaf
        set best_distance $leaf_distance
      }
    }
    if {$best eq "NULL"} {
      error "no leaf of the [$net getName] tree has room for [$inst getName]/$pin_name"
    }
    set leaf_net [[output_iterm $best] getNet]
    $iterm connect $leaf_net
    puts [format "%s/%s on %s, %.1f um from its buffer" [$inst getName] $pin_name [$leaf_net getName] \
      [microns $best_distance]]
  }
}
