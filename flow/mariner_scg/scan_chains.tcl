# CLOCK DOMAINS
# A flop's domain is the test clock mux (or the clk_b pad) that its clock
# pin reaches through buffers, inverters and clock gates. An odd number of
# inverters on the way makes it a falling-edge flop.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_domain {inst} {
  upvar #0 scan_clock_roots roots
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    if {[dict exists $roots [$cell getName]]} {
      return [list [dict get $roots [$cell getName]] [expr {$inversions % 2}]]
    }
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_inv* $master]} {
      incr inversions
      set net [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_*buf* $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_*gcp* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      break
    }
  }
  error "clock of [$inst getName] reaches no test clock mux"
}

# Pad cell of a chip port, found through the net on its pad pin.
proc port_pad {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      return [$iterm getInst]
    }
  }
  error "port $port reaches no pad cell"
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ORDER
# Flops in columns of the given width, west to east, north and south in turn.
proc walk_columns {flops column_width} {
  set columns [dict create]
  foreach inst $flops {
    lassign [center $inst] x y
    dict lappend columns [expr {$x / $column_width}] [list $inst $y]
  }
  set order {}
  set southward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set members [lsort -integer -index 1 [dict get $columns $column]]
    if {$southward} {
      set members [lreverse $members]
    }
    foreach member $members {
      lappend order [lindex $member 0]
    }
    set southward [expr {!$southward}]
  }
  return $order
}

# Neither a chain nor a segment before a lockup latch may end on a
# synchronizer's first stage, which must feed its second stage alone, so such
# a flop at the end changes place with the last flop before it that is not one.
proc move_synchronizer_from_end {order} {
  set last [expr {[llength $order] - 1}]
  if {![string match *stage1_q* [[lindex $order $last] getName]]} {
    return $order
  }
  for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *stage1_q* [[lindex $order $index] getName]]} {
      set moved [lindex $order $index]
      set order [lreplace $order $index $index [lindex $order $last]]
      return [lreplace $order $last $last $moved]
    }
  }
  error "scan chain holds only synchronizer stages"
}

