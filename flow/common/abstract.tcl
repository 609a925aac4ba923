source $::env(FLOW_COMMON)/setup.tcl
load_stage $::env(STAGE)

# OUTLINE AND PINS
# Written from the latest stage, so that the chip can be planned on the block's real outline, pins
# and supply straps before the block is routed.
write_abstract_lef -bloat_occupied_layers $::env(OUT)/$::env(DESIGN).lef
write_def $::env(OUT)/$::env(DESIGN).def
