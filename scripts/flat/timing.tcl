source [file join [file dirname [info script]] load.tcl]
report_parasitic_annotation

set report_file $::env(FLAT_REPORT)
set report [open $report_file w]
puts $report "flat timing, mode $mode, corner $corner"
close $report

proc section {name} {
  global report_file
  set report [open $report_file a]
  puts $report "\n== $name"
  close $report
}

proc slack_ns {value} {
  if {$value > 1e30 || $value < -1e30} {
    return "none"
  }
  return [format %.3f [expr {$value * 1e9}]]
}

# SUMMARY
set setup_wns [slack_ns [sta::worst_slack_cmd max]]
set setup_tns [slack_ns [sta::total_negative_slack_cmd max]]
set hold_wns [slack_ns [sta::worst_slack_cmd min]]
set hold_tns [slack_ns [sta::total_negative_slack_cmd min]]
section summary
set report [open $report_file a]
puts $report "setup WNS $setup_wns ns, TNS $setup_tns ns"
puts $report "hold WNS $hold_wns ns, TNS $hold_tns ns"
close $report

# WORST PATHS
section setup_endpoints
report_checks -path_delay max -group_path_count 10 -format end >> $report_file
section hold_endpoints
report_checks -path_delay min -group_path_count 10 -format end >> $report_file
section setup_path
report_checks -path_delay max -sort_by_slack -fields {fanout cap slew} -digits 3 >> $report_file
section hold_path
report_checks -path_delay min -sort_by_slack -fields {fanout cap slew} -digits 3 >> $report_file

# PARTITION BOUNDARY
# Paths that enter a partition through its input pins or leave it through its
# output pins, taken through the hierarchical pins of every instance.
set boundary_inputs {}
set boundary_outputs {}
foreach instance $partition_instances {
  foreach pin [get_pins $instance/*] {
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      lappend boundary_inputs $pin
    } elseif {$direction eq "output"} {
      lappend boundary_outputs $pin
    }
  }
}
if {[llength $boundary_inputs] == 0 || [llength $boundary_outputs] == 0} {
  puts "FLAT FAIL no partition boundary pins"
  exit 1
}
foreach {name pins} [list into $boundary_inputs out_of $boundary_outputs] {
  foreach {check delay} {setup max hold min} {
    section ${name}_partitions_$check
    report_checks -path_delay $delay -through $pins -group_path_count 5 -format end >> $report_file
    report_checks -path_delay $delay -through $pins -sort_by_slack -fields {fanout cap slew} -digits 3 >> $report_file
  }
}

# RESULT
set status 0
puts "FLAT RESULT $mode $corner setup WNS $setup_wns TNS $setup_tns hold WNS $hold_wns TNS $hold_tns"
foreach {check wns} [list setup $setup_wns hold $hold_wns] {
  if {$wns eq "none"} {
    puts "FLAT FAIL $mode $corner: no $check path"
    set status 1
  } elseif {$wns < 0} {
    puts "FLAT FAIL $mode $corner: $check WNS $wns ns"
    set status 1
  }
}
exit $status
