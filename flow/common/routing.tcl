proc route_globally {report} {
  set_routing_layers -signal $::signal_layers
  foreach {layer adjustment} $::routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_report_file $report -allow_congestion
}

# The chip's wires into the input pins are protected here by a diode beside each input's first
# cell, since the chip cannot place cells inside the block. The abstract states the diode's area.
proc protect_input_ports {diode_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_master]
  set count 0
  foreach term [$block getBTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
      continue
    }
    set first NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set first [$iterm getInst]
        break
      }
    }
    if {$first eq "NULL"} {
      continue
    }
    # Brackets in an instance name read as a bus index in SPEF, which leaves the pin unannotated.
    set name [string map {[ _ ] {}} [$term getName]]
    set diode [odb::dbInst_create $block $master "${name}_diode"]
    $diode setLocation {*}[$first getLocation]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr count
  }
  return $count
}
