set here [file dirname [info script]]
source [file join $here mariner_scg names.sdc]

# SOURCE CLOCKS
create_clock -name clk_b -period 40.0 [get_ports clk_b]

# TEST PINS
# Scan shift: the test clock muxes take every register to clk_b, and the scan
# flops take their scan inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# CORE CLOCK
# A clock of its own at the tree root, as in the functional modes.
create_generated_clock -name core_clk -combinational -source [get_ports clk_b] -master_clock clk_b [get_pins $core_clock_root]

# UNCERTAINTY
set_clock_uncertainty -setup 1.2 [get_clocks {clk_b core_clk}]
set_clock_uncertainty -hold 0.05 [all_clocks]

source [file join $here mariner_scg environment.sdc]

# TESTER
set tester_inputs [get_ports {rx_data[*] rx_valid rx_slice_start spi_cs_n spi_mosi rst_n}]
set tester_outputs [get_ports {tx_data[*] tx_valid tx_slice_start tx_clk spi_miso}]
set_input_delay -clock clk_b -max 15.0 $tester_inputs
set_input_delay -clock clk_b -min 5.0 $tester_inputs
set_output_delay -clock clk_b -max 10.0 $tester_outputs
set_output_delay -clock clk_b -min 0.0 $tester_outputs
