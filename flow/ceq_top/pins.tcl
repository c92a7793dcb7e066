source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]

# ports by name, each bus from bit 0 up
proc ordered_ports {names} {
  set block [ord::get_db_block]
  set ports {}
  foreach name $names {
    if {[$block findBTerm $name] ne "NULL"} {
      lappend ports $name
      continue
    }
    for {set bit 0} {[$block findBTerm "$name\[$bit\]"] ne "NULL"} {incr bit} {
      lappend ports "$name\[$bit\]"
    }
    if {$bit == 0} {
      error "no port $name"
    }
  }
  return $ports
}

# pins on M5 tracks along the south edge, west to east from start
proc place_row {ports start pitch} {
  set track [expr {round(($start - 0.012) / 0.048)}]
  set step [expr {round($pitch / 0.048)}]
  foreach port $ports {
    set x [expr {0.012 + $track * 0.048}]
    place_pin -pin_name $port -layer M5 -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary
    incr track $step
  }
  return [expr {0.012 + $track * 0.048}]
}

set register_port [ordered_ports {cfg_clk cfg_rst_n cfg_req cfg_we cfg_addr cfg_wdata cfg_ack cfg_rdata}]
set test [ordered_ports {scan_en test_mode scan_in scan_out}]
set core_clock [ordered_ports {core_rst_n core_clk}]
set ingress [ordered_ports {in_valid in_ready in_sym in_slot in_data}]
set egress [ordered_ports {out_valid out_ready out_sym out_slot out_data out_noise_var}]

# register port and test at the west end of the strip
set pitch 0.384
set next [place_row $register_port 4.0 $pitch]
place_row $test [expr {$next + 2.0}] $pitch

# ingress centred under the partitions, the core clock just west of it
set row_centre [expr {([lindex $part_x end] + $part_width) / 2.0}]
set ingress_start [expr {$row_centre - [llength $ingress] * $pitch / 2.0}]
place_row $core_clock [expr {$ingress_start - 4.0}] 2.0
place_row $ingress $ingress_start $pitch

# egress spread under the RAM column
set egress_pitch [expr {floor(($die_width - $column_x - 4.0) / [llength $egress] / 0.048) * 0.048}]
place_row $egress [expr {$column_x + 2.0}] $egress_pitch

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "port [$bterm getName] has no pin"
    incr unplaced
  }
}
if {$unplaced} {
  error "$unplaced ports are left without a pin"
}
