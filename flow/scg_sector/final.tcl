source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(BLOCK_DIR)/setup.tcl
load_stage 5_2_route

# FILL
# Plain fill cells only. Decap cells placed after routing can break Metal1 spacing.
filler_placement $fill_cells
global_connect
check_placement

report_block_figures $::env(OUT)/reports/final.rpt
save_stage 6_final
write_verilog $::env(OUT)/6_final.v
