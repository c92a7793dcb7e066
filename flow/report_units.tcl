# usage: make run RUN_SCRIPT=flow/report_units.tcl with REPORT_ODB set to a stage's database
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) 1_synth.sdc

set cells {}
set areas {}
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set parts [split [$inst getName] /]
  set unit [expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}]
  dict incr cells $unit
  dict incr flops $unit [regexp {^(DFF|SDF)} [$master getName]]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict set areas $unit [expr {([dict exists $areas $unit] ? [dict get $areas $unit] : 0.0) + $area}]
}

set out [open $::env(REPORTS_DIR)/[file rootname $::env(REPORT_ODB)]_units.rpt w]
puts $out [format "%-16s %8s %8s %10s" unit cells flops "area um2"]
set total 0
foreach unit [lsort [dict keys $cells]] {
  puts $out [format "%-16s %8d %8d %10.1f" $unit [dict get $cells $unit] [dict get $flops $unit] [dict get $areas $unit]]
  incr total [dict get $cells $unit]
}
puts $out [format "%-16s %8d" total $total]
close $out
