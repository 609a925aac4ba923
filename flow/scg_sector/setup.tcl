# FLOORPLAN
set core_utilization 52          ;# percent of the core on the final layout
set area_growth 9                ;# percent over synthesis for taps, clock tree and repair, scan apart (README)
set core_rows 175                ;# two macro strips and the crossbar band between them
set die_margin {4.8 3.78}        ;# x and y, on the site and Metal1 track grid
set bank_master RM_IHPSG13_2P_256x16_c2_bm_bist
set threshold_master RM_IHPSG13_1P_512x16_c2_bm_bist
set macro_channel 24.0           ;# between neighbours in a strip
set macro_halo {12.0 20.0}       ;# rows removed around each macro, x and y

# PINS
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set west_outputs {cfg_ack cfg_rdata*}
set clock_port core_clk

# SCAN
set scan_enable scan_en
set scan_flops {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_chain_count 3
set scan_column_width 40.0       ;# um, columns of the walk along each chain's band

# POWER GRID
set rail_width 0.44
set core_strap {TopMetal1 2.2 50.0 10.0}     ;# layer, width, pitch, offset
set sram_strap {Metal5 2.0 18.0 6.0}

# PLACEMENT
set place_density 0.55
set signal_layers Metal2-Metal5
set dont_use_cells {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1}

# CLOCK TREE
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_fanout_limit 8         ;# the cells' own limit
set clock_cluster_size 7         ;# leaves one pin free on every leaf for the SRAM clock pins
set clock_max_skew 0.10          ;# ns, inside the partition's 0.15 ns
set sram_clock_pins {A_CLK B_CLK}
set hold_margin 0.10             ;# ns, at the fast corner

# ROUTING
# Metal2 is the crowded layer at the cell pins, so it keeps the most room back.
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set input_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
