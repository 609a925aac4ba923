proc port_net {name} {
  set term [[ord::get_db_block] findBTerm $name]
  if {$term eq "NULL"} {
    error "no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

proc port_y {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc has_loads {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 1
    }
  }
  expr {[llength [$net getBTerms]] > 0}
}

# A cell that drives nothing is removed, and so is every cell before it that then drives nothing.
proc remove_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      } elseif {![$iterm isOutputSignal]} {
        lappend inputs $net
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {![has_loads $net]} {
      foreach iterm [$net getITerms] {
        remove_unloaded [$iterm getInst]
      }
    }
  }
}

# The RTL drives each scan output low through a tie cell and a buffer, which are removed here.
proc free_output_port {name} {
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $iterm disconnect
      remove_unloaded $inst
    }
  }
}

proc sort_by {index items} {
  lsort -integer -index $index $items
}

# Scan chains are stitched by location after global placement. The flops are split into equal
# bands from south to north, one band a chain, and each band is walked west to east in columns,
# north and south in turn, so that every chain starts at the west edge and ends at the east edge.
proc order_chains {flops chain_count column_width} {
  set points {}
  foreach inst $flops {
    lappend points [list $inst {*}[center $inst]]
  }
  set points [sort_by 2 $points]
  set total [llength $points]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set band [sort_by 1 [lrange $points $first $last]]
    set columns [dict create]
    foreach point $band {
      dict lappend columns [expr {[lindex $point 1] / $column_width}] $point
    }
    set order {}
    set northward 1
    foreach column [lsort -integer [dict keys $columns]] {
      set members [sort_by 2 [dict get $columns $column]]
      if {!$northward} {
        set members [lreverse $members]
      }
      foreach point $members {
        lappend order [lindex $point 0]
      }
      set northward [expr {!$northward}]
    }
    lappend chains $order
  }
  return $chains
}

# Each chain ends on its last scan flop, whose output drives the scan output port directly. There is
# no lockup latch at the partition's exit: each partition chain leaves the partition straight for a
# tx_data pad and the tester, so no flop of another clock tree follows it, and a latch launching on
# the falling edge leaves no room in the tester's locked shift budget (outputs 0 to 10 ns against
# clk_b at 40 ns, where the chip measured -2.16 ns).
proc stitch_scan_chains {flop_pattern chain_count column_width chain_file} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match $flop_pattern [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] < $chain_count} {
    error "found [llength $flops] scan flops for $chain_count chains"
  }
  set chains [order_chains $flops $chain_count [dbu $column_width]]

  # Chains are given to the scan inputs in the order of their pins from south to north.
  set inputs {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend inputs [list $chain [port_y "scan_in\[$chain\]"]]
  }
  set band_of_chain {}
  set band 0
  foreach entry [sort_by 1 $inputs] {
    dict set band_of_chain [lindex $entry 0] $band
    incr band
  }

  set lines {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains [dict get $band_of_chain $chain]]
    set scan_in "scan_in\[$chain\]"
    set scan_out "scan_out\[$chain\]"

    set previous [port_net $scan_in]
    foreach inst $order {
      set pin [$inst findITerm SCD]
      $pin disconnect
      $pin connect $previous
      set previous [output_net $inst Q]
    }

    # CHAIN END
    # The scan output port moves from its tie net onto the last flop's output net. Port buffering
    # later puts a buffer between the two.
    free_output_port $scan_out
    set term [$block findBTerm $scan_out]
    set tie_net [$term getNet]
    $term disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
    $term connect $previous

    lappend lines "chain$chain $scan_in $scan_out [llength $order]"
  }

  set channel [open $chain_file w]
  puts $channel [join $lines \n]
  close $channel
  return $lines
}
