source $::env(CHIP_FLOW_DIR)/load.tcl
load_stage 5_2_route

# FILL
# Plain fill cells only, since decap cells placed after routing can break
# Metal1 spacing.
filler_placement $fill_cells
global_connect
check_placement

report_design_area
save_stage 6_final
