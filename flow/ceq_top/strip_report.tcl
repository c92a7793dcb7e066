# usage: make run RUN_SCRIPT=flow/ceq_top/strip_report.tcl in the top's flow, on its placed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose

set block [ord::get_db_block]
set partition [$block findInst u_part3]
set box [$partition getBBox]
set floor [[$block getCoreArea] yMin]
set ceiling [$box yMin]

# horizontal guides in the strip under u_part3
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set guide_box [$guide getBox]
    if {[$layer getDirection] eq "HORIZONTAL" && [$guide_box yMax] > $floor && [$guide_box yMin] < $ceiling} {
      lappend spans [list [$net getName] [$layer getName] [$guide_box xMin] [$guide_box xMax]]
    }
  }
}

# wires by layer across cuts every 2 um under the partition, at the busiest cut
set step [ord::microns_to_dbu 2.0]
set busiest {}
set most -1
for {set cut [expr {[$box xMin] + $step / 2}]} {$cut < [$box xMax]} {incr cut $step} {
  set crossing {}
  foreach span $spans {
    lassign $span net layer low high
    if {$low <= $cut && $high >= $cut} {
      dict set crossing $layer $net 1
    }
  }
  set count 0
  dict for {layer nets} $crossing {
    incr count [dict size $nets]
  }
  if {$count > $most} {
    set most $count
    set busiest [list $cut $crossing]
  }
}
lassign $busiest cut crossing

set out [open $::env(REPORTS_DIR)/3_place_strip.rpt w]
puts $out [format "strip under u_part3: %.1f um high, busiest cut at x %.1f um" \
  [ord::dbu_to_microns [expr {$ceiling - $floor}]] [ord::dbu_to_microns $cut]]
puts $out "layer  wires  tracks"
set wires 0
set tracks 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL" || [$layer getRoutingLevel] > 7} {
    continue
  }
  set name [$layer getName]
  set count [expr {[dict exists $crossing $name] ? [dict size [dict get $crossing $name]] : 0}]
  set available [expr {int(($ceiling - $floor) / [$layer getPitchY])}]
  puts $out [format "%-5s %6d %7d" $name $count $available]
  incr wires $count
  incr tracks $available
}
puts $out [format "all   %6d %7d" $wires $tracks]
close $out
