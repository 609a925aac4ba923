# LIBRARIES
proc read_liberty_files {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

proc load_netlist {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_liberty_files
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

proc load_stage {name} {
  read_db $::env(OUT)/$name.odb
  read_liberty_files
}

# Setup is repaired at the slow corner and hold at the fast one, so both stay loaded from the clock
# tree on. Results are reported one corner at a time.
proc load_stage_corners {name} {
  read_db $::env(OUT)/$name.odb
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}

# CONSTRAINTS
proc load_constraints {} {
  source $::env(FLOW_COMMON)/sdc_check.tcl
  read_sdc $::env(SDC_FILE)
  report_unmatched_constraints $::env(OUT)/reports/sdc_unmatched.rpt
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {name} {
  write_db $::env(OUT)/$name.odb
  write_def $::env(OUT)/$name.def
}

# QUERIES
proc block_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc instances_of {master_name} {
  set found {}
  foreach inst [block_instances] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {first second} {
  string compare [$first getName] [$second getName]
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDefUnits]}
}

proc dbu {microns} {
  expr {int(round($microns * [[ord::get_db_block] getDefUnits]))}
}
