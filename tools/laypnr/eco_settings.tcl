# Repair settings of the chip's ECO 2 stage (flow/mariner_scg/eco2.tcl sources
# this file, named by ECO_SETTINGS in the stage's environment, before its
# first repair).
#
# The flow's constraints leave the reset input's path from rst_n 2.2 ns short
# (sign-off's, with the pads' board delays, leave 1.3 ns to spare). The repair
# goes by the worst end, so without this setting it stopped at that path and
# left the reachable ends missed; with it, it closes the ends within reach.
set_opt_config -close_reachable 1
