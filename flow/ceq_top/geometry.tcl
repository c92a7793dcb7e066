set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# abstracts of the partition and the reorder RAM, in microns
set part_master [$db findMaster ceq_part]
set part_width [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]

set ram_master [$db findMaster fakeram_256x128]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]

# x steps on the common pitch of the site (0.054) and the M5 and M7 tracks, so that partition pins stay on track
set step_x 1.728
set step_y 2.16

set channel 10.0
set strip 30.0
set column 56.0

# the core stays four rows inside the die, so that the outer rails keep their vias
set margin 1.08

# partitions along the north edge, u_part0 at the west
set part_x [list $margin]
for {set index 1} {$index < 4} {incr index} {
  set previous [lindex $part_x end]
  lappend part_x [expr {ceil(($previous + $part_width + $channel) / $step_x) * $step_x}]
}
set column_x [expr {ceil(([lindex $part_x end] + $part_width + $channel) / $step_x) * $step_x}]

# 2:1 outline: the row of partitions and the RAM column set the width unless the strip needs more height
set die_height [expr {max(($column_x + $column + $margin) / 2.0, $part_height + $strip + 2.0 * $margin)}]
set die_height [expr {ceil($die_height / $step_y) * $step_y}]
set die_width [expr {2.0 * $die_height}]
set core_top [expr {$die_height - $margin}]
set core_right [expr {$die_width - $margin}]
set part_y [expr {$core_top - $part_height}]

# RAM stacks on the line of the partitions' south edge, so that the egress pipeline at their foot is as high as
# the strip, the west stack mirrored so that both face the central channel
set ram_west_x $column_x
set ram_east_x [expr {$core_right - $ram_width}]
set ram_lower_y $part_y

# a gap between the RAMs of a stack keeps wires to the upper RAM's lowest pin clear of the lower RAM's obstruction
set ram_upper_y [expr {$part_y + $ram_height + $step_y}]
