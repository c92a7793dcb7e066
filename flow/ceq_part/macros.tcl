# macro pins sit on M4 tracks when the origin is on the 48 nm grid, rounded down to stay in the core
proc on_track {y} {
  return [expr {floor($y / 0.048 + 1e-6) * 0.048}]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

set weight_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend weight_rams $inst }
    fakeregfile_128x64 { set covariance_ram $inst }
  }
}
set weight_rams [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $weight_rams]

# weight RAMs in two stacks of two at the north end, layers 0 and 1 west, 2 and 3 east
# their pins are on the left edge, so the west stack is mirrored to face them inward
set ram_width [ord::dbu_to_microns [[[lindex $weight_rams 0] getMaster] getWidth]]
set ram_height [ord::dbu_to_microns [[[lindex $weight_rams 0] getMaster] getHeight]]

# The lowest pin of a RAM lies 48 nm above its edge, and metal beside the wide obstruction of an abutting RAM needs
# 72 nm, so the RAMs of a stack stand one row halo apart.
set ram_gap 2.16
foreach inst $weight_rams column {west west east east} level {1 2 1 2} {
  set y [on_track [expr {$core_top - $level * $ram_height - ($level - 1) * $ram_gap}]]
  if {$column eq "west"} {
    place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $ram_width}] $y] -orientation R0
  }
}

# covariance RAM between the stacks, against the north edge
set width [ord::dbu_to_microns [[$covariance_ram getMaster] getWidth]]
set height [ord::dbu_to_microns [[$covariance_ram getMaster] getHeight]]
set x [expr {($core_left + $core_right - $width) / 2}]
place_macro -macro_name [$covariance_ram getName] -location [list $x [on_track [expr {$core_top - $height}]]] -orientation R0

foreach inst [concat $weight_rams $covariance_ram] {
  $inst setPlacementStatus FIRM
}
