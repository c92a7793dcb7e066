proc ports_in_order {block patterns} {
  set names [lmap bterm [$block getBTerms] { $bterm getName }]
  set ordered {}
  foreach pattern $patterns {
    lappend ordered {*}[lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
  }
  return $ordered
}

proc place_in_row {names first_x last_x} {
  set pitch 0.048
  set offset 0.012
  set spacing [expr {($last_x - $first_x) / max(1, [llength $names] - 1)}]
  set index 0
  foreach name $names {
    set x [expr {$first_x + $index * $spacing}]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x 0.096] -pin_size {0.024 0.192} -force_to_die_boundary
    incr index
  }
}

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set centre [expr {$die_width / 2}]

# distributor bus, reset and scan inputs to the west, in the order of the top's bus
set west [ports_in_order $block {
  dist_take* dist_data* dist_sc* dist_prb* dist_dmrs dist_qpsk* dist_first_prb dist_last_prb dist_first_sym
  dist_layers* dist_beta* dist_tag core_rst_n scan_en test_mode scan_in*
}]
place_in_row $west 2.0 [expr {$centre - 1.0}]

# clock at the middle of the edge
place_in_row core_clk $centre $centre

# return, credits and scan outputs to the east
set east [ports_in_order $block {
  credit ret_valid ret_layer* ret_data* ret_first_prb ret_last_prb ret_first_sym ret_credit wt_done scan_out*
}]
place_in_row $east [expr {$centre + 1.0}] [expr {$die_width - 2.0}]

set placed [expr {[llength $west] + 1 + [llength $east]}]
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 902 "Pin order lists $placed of [llength [$block getBTerms]] ports."
}
