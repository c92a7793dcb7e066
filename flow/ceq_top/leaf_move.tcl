# move_far_leaf_buffers LIMIT: each clock buffer that the tree builder made (clkbuf*) and that drives registers only
# moves to the centre of its registers when it stands more than LIMIT um (half perimeter) from it. The wire then
# runs on the parent net to one buffer input instead of on the leaf net to every register. In top route-6 the
# leaves of the reorder buffer's held layers stood 40 to 50 um below their registers in the channel between the
# reorder RAM stacks (which is 25 to 42% full), and 4 of their registers read 61.4 ps of clock slew at the typical
# corner after routing, against the specification's 60 ps. The caller legalizes. Returns the number of buffers
# moved.
proc move_far_leaf_buffers {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set xs {}
    set ys {}
    set registers_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {![regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        set registers_only 0
        break
      }
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    if {!$registers_only || ![llength $xs]} {
      continue
    }
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set box [$inst getBBox]
    set half_width [expr {([$box xMax] - [$box xMin]) / 2}]
    set half_height [expr {([$box yMax] - [$box yMin]) / 2}]
    set distance [expr {abs($centre_x - [$box xMin] - $half_width) + abs($centre_y - [$box yMin] - $half_height)}]
    if {$distance <= $limit * $dbu} {
      continue
    }
    $inst setLocation [expr {int($centre_x - $half_width)}] [expr {int($centre_y - $half_height)}]
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "leaf move: $moved clock buffers moved to their registers' centre"
  return $moved
}
