# INPUT DRIVERS
# Kept apart from the rest, since the partition's timing views are written
# without them: a driver on core_clk would be counted into every arc.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {
  core_clk core_rst_n sector_id[*] cell_valid cell_first cell_data[*]
  cfg_req cfg_write cfg_fill cfg_addr[*] cfg_wdata[*]
  scan_en test_mode scan_in[*]
}]
