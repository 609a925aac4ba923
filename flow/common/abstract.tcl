source $::env(FLOW_COMMON)/setup.tcl
load_stage $::env(STAGE)

# OUTLINE AND PINS
write_abstract_lef -bloat_occupied_layers $::env(OUT)/$::env(DESIGN).lef
write_def $::env(OUT)/$::env(DESIGN).def
