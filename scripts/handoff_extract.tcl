source [file join [file dirname [info script]] handoff_procs.tcl]
read_db $::env(HANDOFF_DB)

# CELLS LEFT OUT OF THE NETLIST
# The parasitics must name only what the hand-off netlist holds, and the chip's bond pads are not
# in it. Each bond pad's pin is a 70 um plate on every metal from Metal2 up, which the extraction
# would put on its pad net as about 1.6 pF, while the pads' Liberty and the board load already
# stand for all that lies outside the pad cell.
detach_cells $::env(HANDOFF_DETACH)

# EXTRACTION
# Each RC corner's rules are read as model 0 in a session of their own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
write_spef $::env(HANDOFF_SPEF)
