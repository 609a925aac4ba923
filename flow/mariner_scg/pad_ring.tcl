source $::env(CHIP_FLOW_DIR)/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(PARTITION_LEF)
foreach lib $cell_libs {
  read_liberty $lib
}
read_db $::env(CHIP_RESULTS)/2_1_floorplan.odb
source $::env(CHIP_FLOW_DIR)/geometry.tcl
set block [ord::get_db_block]

# PAD ROWS
set pad_row_offset [expr {$seal_ring_zone + $bond_pad_size}]
# The platform's I/O LEF has no corner site, so one is made from the corner size.
make_fake_io_site -name chip_corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site chip_corner_site -offset $pad_row_offset

# PAD OF EACH PORT
# A port's pad is the pad cell whose pad pin is on the port's net, so the
# RTL's instance names do not matter here.
proc port_pad {port} {
  upvar block block input_pad_master input_pad_master output_pad_master output_pad_master
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "port $port is not in the netlist"
  }
  set expected [expr {[$bterm getIoType] eq "OUTPUT" ? $output_pad_master : $input_pad_master}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "pad"} {
      set master [[$inst getMaster] getName]
      if {$master ne $expected} {
        error "port $port is on a $master pad, expected $expected"
      }
      return [$inst getName]
    }
  }
  error "port $port reaches no pad cell"
}

# PLACE PADS
# Pads are spread evenly between the corners, so every pad has filler on both
# sides. Supply pads need that filler, since some of them break the kit's
# rules where they abut another pad.
set pad_insts {}
set ports_placed {}
foreach side {west east north south} row {IO_WEST IO_EAST IO_NORTH IO_SOUTH} {
  set length [expr {$side eq "west" || $side eq "east" ? $die_height : $die_width}]
  set span_start [expr {$pad_row_offset + $pad_depth}]
  set span [expr {$length - 2 * $span_start}]
  set slot [expr {$span / [llength $pad_plan($side)]}]
  if {$slot - $pad_width < 2 * $supply_pad_gap} {
    error "$side side holds [llength $pad_plan($side)] pads in $span um, too tight for fillers"
  }
  set letter [string index $side 0]
  array unset supply_count
  set index 0
  foreach entry $pad_plan($side) {
    set location [expr {floor($span_start + ($index + 0.5) * $slot - $pad_width / 2)}]
    if {[info exists supply_pad_master($entry)]} {
      set number [expr {[info exists supply_count($entry)] ? $supply_count($entry) : 0}]
      set supply_count($entry) [expr {$number + 1}]
      set name u_pad_[string tolower $entry]_$letter$number
      place_pad -master $supply_pad_master($entry) -row $row -location $location $name
    } else {
      set name [port_pad $entry]
      place_pad -row $row -location $location $name
      lappend ports_placed $entry
    }
    lappend pad_insts $name
    incr index
  }
}

# Every port must have been given a side.
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $ports_placed [$bterm getName]] < 0} {
    error "port [$bterm getName] has no place in the pad plan"
  }
}

# CORNERS, FILLERS AND BOND PADS
# Supplies are joined before abutment, so the ring segments take the chip's
# supply nets and the bond pads of supply pads become supply terminals.
source $::env(CHIP_FLOW_DIR)/supply_nets.tcl
place_corners $corner_master
foreach row {IO_WEST IO_EAST IO_NORTH IO_SOUTH} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond $bond_pad_master -offset [list [expr {($pad_width - $bond_pad_size) / 2}] [expr {-$bond_pad_size}]] $pad_insts
remove_io_rows

write_db $::env(CHIP_RESULTS)/2_2_pad_ring.odb
write_def $::env(CHIP_RESULTS)/2_2_pad_ring.def
