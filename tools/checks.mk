# NETLIST SIMULATION
NETSIM ?= poppy
NETSIM_THREADS ?= 4
NETSIM_TIMEOUT ?= 1800

# The simulator starts every net and register unknown and runs four states. Specify blocks are
# left out, so the netlist runs with zero delay.
# $(1) testbench top, $(2) log, $(3) include folder, $(4) source files
define run_netsim
	@mkdir -p $(dir $(2))
	@echo "simulating $(1), log $(2)"
	@timeout $(NETSIM_TIMEOUT) $(NETSIM) sim --top $(1) -nospecify --timescale 1ns/1ps \
	  --threads $(NETSIM_THREADS) -I $(3) $(4) > $(2) 2>&1; \
	  status=$$?; test $$status = 0 || { tail -20 $(2); echo "simulation of $(1) ended with status $$status"; exit 1; }
endef
