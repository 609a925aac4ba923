# FILES
# Every input must exist before anything is read, so that a missing file fails
# the run instead of leaving a level without parasitics.
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set libraries $::env(FLAT_LIBS)
set chip_netlist $::env(FLAT_CHIP_NETLIST)
set chip_spef $::env(FLAT_CHIP_SPEF)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set partition_spef $::env(FLAT_PARTITION_SPEF)
set partition_instances $::env(FLAT_PARTITIONS)
set sdc $::env(FLAT_SDC)

foreach file [concat $libraries [list $chip_netlist $chip_spef $partition_netlist $partition_spef $sdc]] {
  if {![file readable $file]} {
    puts "FLAT FAIL missing file $file"
    exit 1
  }
}
foreach file [list $chip_netlist $chip_spef $partition_netlist $partition_spef] {
  puts "FLAT INPUT $file [clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S}]"
}

# DESIGN
foreach library $libraries {
  read_liberty $library
}
read_verilog $partition_netlist
read_verilog $chip_netlist
link_design mariner_scg

# The partitions are linked from their own netlist, so each instance must
# exist as a hierarchical block before its parasitics are read under it.
foreach instance $partition_instances {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "scg_sector"} {
    puts "FLAT FAIL no partition instance $instance"
    exit 1
  }
}

# PARASITICS
read_spef $chip_spef
foreach instance $partition_instances {
  read_spef -path $instance $partition_spef
}

# CONSTRAINTS
# The routed layout has its trees, so the clocks are propagated.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
