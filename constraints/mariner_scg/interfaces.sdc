# RECEIVE
set_input_delay -clock rx_clk -max 7.5 [get_ports {rx_data[*] rx_valid rx_slice_start}]
set_input_delay -clock rx_clk -min 0.6 [get_ports {rx_data[*] rx_valid rx_slice_start}]

# TRANSMIT
set transmit_outputs [get_ports {tx_data[*] tx_valid tx_slice_start}]
set_output_delay -clock tx_clk -max 7.0 $transmit_outputs
set_output_delay -clock tx_clk -min -1.0 $transmit_outputs

# The transmit output registers load only on ticks, every second core edge.
# tx_clk is the phase register that marks the ticks, sampled on the falling
# edge, so it rises 1.5 core cycles after the tick that launched the word.
# Setup is taken from that tick, one core cycle before the edge that the timer
# would pick, and hold stays on the next tick, half a cycle after the capture.
set_multicycle_path 2 -setup -start -from [get_clocks core_clk] -to $transmit_outputs
set_multicycle_path 1 -hold -start -from [get_clocks core_clk] -to $transmit_outputs

# SPI
set_input_delay -clock spi_sclk -max 20.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_sclk -max 22.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# RESET
# rst_n is asynchronous. It clears the reset synchronizers, which release on
# their own clock, and the SPI domain, which is released while spi_sclk is
# idle. Its delay is bounded to the shortest period and removal is not timed.
set_max_delay -from [get_ports rst_n] $shortest_period
set_false_path -hold -from [get_ports rst_n]

# PARTITION SCAN INPUTS
# The functional modes hold scan_en low, so the partitions never sample their
# scan inputs. Their views still carry the scan flops' checks, and a disabled
# check still leaves the crossing bound from rx_data, so the pins are held
# static instead.
set_case_analysis 0 [get_pins $partition_scan_inputs]
