source [file join [file dirname [info script]] load.tcl]

set skew_limit $::env(FLAT_SKEW_LIMIT)
set insertion_limit $::env(FLAT_INSERTION_LIMIT)
set sram_pins_expected $::env(FLAT_SRAM_PINS)
set core_clock core_clk
set status 0

proc fail {message} {
  global status mode corner
  puts "FLAT FAIL skew $mode $corner: $message"
  set status 1
}

# CLOCK ARRIVAL
# Every sink is measured on the transition that the rising edge of the core
# clock gives at its pin. A falling-edge register then counts with the same
# edge as its neighbours, and its arrival is not shifted by half a period.
proc core_path {pin min_max} {
  global core_clock
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $transition $min_max]
      if {$path eq "NULL" || $path eq ""} {
        continue
      }
      if {[regexp "$core_clock \\^" [$path tag]]} {
        return $path
      }
    }
  }
  return ""
}

proc arrival_ns {path} {
  return [expr {[$path arrival] * 1e9}]
}

# SINKS
# Edge-triggered registers of the core clock, split into the top and each
# partition, and the clock pins of every SRAM. A register or SRAM pin that the
# core clock does not reach is a missing sink. The SRAMs' timing views make
# their clock pins register pins too, so they are taken out of the register
# lists and counted once, by name. The single-port threshold RAM names its
# only clock pin A_CLK.
set partition_pattern {^(u_sector[0-9]+)/}
set top_registers {}
set top_other 0
set top_unclocked {}
array set partition_registers {}
array set partition_expected {}
foreach instance $partition_instances {
  set partition_registers($instance) {}
  set partition_expected($instance) 0
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  set clock_names {}
  foreach clock $clocks {
    lappend clock_names [get_name $clock]
  }
  if {[regexp $partition_pattern $name -> instance]} {
    incr partition_expected($instance)
    if {$core_clock in $clock_names} {
      lappend partition_registers($instance) $pin
    }
  } elseif {$core_clock in $clock_names} {
    lappend top_registers $pin
  } elseif {[llength $clock_names] == 0} {
    lappend top_unclocked $name
  } else {
    incr top_other
  }
}

set sram_pins {}
set sram_missing {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
  set reference [get_property $cell ref_name]
  if {[string match RM_IHPSG13_2P_* $reference]} {
    set pin_names {A_CLK B_CLK}
  } else {
    set pin_names {A_CLK}
  }
  foreach pin_name $pin_names {
    set pin [get_pins -quiet [get_full_name $cell]/$pin_name]
    if {[llength $pin] != 1 || [core_path $pin max] eq ""} {
      lappend sram_missing "[get_full_name $cell]/$pin_name"
    } else {
      lappend sram_pins $pin
    }
  }
}

puts "FLAT SINKS $mode $corner top registers [llength $top_registers], other clocks $top_other, unclocked [llength $top_unclocked]"
set partition_total 0
foreach instance $partition_instances {
  set found [llength $partition_registers($instance)]
  incr partition_total $found
  puts "FLAT SINKS $mode $corner $instance registers $found of $partition_expected($instance)"
  if {$found == 0 || $found < $partition_expected($instance)} {
    fail "$instance has $found core clock registers of $partition_expected($instance)"
  }
}
puts "FLAT SINKS $mode $corner SRAM clock pins [llength $sram_pins] of $sram_pins_expected"
if {[llength $sram_pins] != $sram_pins_expected} {
  fail "[llength $sram_pins] SRAM clock pins of $sram_pins_expected reached by $core_clock"
}
foreach pin $sram_missing {
  puts "FLAT MISSING $pin"
}
if {[llength $top_registers] == 0} {
  fail "no top register on $core_clock"
}
foreach name $top_unclocked {
  puts "FLAT UNCLOCKED $name"
}
if {[llength $top_unclocked] > 0} {
  fail "[llength $top_unclocked] top registers without a clock"
}

