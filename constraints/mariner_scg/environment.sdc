# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_fanout 8 [current_design]

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {
  clk_a clk_b rx_clk spi_sclk
  rx_data[*] rx_valid rx_slice_start
  spi_cs_n spi_mosi rst_n test_mode scan_en
}]
set_load 10.0 [get_ports {tx_data[*] tx_valid tx_slice_start tx_clk spi_miso}]
