# SCAN ORDER ON A ROUTED CHIP
# A top chain is read from the database by walking back from its scan
# output mux to its scan input pad. Each element is a cell on the scan path
# with the pin that takes the chain's data: SCD of a scan flop, D of a
# lockup latch, A of a buffer or hold gate.
proc scan_order_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_order_pad {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan order: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "scan order: port $port reaches no pad cell"
}

proc scan_order_data_pin {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    return SCD
  } elseif {[string match sg13g2_dllr* $master]} {
    return D
  } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
    return A
  }
  return ""
}

# The scan output mux is the first cell behind the output pad that is not a
# buffer or hold gate, and the chain enters it on A1.
proc scan_order_mux {scan_out} {
  set net [[[scan_order_pad $scan_out] findITerm c2p] getNet]
  while {1} {
    set driver [scan_order_driver $net]
    if {$driver eq "NULL"} {
      error "scan order: $scan_out has no driver"
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  if {[$inst findITerm A1] eq "NULL"} {
    error "scan order: $scan_out is not driven by a scan output mux"
  }
  return $inst
}

proc scan_order_elements {scan_in scan_out} {
  set pad [scan_order_pad $scan_in]
  set net [[[scan_order_mux $scan_out] findITerm A1] getNet]
  set elements {}
  while {1} {
    if {$net eq "NULL"} {
      error "scan order: the chain to $scan_out is open"
    }
    set driver [scan_order_driver $net]
    if {$driver eq "NULL"} {
      error "scan order: [$net getName] on the chain to $scan_out has no driver"
    }
    set inst [$driver getInst]
    if {$inst eq $pad} {
      break
    }
    set pin [scan_order_data_pin $inst]
    if {$pin eq ""} {
      error "scan order: [$inst getName] ([[$inst getMaster] getName]) on the chain to $scan_out is no scan cell"
    }
    set elements [linsert $elements 0 [list $inst $pin]]
    set net [[$inst findITerm $pin] getNet]
    if {[llength $elements] > 100000} {
      error "scan order: the chain to $scan_out does not reach $scan_in"
    }
  }
  return $elements
}

proc scan_order_is_flop {element} {
  return [string match sg13g2_sdf* [[[lindex $element 0] getMaster] getName]]
}

# A flop is falling-edge when its clock pin reaches the tree root through an
# odd number of inverters.
proc scan_order_falling {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [scan_order_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_inv* $master]} {
      incr inversions
      set net [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_buf* $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_*gcp* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      break
    }
  }
  return [expr {$inversions % 2}]
}

# FALLING-EDGE FLOP TO THE HEAD
# A falling-edge flop behind a rising-edge flop loads that flop's bit half a
# cycle after it, so the pair holds one bit and the chain is one shift cycle
# shorter than its flops. At the head, the flop takes the bit that the
# tester drives, which no other flop holds. The chain is cut ahead of the
# flop and turned round: scan input, the flop and the elements behind it,
# then the elements that were ahead of it, then the scan output mux. Three
# pins change net and no cell is added or moved. The buffer that the scan
# input pad drives stays first and takes the long wire to the flop, since
# the pad's own output has no capacitance to spare for it (556 fF against
# 512 fF when the flop hung on the pad).
proc scan_order_rotate {scan_in scan_out} {
  set elements [scan_order_elements $scan_in $scan_out]
  set falling {}
  set behind_storage 0
  foreach element $elements {
    if {[scan_order_is_flop $element] && [scan_order_falling [lindex $element 0]] && $behind_storage} {
      lappend falling $element
    }
    if {[lindex $element 1] ne "A"} {
      set behind_storage 1
    }
  }
  if {[llength $falling] == 0} {
    return {}
  }
  if {[llength $falling] > 1} {
    error "scan order: [llength $falling] falling-edge flops behind other flops on the chain to $scan_out, and only one can lead"
  }
  lassign [lindex $falling 0] flop pin
  set mux_input [[scan_order_mux $scan_out] findITerm A1]
  set first 0
  if {[lindex $elements 0 1] eq "A" && [lindex $elements 1 0] ne $flop} {
    set first 1
  }
  set head_pin [[lindex $elements $first 0] findITerm [lindex $elements $first 1]]
  set flop_pin [$flop findITerm $pin]
  set head_net [$head_pin getNet]
  set flop_net [$flop_pin getNet]
  set end_net [$mux_input getNet]
  foreach iterm [list $head_pin $flop_pin $mux_input] {
    $iterm disconnect
  }
  $flop_pin connect $head_net
  $head_pin connect $end_net
  $mux_input connect $flop_net
  return [list [$flop getName] [list [[lindex $elements $first 0] getName] [lindex $elements $first 1]] \
    [list $head_net $flop_net $end_net]]
}

# Length in shift cycles, one for every scan flop.
proc scan_order_length {scan_in scan_out} {
  set count 0
  foreach element [scan_order_elements $scan_in $scan_out] {
    incr count [scan_order_is_flop $element]
  }
  return $count
}