set sinks [concat $top_registers $sram_pins]
foreach instance $partition_instances {
  set sinks [concat $sinks $partition_registers($instance)]
}

proc sink_group {name} {
  if {[regexp {^(u_sector[0-9]+)/} $name -> instance]} {
    return $instance
  }
  return top
}

# Extremes over the sinks: latest late and earliest early arrival, each with
# its sink and its path from the clock root.
proc extremes {sinks} {
  set latest -1e9
  set earliest 1e9
  foreach pin $sinks {
    set late [core_path $pin max]
    set early [core_path $pin min]
    if {$late eq "" || $early eq ""} {
      continue
    }
    set late_ns [arrival_ns $late]
    set early_ns [arrival_ns $early]
    if {$late_ns > $latest} {
      set latest $late_ns
      set latest_pin $pin
    }
    if {$early_ns < $earliest} {
      set earliest $early_ns
      set earliest_pin $pin
    }
  }
  return [list $latest $latest_pin $earliest $earliest_pin]
}

# Late arrival of every sink, with the spread per group.
proc late_arrivals {sinks file} {
  set out [open $file w]
  array set low {}
  array set high {}
  set lowest 1e9
  set highest -1e9
  foreach pin $sinks {
    set path [core_path $pin max]
    if {$path eq ""} {
      continue
    }
    set name [get_full_name $pin]
    set arrival [arrival_ns $path]
    puts $out [format "%.3f %s" $arrival $name]
    set group [sink_group $name]
    if {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set group sram
    }
    foreach key [list $group all] {
      if {![info exists low($key)] || $arrival < $low($key)} {
        set low($key) $arrival
        set low_pin($key) $name
      }
      if {![info exists high($key)] || $arrival > $high($key)} {
        set high($key) $arrival
        set high_pin($key) $name
      }
    }
  }
  close $out
  set rows {}
  foreach key [lsort [array names low]] {
    lappend rows $key $low($key) $high($key) $low_pin($key) $high_pin($key)
  }
  return $rows
}

# COMMON PATH
# The pins from the clock root to a sink, root first.
proc root_pins {path} {
  set pins {}
  foreach pin [$path pins] {
    set pins [linsert $pins 0 [get_full_name $pin]]
  }
  return $pins
}

# NOMINAL
# Late arrivals without the variation derates.
set derate_late 1.05
set derate_early 0.95
unset_timing_derate
set nominal [late_arrivals $sinks $::env(FLAT_SINK_FILE)]
set nominal_low [lindex $nominal [expr {[lsearch -exact $nominal all] + 1}]]
set nominal_high [lindex $nominal [expr {[lsearch -exact $nominal all] + 2}]]
set nominal_skew [expr {$nominal_high - $nominal_low}]

# VARIATION
# The constraints' derates again, between the latest late and the earliest
# early sink. The raw figure derates their common path too; the path from the
# pad to the last pin that both share is the same wire and cells, so its
# late-early difference is credited back.
set_timing_derate -early $derate_early
set_timing_derate -late $derate_late
lassign [extremes $sinks] latest latest_pin earliest earliest_pin
set ocv_skew [expr {$latest - $earliest}]
set late_pins [root_pins [core_path $latest_pin max]]
set early_pins [root_pins [core_path $earliest_pin min]]
set common ""
foreach late_pin $late_pins early_pin $early_pins {
  if {$late_pin ne $early_pin} {
    break
  }
  set common $late_pin
}
set credit 0.0
if {$common ne ""} {
  set common_pin [get_pins $common]
  set credit [expr {[arrival_ns [core_path $common_pin max]] - [arrival_ns [core_path $common_pin min]]}]
}
set ocv_skew_credited [expr {$ocv_skew - $credit}]

