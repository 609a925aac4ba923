# PLATFORM
set platform_lef_dir $::env(PLATFORM_DIR)/lef
set tech_lef $platform_lef_dir/sg13g2_tech.lef
set cell_lefs [list \
  $platform_lef_dir/sg13g2_stdcell.lef \
  $platform_lef_dir/sg13g2_io.lef \
  $platform_lef_dir/bondpad_70x70.lef]
set cell_libs [list \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set fast_cell_libs [list \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
set core_site CoreSite
set site_width 0.48
set row_height 3.78

# RING
# From the die edge inward: seal ring zone, bond pad, pad cell, core ring.
set seal_ring_zone 70.0
set bond_pad_size 70.0
set pad_depth 180.0
set pad_width 80.0
set core_ring_zone 70.0

# CORE
set partition_master scg_sector
set partition_count 4
set west_strip 150.0
set east_strip 330.0
set north_margin 100.0
set south_margin 20.0
set channel 40.0
set partition_orientation R0
set partition_edge_keepout 4.0   ;# placement blockage along each partition's pin edges

# ROUTING
set signal_layers Metal1-Metal5
set supply_top_layer TopMetal2

# PAD PLAN
# Order along each row, south to north on the west and east, west to east on
# the north and south. A supply entry makes a pad named u_pad_<net>_<side><n>.
set pad_plan(west) {
  VDD VSS rx_data[0] rx_data[1] rx_data[2] rx_data[3] IOVDD IOVSS
  rx_data[4] rx_data[5] rx_data[6] rx_data[7] VDD VSS
  rx_valid rx_slice_start rx_clk
  rx_data[8] rx_data[9] rx_data[10] rx_data[11] IOVDD IOVSS
  rx_data[12] rx_data[13] rx_data[14] rx_data[15] VDD VSS
}
set pad_plan(east) {
  VDD VSS IOVDD IOVSS tx_data[0] tx_data[1] tx_data[2] tx_data[3] IOVDD IOVSS
  tx_data[4] tx_data[5] tx_data[6] tx_data[7] VDD VSS
  tx_valid tx_clk tx_slice_start
  tx_data[8] tx_data[9] tx_data[10] tx_data[11] IOVDD IOVSS
  tx_data[12] tx_data[13] tx_data[14] tx_data[15] IOVDD IOVSS VDD VSS
}
set pad_plan(north) {
  VDD VSS rst_n test_mode scan_en IOVDD clk_a clk_b IOVSS
  spi_sclk spi_cs_n spi_mosi spi_miso VDD VSS
}
set pad_plan(south) {
  VDD VSS IOVDD IOVSS VDD VSS
}
set supply_pad_master(VDD) sg13g2_IOPadVdd
set supply_pad_master(VSS) sg13g2_IOPadVss
set supply_pad_master(IOVDD) sg13g2_IOPadIOVdd
set supply_pad_master(IOVSS) sg13g2_IOPadIOVss
set input_pad_master sg13g2_IOPadIn
set output_pad_master sg13g2_IOPadOut30mA
set corner_master sg13g2_Corner
set bond_pad_master bondpad_70x70
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set supply_pad_gap 5.0   ;# least filler width on each side of a supply pad

# POWER GRID
set ring_width 25.0
set ring_spacing 5.0
set ring_core_offset 5.0
set rail_width 0.44
set strip_strap_width 10.0       ;# TopMetal1, in the strips and margins
set strip_strap_pitch 100.0
set top_strap_width 10.0         ;# TopMetal2, over the whole core
set top_strap_pitch 50.0
set pad_feed_margin 7.5          ;# strap inset from each side of a supply pad
set pad_feed_clearance 3.0
set pad_feed_piece_width 28.0    ;# the top metals need slits above 30 um
set pad_feed_via_pitch 2.4

# SCAN
set scan_flops {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_chains {
  {chain12 rx_data[12] tx_data[12]}
  {chain13 rx_data[13] tx_data[13]}
  {chain14 rx_data[14] tx_data[14]}
  {chain15 rx_data[15] tx_data[15]}
}
set scan_clock_roots {
  u_test_clock_mux_core.u_cell core
  u_test_clock_mux_rx.u_cell receive
  u_test_clock_mux_sclk.u_cell spi
  u_test_clock_mux_a.u_cell clock_a
  u_pad_clk_b.u_cell clock_b
}
set scan_column_width 40.0
set scan_lockup sg13g2_dllrq_1
set scan_tie {sg13g2_tiehi L_HI}

# CLOCK TREE
set cts_cluster_size 8          ;# the kit's fanout limit of 8 holds on clock nets too
set cts_max_skew 0.15
set cts_roots {
  u_test_clock_mux_core.u_cell X
  u_test_clock_mux_rx.u_cell X
  u_test_clock_mux_sclk.u_cell X
  u_test_clock_mux_a.u_cell X
  u_pad_clk_b.u_cell p2c
}
set cts_gate_cells u_merge.*.u_clock_gate.u_cell
set cts_delayed_source_cells {u_clock_mux.enable_b_q* u_clock_mux.u_sync_select_b.* u_clock_mux.u_sync_enabled_a.* u_reset_sync_clock_b.*}
set cts_source_delay_cell sg13g2_buf_2
set cts_source_delay_stages 2
set hold_margin 0.1
set transmit_hold_margin 0.35    ;# flat timing read transmit hold 0.25 ns under the router's figure
set setup_margin 0.2             ;# sign-off's extraction read recovery 0.1 ns worse than the router's

# ROUTING
# Metal1 carries the rails and the cell pins only.
set route_signal_layers Metal2-Metal5
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set partition_diode sg13g2_antennanp
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set gap_fill_cells {sg13g2_fill_2 sg13g2_fill_1}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set physical_only_cells {sg13g2_fill_* sg13g2_Filler* sg13g2_Corner bondpad_*}

# PLACEMENT
set place_density 0.55
set placed_beside {
  {u_clock_mux.* u_test_clock_mux_* u_reset_sync_clock_a.* u_reset_sync_clock_b.*} port clk_a
  {u_reset_sync_core.*} instance {u_tx_divider.tx_clock_q$_DFF_NN0_}
}
set dont_use_cells {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner bondpad_* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
