set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)

# LIBRARIES
# Standard cells first, since the first Liberty sets the time unit. The
# partition's own view follows when one exists.
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $env(SYNTH_TECH_LEF)
set_thread_count $env(SYNTH_THREADS)
set_dont_use -quiet $env(SYNTH_DONT_USE)

# REGISTERS
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
# The partitions are hardened apart, so they stay instances here and their
# RTL is only parsed.
set box_options {}
foreach module $env(SYNTH_BLACKBOXES) {
  lappend box_options -blackbox $module
}
read_rtl -top $top {*}$box_options {*}$env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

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
