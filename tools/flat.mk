# FLAT TIMING
# The timer is the place-and-route tool, which takes OpenROAD's command line
# and Tcl and times both levels at once far faster than sta.
FLAT_THREADS ?= 6
FLAT_TIMER ?= laypnr -threads $(FLAT_THREADS) -no_init -no_splash -exit

# Parasitics that name a net, pin or node the linked netlist lacks.
FLAT_SPEF_MISMATCH = STA-16(4[0-9]|5[0-9])
