# Chip floorplan stages run in the place-and-route tool, which takes OpenROAD's
# command line and Tcl.
CHIP_ROUTER ?= laypnr -threads 8 -no_init -no_splash -exit