# PAD
# Insertion counts from the clock pad's pad pin. The arrival there is the
# board driver's delay into the pad, which the source latency also holds.
set pad_pin [get_pins -quiet [dict get {func_a u_pad_clk_a.u_cell/pad func_b u_pad_clk_b.u_cell/pad} $mode]]
if {[llength $pad_pin] != 1} {
  puts "FLAT FAIL skew $mode $corner: no clock pad pin"
  exit 1
}
proc pad_arrival {pin min_max} {
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
    if {$path ne "NULL" && $path ne ""} {
      return [arrival_ns $path]
    }
  }
  return ""
}
set pad_late [pad_arrival $pad_pin max]
unset_timing_derate
set pad_nominal [pad_arrival $pad_pin max]
set_timing_derate -early $derate_early
set_timing_derate -late $derate_late
if {$pad_late eq "" || $pad_nominal eq ""} {
  puts "FLAT FAIL skew $mode $corner: no arrival at the clock pad pin"
  exit 1
}
set insertion_nominal [expr {$nominal_high - $pad_nominal}]
set insertion_late [expr {$latest - $pad_late}]

# REPORT
set report [open $::env(FLAT_REPORT) w]
puts $report "core clock skew and insertion, mode $mode, corner $corner"
puts $report "\n== sinks"
puts $report "top registers [llength $top_registers]"
foreach instance $partition_instances {
  puts $report "$instance registers [llength $partition_registers($instance)] of $partition_expected($instance)"
}
puts $report "SRAM clock pins [llength $sram_pins] of $sram_pins_expected"
puts $report "all sinks [llength $sinks]"
puts $report "\n== late_arrivals"
puts $report "late arrivals without derates (ns): group, earliest, latest, spread"
foreach {group low high low_pin high_pin} $nominal {
  puts $report [format "%-10s %7.3f %7.3f %7.3f  earliest %s  latest %s" $group $low $high [expr {$high - $low}] $low_pin $high_pin]
}
puts $report "\n== variation"
puts $report [format "latest late   %7.3f  %s" $latest [get_full_name $latest_pin]]
puts $report [format "earliest early %7.3f  %s" $earliest [get_full_name $earliest_pin]]
puts $report [format "skew with derates %7.3f" $ocv_skew]
puts $report [format "common path to %s, credit %7.3f" $common $credit]
puts $report [format "skew with derates less the common path %7.3f" $ocv_skew_credited]
puts $report "\n== limits"
puts $report [format "skew %.3f, with variation %.3f, limit %.3f" $nominal_skew $ocv_skew_credited $skew_limit]
puts $report [format "arrival at %s %.3f, latest late %.3f" [get_full_name $pad_pin] $pad_nominal $pad_late]
puts $report [format "from the source: insertion %.3f, latest late %.3f" $nominal_high $latest]
puts $report [format "from the pad: insertion %.3f, latest late %.3f, limit %.3f" $insertion_nominal $insertion_late $insertion_limit]
foreach {title pin min_max} [list latest_late_path $latest_pin max earliest_early_path $earliest_pin min] {
  puts $report "\n== $title"
  foreach name [root_pins [core_path $pin $min_max]] {
    puts $report [format "%7.3f  %s" [arrival_ns [core_path [get_pins $name] $min_max]] $name]
  }
}
close $report

# RESULT
puts [format "FLAT RESULT skew %s %s sinks %d (SRAM %d) skew %.3f variation %.3f insertion from the pad %.3f latest late %.3f (from the source %.3f, %.3f)" \
  $mode $corner [llength $sinks] [llength $sram_pins] $nominal_skew $ocv_skew_credited $insertion_nominal $insertion_late $nominal_high $latest]
if {$nominal_skew > $skew_limit} {
  fail [format "skew %.3f ns over %.3f ns" $nominal_skew $skew_limit]
}
if {$ocv_skew_credited > $skew_limit} {
  fail [format "skew with variation %.3f ns over %.3f ns" $ocv_skew_credited $skew_limit]
}
if {$insertion_late > $insertion_limit} {
  fail [format "insertion %.3f ns from the pad (latest late) over %.3f ns" $insertion_late $insertion_limit]
}
exit $status
