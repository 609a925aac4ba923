# FLOORPLAN
set core_utilization 52          ;# percent of the core on the final layout
set area_growth 15               ;# percent over synthesis for clock tree and repair, scan apart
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

# POWER GRID
set rail_width 0.44
set core_strap {TopMetal1 2.2 50.0 10.0}     ;# layer, width, pitch, offset
set sram_strap {Metal5 2.0 18.0 6.0}

# PLACEMENT
set place_density 0.55
set signal_layers Metal2-Metal5
set dont_use_cells {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1}
