source [file join [file dirname [info script]] handoff_procs.tcl]
read_db $::env(HANDOFF_DB)

# CELLS LEFT OUT OF THE NETLIST
# The parasitics must name only what the hand-off netlist holds. The chip's bond pads are not in
# it, and their pins on the pad nets made the timer warn about every such node when both were read.
detach_cells $::env(HANDOFF_DETACH)

# EXTRACTION
# Each RC corner's rules are read as model 0 in a session of their own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
write_spef $::env(HANDOFF_SPEF)
