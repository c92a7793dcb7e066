source [file join [file dirname [info script]] geometry.tcl]

# the outline follows the partition's abstract, so it is set here for the stock floorplan step
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin $core_right $core_top]
puts "outline $die_width x $die_height um, partitions at x $part_x, RAM column at x $column_x"

source [file join [file dirname [info script]] .. scan_swap.tcl]
