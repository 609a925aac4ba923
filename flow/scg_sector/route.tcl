source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/routing.tcl
source $::env(BLOCK_DIR)/setup.tcl
load_stage 5_1_grt

# GUIDES
# The guides are not kept in the database, so the global route is run again on the same cells.
route_globally $::env(OUT)/reports/congestion_route.rpt

# DETAILED ROUTE
detailed_route -output_drc $::env(OUT)/reports/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5
check_antennas -report_file $::env(OUT)/reports/antenna_route.rpt

save_stage 5_2_route
