# Each flop of the map is replaced by its scan twin in place, with the same name and connections.
# The scan enable goes to the block's port, and the scan data input to the flop's own data net,
# which leaves the function unchanged until the chains are stitched by location after placement.
proc swap_scan_flops {flop_map scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [$block findNet $scan_enable]
  if {$enable_net eq "NULL"} {
    error "no net for the scan enable port $scan_enable"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $flop_map $master_name]} {
      continue
    }
    set scan_master [$db findMaster [dict get $flop_map $master_name]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set data_net [dict get $connections D]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    [$scan_inst findITerm SCD] connect $data_net
    incr swapped
  }
  return $swapped
}
