# Synthesis may be unable to read the sign-off procedures for port budgets.
# Before the clock tree they only name the clock, so the plain form stands in
# there and nowhere else.
if {[catch {source /opt/signoff/sdc.tcl} message]} {
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    error "port budgets need /opt/signoff/sdc.tcl after the clock tree: $message"
  }
  proc at_mean_arrival {clock} {
    list -clock $clock
  }
}

# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST PINS
# The sign-off modes hold scan_en and test_mode by case analysis, so that each
# mode times only its own paths. The flow leaves them free.
foreach {port value} $test_pins {
  set_case_analysis $value [get_ports $port]
}

# PORT GROUPS
set stream_inputs [get_ports {core_rst_n sector_id[*] cell_valid cell_first cell_data[*]}]
set config_inputs [get_ports {cfg_req cfg_write cfg_fill cfg_addr[*] cfg_wdata[*]}]
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set config_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set record_outputs [get_ports {rec_valid rec_data[*] rec_slice rec_slice_end}]
set status_outputs [get_ports {stat_short stat_long stat_drop}]
set test_outputs [get_ports {scan_out[*]}]

# LOADS
# The top buffers each partition pin close to the partition edge, so a port
# sees that buffer and a short stretch of wire.
set_load 0.05 [concat $config_outputs $record_outputs $status_outputs $test_outputs]
set_max_fanout 8 [current_design]

# PORT BUDGETS
# Every port is registered at both ends, at the top and here. Outside this
# partition a transfer crosses a top register, up to 2.6 mm of buffered wire
# to the north margin or a strip, and the top's clock skew, so the top gets 60%
# of the period. Here only the port buffer and the wire to a register near the
# pin edge remain. The minimum of 0 leaves hold at the boundary to this
# partition alone, without credit for the top's clock-to-output.
set outside [at_mean_arrival core_clk]
set budget [expr {0.6 * $core_period}]

set_input_delay {*}$outside -max $budget [concat $stream_inputs $config_inputs $test_inputs]
set_input_delay {*}$outside -min 0.0 [concat $stream_inputs $config_inputs $test_inputs]
set_output_delay {*}$outside -max $budget [concat $config_outputs $record_outputs $status_outputs $test_outputs]
set_output_delay {*}$outside -min 0.0 [concat $config_outputs $record_outputs $status_outputs $test_outputs]
