source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/report.tcl
source $::env(FLOW_COMMON)/clock_tree.tcl
source $::env(BLOCK_DIR)/setup.tcl

# LEAVES FOR THE SRAM CLOCK PINS
# A leaf is a tree buffer that drives sinks and no other tree buffer. The tree builder can hang a
# clock gate on an upper level of the tree; counted as a leaf there, that level took an SRAM clock
# pin about 1 ns ahead of the registers (u_bank3 A_CLK at 0.65 ns against 1.52 to 1.66 ns, slow).
# This replaces the common leaf_buffers, which counts any buffer that drives a sink.
proc leaf_buffers {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_buffer $inst]} {
        continue
      }
      set out [[output_iterm $inst] getNet]
      set sinks 0
      set buffers 0
      foreach load [$out getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        if {[is_buffer [$load getInst]]} {
          incr buffers
        } else {
          incr sinks
        }
      }
      if {$sinks > 0 && $buffers == 0} {
        lappend leaves $inst
      }
      lappend nets $out
    }
  }
  return $leaves
}
load_stage_corners 3_2_resize
load_constraints
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
detailed_placement

# SRAM CLOCK PINS
# The tree builder gives the SRAMs a short branch of their own, which clocked them about 1 ns ahead
# of the registers. Their clock pins are taken off before the tree is built and hung on the
# register tree after it.
set sram_pins [detach_macro_clock_pins $sram_clock_pins]

# TREE
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
  -max_skew $clock_max_skew
attach_macro_clock_pins $sram_pins
detailed_placement

# TIMING WITH THE TREE
# The port budgets follow the mean clock arrival, so the constraints are read again now that the
# tree stands.
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_block_figures $::env(OUT)/reports/cts_unrepaired.rpt

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_block_figures $::env(OUT)/reports/cts.rpt
save_stage 4_1_cts
