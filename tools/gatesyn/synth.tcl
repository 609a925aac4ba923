set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)

# LIBRARIES
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $env(SYNTH_TECH_LEF)
set_thread_count $env(SYNTH_THREADS)
set_dont_use -quiet $env(SYNTH_DONT_USE)

# REGISTERS
# Registers stay as written, also where they are constant or equal from reset on, so that the
# register check of sign-off and the scan chains see every register of the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set include_options {}
foreach folder $env(SYNTH_INCLUDES) {
  lappend include_options -include $folder
}
read_rtl -top $top {*}$include_options {*}$env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Instantiated clock gates stay, including one that is always enabled.
set gates [get_cells -hierarchical -filter "ref_name =~ $env(SYNTH_CLOCK_GATE)"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}
puts "clock gates kept: [llength $gates]"

# BUILD
synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 10 > $out/checks.rpt
write_register_record $out/registers.tsv
write_netlist $env(SYNTH_NETLIST)
