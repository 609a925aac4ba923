source $::env(FLOW_COMMON)/setup.tcl
source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_COMMON)/scan_swap.tcl
load_stage 2_1_floorplan

# SCAN FLOPS
set swapped [swap_scan_flops $scan_flops $scan_enable]
puts "flops swapped for scan flops: $swapped"
set channel [open $::env(OUT)/reports/scan.rpt w]
puts $channel "flops swapped for scan flops: $swapped"
close $channel

save_stage 2_2_scan
