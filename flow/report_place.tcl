# usage: make run RUN_SCRIPT=flow/report_place.tcl with REPORT_ODB set to a stage's database
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) 2_floorplan.sdc
estimate_parasitics -placement

set stem [file rootname $::env(REPORT_ODB)]
set out [open $::env(REPORTS_DIR)/${stem}_summary.rpt w]

proc unit_of {pin_name} {
  set parts [split $pin_name /]
  if {[llength $parts] > 2} {
    return [lindex $parts 0]
  }
  return top
}

# setup at the slow corner, hold at the fast corner
puts $out "worst setup slack [format %.1f [sta::worst_slack -corner slow -max]] ps"
puts $out "total negative setup slack [format %.1f [sta::total_negative_slack -corner slow -max]] ps"
puts $out "worst hold slack [format %.1f [sta::worst_slack -corner fast -min]] ps"

# failing setup endpoints by unit
set failing [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set by_unit {}
foreach path_end $failing {
  set unit [unit_of [get_full_name [get_property $path_end endpoint]]]
  dict lappend by_unit $unit [get_property $path_end slack]
}
puts $out "\nfailing setup endpoints by unit"
dict for {unit slacks} $by_unit {
  puts $out [format "  %-24s %6d endpoints, worst %.1f ps" $unit [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}

# threshold voltage mix of the standard cells
set counts {L 0 R 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr counts $flavour
    incr cells
  }
}
puts $out "\nstandard cells $cells"
dict for {flavour count} $counts {
  puts $out [format "  %-4s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

# utilization: cells, taps and macros over the core
set block [ord::get_db_block]
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
puts $out [format "\nutilization %.1f%%" [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]

# congestion from a trial global route, which is not saved
if {[info exists ::env(REPORT_CONGESTION)]} {
  source $::env(FASTROUTE_TCL)
  set congestion $::env(REPORTS_DIR)/${stem}_congestion.rpt
  file delete $congestion
  global_route -allow_congestion -verbose -congestion_report_file $congestion
  set markers 0
  if {[file exists $congestion]} {
    set markers [llength [regexp -all -inline -line {^violation type} [read [open $congestion]]]]
  }
  puts $out "global route overflow markers $markers"
}
close $out

report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/${stem}_paths.rpt
