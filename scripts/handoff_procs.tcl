# Takes the pins of every instance whose master matches one of the patterns off the signal nets,
# for this session only.
proc detach_cells {patterns} {
  set detached 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set listed 0
    foreach pattern $patterns {
      if {[string match $pattern $master]} {
        set listed 1
      }
    }
    if {!$listed} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        $pin disconnect
        incr detached
      }
    }
  }
  puts "pins taken off signal nets: $detached"
}

# Worst setup and hold slack of the design and of every endpoint, in ns, with INF where nothing is
# timed. Both hand-off constraint sessions write this table, so that they compare line by line.
proc write_slacks {file} {
  set lines [list "worst\t[slack_text [sta::worst_slack -max]]\t[slack_text [sta::worst_slack -min]]"]
  foreach pin [sta::endpoints] {
    set setup [slack_text [get_property $pin slack_max]]
    set hold [slack_text [get_property $pin slack_min]]
    lappend lines "[get_full_name $pin]\t$setup\t$hold"
  }
  set channel [open $file w]
  puts $channel [join [lsort $lines] \n]
  close $channel
}

proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return INF
  }
  return [format %.6f $value]
}
