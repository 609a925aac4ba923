# ASYNCHRONOUS CROSSINGS
# Every path between two clock families ends in a synchronizer, or in data
# that a synchronized Gray pointer or handshake qualifies. Its data path is
# bounded by the shorter period of the two families, so that a Gray pointer
# changes by one bit at each capture and held data settles before it is used.
# Hold between unrelated clocks has no meaning, so it is not timed.
foreach {from from_period} $clock_families {
  foreach {to to_period} $clock_families {
    if {$from eq $to} {
      continue
    }
    set_max_delay -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to] [expr {min($from_period, $to_period)}]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}
