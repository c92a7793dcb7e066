# usage: make ci-flow (runs in the flow's environment on the globally placed database)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set failures {}
set block [ord::get_db_block]

# unconstrained endpoints, unclocked registers, ports without a delay, loops
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  lappend failures "timing: [lindex $problem 0] [lrange $problem 1 5]"
}

# every query of every mode's constraints matches something
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query unchecked_$query
  proc $query {args} [format {
    set found [unchecked_%1$s {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "%1$s $args"
    }
    return $found
  } $query]
}
foreach sdc {flow.sdc func.sdc shift.sdc} {
  read_sdc flow/ceq_part/$sdc
}
foreach query $unmatched {
  lappend failures "constraints: $query matches nothing"
}

# macros fixed, unrotated, on the grid, inside the core and apart
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro: $name is rotated [$inst getOrient]"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name extends beyond the core"
  }
  foreach {other other_box} $placed {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps $other"
    }
  }
  lappend placed $name $box
}

# supply pins on nets of their kind, and each grid whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}
# standard cells are judged once they are legalized on the rails
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply: $net grid check failed, $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 910 "[llength $failures] placed-design checks failed."
}
puts "PASS placed design: constraints, macros and supplies"
