source [file join [file dirname [info script]] handoff_procs.tcl]

# INPUTS
set corner $::env(HANDOFF_CORNER)
set libraries $::env(HANDOFF_LIBS_$corner)
set netlist $::env(HANDOFF_NETLIST)
set parasitics $::env(HANDOFF_SPEF)
set run $::env(HANDOFF_RUN)
set sdc $run.sdc
set tolerance $::env(HANDOFF_SLACK_TOLERANCE)
set label "HANDOFF SDC [file tail $sdc]"
file delete -force $run.check.slacks
foreach file [concat $libraries [list $netlist $parasitics $sdc $run.slacks $run.allowances]] {
  if {![file readable $file]} {
    puts "$label FAIL missing file $file"
    exit 1
  }
}

# DESIGN
# A session of its own with nothing sourced, as an integrator's timer starts.
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design $::env(HANDOFF_TOP)
read_spef $parasitics

# CONSTRAINTS
# Every warning or error while the file is read fails it: an unknown command, an object that the
# netlist lacks, or an exception that matches nothing.
set problems {}
set messages ""
set failed [catch {with_output_to_variable messages {read_sdc $sdc}} message]
puts $messages
if {$failed} {
  lappend problems "read_sdc stopped: [lindex [split $message \n] 0]"
}
foreach line [split $messages \n] {
  if {[regexp {\[(WARNING|ERROR)[^\]]*\]} $line]} {
    lappend problems $line
  }
}
if {[llength [info commands at_mean_arrival]] || [namespace exists ::clock_arrival]} {
  lappend problems "the file loads the sign-off procedures for port budgets"
}
set channel [open $sdc]
set text [read $channel]
close $channel
if {[string first -reference_pin $text] >= 0} {
  lappend problems "a port delay still counts from a reference pin"
}
if {[llength $problems]} {
  foreach problem $problems {
    puts "$label FAIL $problem"
  }
  exit 1
}

# SLACK
# Compared endpoint by endpoint with the session that read the constraints as written, on the
# same parasitics. An endpoint timed in one session alone fails, and so does a slack that moved
# by more than the tolerance. The exception is an output whose delay was resolved from a
# reference pin, which may come out lower by up to its allowance and never higher.
write_slacks $run.check.slacks
proc read_table {file} {
  set table {}
  set channel [open $file]
  foreach line [split [string trimright [read $channel] \n] \n] {
    if {$line ne ""} {
      set fields [split $line \t]
      dict set table [lindex $fields 0] [lrange $fields 1 end]
    }
  }
  close $channel
  return $table
}
set original [read_table $run.slacks]
set checked [read_table $run.check.slacks]
set allowances [read_table $run.allowances]

set mismatches {}
set largest 0.0
set lowered 0.0
foreach name [lsort -unique [concat [dict keys $original] [dict keys $checked]]] {
  if {![dict exists $original $name] || ![dict exists $checked $name]} {
    set slacks [expr {[dict exists $original $name] ? [dict get $original $name] : [dict get $checked $name]}]
    if {$slacks ne {INF INF}} {
      lappend mismatches "$name is timed in one session only"
    }
    continue
  }
  set allowance [expr {[dict exists $allowances $name] ? [lindex [dict get $allowances $name] 0] : 0.0}]
  foreach index {0 1} side {setup hold} {
    set before [lindex [dict get $original $name] $index]
    set after [lindex [dict get $checked $name] $index]
    if {$before eq "INF" || $after eq "INF"} {
      if {$before ne $after} {
        lappend mismatches "$name $side slack $before as written, $after resolved"
      }
      continue
    }
    set change [expr {$after - $before}]
    if {$allowance > 0.0 && $change < 0.0} {
      set lowered [expr {max($lowered, -$change)}]
    } else {
      set largest [expr {max($largest, abs($change))}]
    }
    if {$change > $tolerance || $change < -($allowance + $tolerance)} {
      lappend mismatches "$name $side slack $before as written, $after resolved"
    }
  }
}

lassign [dict get $original worst] setup_before hold_before
lassign [dict get $checked worst] setup_after hold_after
set allowance [tcl::mathfunc::max 0.0 {*}[concat {*}[dict values $allowances]]]
foreach side {setup hold} before [list $setup_before $hold_before] after [list $setup_after $hold_after] {
  if {$before eq "INF" || $after eq "INF" ? $before ne $after
      : $after - $before > $tolerance || $after - $before < -($allowance + $tolerance)} {
    lappend mismatches "worst $side slack $before as written, $after resolved"
  }
}
puts [format "%s: setup %s / %s ns, hold %s / %s ns (as written / resolved), %d endpoints,\
  %.6f ns largest change, resolved outputs up to %.6f ns lower" \
  $label $setup_before $setup_after $hold_before $hold_after [expr {[dict size $checked] - 1}] $largest $lowered]
if {[llength $mismatches]} {
  foreach mismatch [lrange $mismatches 0 19] {
    puts "$label FAIL $mismatch"
  }
  puts "$label FAIL [llength $mismatches] slacks differ beyond $tolerance ns or the allowance"
  exit 1
}
puts "$label PASS"
