source [file join [file dirname [info script]] mariner_scg_func_b.sdc]

# SCAN CHAIN HEAD
# ECO 2 puts the transmit divider's falling-edge flop at the head of chain 14,
# so its scan data pin is fed from the rx_data[14] pad. scan_en is held low in
# this mode, yet the timer keeps the pin's setup check and would bound it as an
# rx_clk to core_clk crossing, which the input delay alone exceeds in mode A.
# The pin is held static, as the partitions' scan inputs are.
set_case_analysis 0 [get_pins {u_tx_divider.tx_clock_q*/SCD}]
