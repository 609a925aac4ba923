set here [file dirname [info script]]
source [file join $here mariner_scg names.sdc]

# SOURCE CLOCKS
create_clock -name clk_a -period 8.333 [get_ports clk_a]
create_clock -name clk_b -period 12.5 [get_ports clk_b]
create_clock -name rx_clk -period 25.0 [get_ports rx_clk]
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]

# TEST PINS
# Functional mode: the test clock muxes pass the functional clocks and scan is idle.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# CORE CLOCK
# Mode B runs the core from clk_b, so the clk_a side of the glitch-free mux is held closed.
set_case_analysis 0 [get_pins $clock_a_gate]
# A clock of its own at the tree root, so that tx_clk takes its latency from
# the root and not through the enable register of the gate.
create_generated_clock -name core_clk -combinational -source [get_ports clk_b] -master_clock clk_b [get_pins $core_clock_root]

# TRANSMIT CLOCK
# Divided by two on the falling core edge, it rises 1.5 core cycles after a tick.
create_generated_clock -name tx_clk -source [get_pins $core_clock_root] -master_clock core_clk -edges {4 6 8} [get_ports tx_clk]

# UNCERTAINTY
set_clock_uncertainty -setup 0.25 [get_clocks clk_a]
set_clock_uncertainty -setup 0.375 [get_clocks {clk_b core_clk}]
set_clock_uncertainty -setup 0.75 [get_clocks {rx_clk tx_clk}]
set_clock_uncertainty -setup 1.5 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

source [file join $here mariner_scg environment.sdc]

set shortest_period 8.333
source [file join $here mariner_scg interfaces.sdc]

set clock_families {
  clk_a 8.333
  {clk_b core_clk tx_clk} 12.5
  rx_clk 25.0
  spi_sclk 50.0
}
source [file join $here mariner_scg crossings.sdc]