# STITCH
# Each chain runs from its scan input pad net to the test input of its scan
# output mux. Every chain opens with a share of the receive flops, because
# the scan inputs are receive data pins and their path in the functional
# modes is then timed against rx_clk. The other domains follow on the first
# chain, each in its own segment, and a latch that is open while the
# segment's clock is low follows every segment, so hold between the trees
# does not depend on their skew. A falling-edge flop goes just ahead of the
# core flop nearest to it. Its link to the next flop has only half a core
# cycle in the functional modes, and a link across the die missed it.
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc stitch_chip_chains {chains column_width lockup_master tie_master tie_pin chain_file} {
  upvar #0 scan_clock_roots roots
  set db [ord::get_db]
  set block [ord::get_db_block]

  set segments [dict create]
  set falling {}
  set core {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [clock_domain $inst] domain inverted
    if {$inverted} {
      lappend falling $inst
    } elseif {$domain eq "core"} {
      lappend core $inst
    } else {
      dict lappend segments $domain $inst
    }
  }

  # Core flops in bands from north to south, one band a chain. The first
  # chain's band is shorter by the other domains' flops.
  set chain_count [llength $chains]
  set others 0
  dict for {domain members} $segments {
    incr others [llength $members]
  }
  set total [expr {[llength $core] + $others + [llength $falling]}]
  set core [lsort -integer -decreasing -index 1 [lmap inst $core {list $inst [lindex [center $inst] 1]}]]
  set core [lmap entry $core {lindex $entry 0}]
  set first 0
  set lines {}
  set lockups 0
  set chain_pieces {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set target [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
    set pieces {}
    set domains [lsort -command {apply {{a b} {expr {($b eq "receive") - ($a eq "receive")}}}} [dict keys $segments]]
    foreach domain $domains {
      set members [dict get $segments $domain]
      if {$domain eq "receive"} {
        set share [lrange $members [expr {$chain * [llength $members] / $chain_count}] \
          [expr {($chain + 1) * [llength $members] / $chain_count - 1}]]
        lappend pieces [list $domain [move_synchronizer_from_end [walk_columns $share $column_width]]]
        incr target -[llength $share]
      } elseif {$chain == 0} {
        lappend pieces [list $domain [move_synchronizer_from_end [walk_columns $members $column_width]]]
        incr target -[llength $members]
      }
    }
    if {$chain == $chain_count - 1} {
      set band [lrange $core $first end]
    } else {
      set band [lrange $core $first [expr {$first + $target - 1}]]
    }
    incr first [llength $band]
    lappend pieces [list core [move_synchronizer_from_end [walk_columns $band $column_width]]]
    lappend chain_pieces $pieces
  }

  # FALLING-EDGE FLOPS
  foreach inst $falling {
    lassign [center $inst] fx fy
    set best ""
    foreach pieces $chain_pieces chain_index [lsearch -all $chain_pieces *] {
      foreach piece $pieces piece_index [lsearch -all $pieces *] {
        lassign $piece domain members
        if {$domain ne "core"} {
          continue
        }
        foreach member $members member_index [lsearch -all $members *] {
          lassign [center $member] mx my
          set distance [expr {abs($mx - $fx) + abs($my - $fy)}]
          if {$best eq "" || $distance < $best} {
            set best $distance
            set place [list $chain_index $piece_index $member_index]
          }
        }
      }
    }
    if {$best eq ""} {
      error "no core flop to follow [$inst getName]"
    }
    lassign $place chain_index piece_index member_index
    set pieces [lindex $chain_pieces $chain_index]
    lassign [lindex $pieces $piece_index] domain members
    set members [linsert $members $member_index $inst]
    lset pieces $piece_index [list $domain $members]
    lset chain_pieces $chain_index $pieces
    puts "falling-edge flop [$inst getName] ahead of [[lindex $members [expr {$member_index + 1}]] getName], [expr {$best / double([$block getDbUnitsPerMicron])}] um away"
  }

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set pieces [lindex $chain_pieces $chain]
    lassign [lindex $chains $chain] name scan_in_port scan_out_port
    set previous [[[port_pad $scan_in_port] findITerm p2c] getNet]
    set mux [[driver_of [[[port_pad $scan_out_port] findITerm c2p] getNet]] getInst]
    while {[regexp {^sg13g2_(buf|inv)} [[$mux getMaster] getName]]} {
      set mux [[driver_of [[$mux findITerm A] getNet]] getInst]
    }
    set mux_input [$mux findITerm A1]
    if {$mux_input eq "NULL"} {
      error "$scan_out_port is not driven by a scan output mux"
    }
    # The length is counted in shift cycles. A falling-edge flop behind a
    # rising-edge flop takes its bit half a cycle later and passes it on at
    # the next rising edge, so it adds no cycle and loads its predecessor's bit.
    set length 0
    set after_flop 0
    foreach piece $pieces {
      lassign $piece domain members
      foreach inst $members {
        set pin [$inst findITerm SCD]
        $pin disconnect
        $pin connect $previous
        set previous [output_net $inst Q]
        if {!($inst in $falling && $after_flop)} {
          incr length
        }
        set after_flop 1
      }
      if {$domain in {core falling}} {
        continue
      }

      # LOCKUP LATCH
      set root [$block findInst [dict keys [dict filter $roots value $domain]]]
      set clock_net [[$root findITerm [expr {[string match *pad* [$root getName]] ? "p2c" : "X"}]] getNet]
      lassign [center [lindex $members end]] x y
      set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_${name}_$domain"]
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set tie [odb::dbInst_create $block [$db findMaster $tie_master] "scan_lockup_tie_${name}_$domain"]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block "scan_lockup_reset_${name}_$domain"]
      [$tie findITerm $tie_pin] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect $clock_net
      set previous [output_net $latch Q]
      set after_flop 0
      incr lockups
    }
    $mux_input disconnect
    $mux_input connect $previous
    lappend lines "$name $scan_in_port $scan_out_port $length"
  }

  set channel [open $chain_file w]
  puts $channel [join $lines \n]
  close $channel
  puts "scan chains: [join $lines {, }], $lockups lockup latches"
  return $lines
}
