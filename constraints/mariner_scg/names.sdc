# INSTANCE PINS
# Leaf pins of the flat netlist, named after the chip RTL's instances.
set core_clock_root u_test_clock_mux_core.u_cell/X      ;# last mux before the core tree
set clock_a_gate u_clock_mux.u_gate_a.u_cell/GCLK       ;# clk_a side of the glitch-free mux
set clock_b_gate u_clock_mux.u_gate_b.u_cell/GCLK       ;# clk_b side of the glitch-free mux
set partition_scan_inputs {u_sector*/scan_in[*]}          ;# shift-only pins of the partitions
