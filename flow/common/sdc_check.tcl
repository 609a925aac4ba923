# Each object query made while the constraints are read is checked pattern by pattern, so that a
# constraint whose target matches nothing is reported even when the timer only warns and goes on.
set ::unmatched_constraints {}

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  if {[info commands ::unchecked_$command] ne ""} {
    continue
  }
  rename ::$command ::unchecked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set objects [::unchecked_COMMAND {*}$args]
    if {"-quiet" in $args || "-of_objects" in $args} {
      return $objects
    }
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word eq "-filter"} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {[llength [::unchecked_COMMAND -quiet {*}$options $pattern]] == 0} {
        lappend ::unmatched_constraints "COMMAND $pattern"
      }
    }
    return $objects
  }]
}

proc report_unmatched_constraints {file} {
  file mkdir [file dirname $file]
  set channel [open $file w]
  foreach query $::unmatched_constraints {
    puts $channel $query
  }
  close $channel
  puts "constraint queries that match nothing: [llength $::unmatched_constraints]"
}
