# repeat_far_clock_pins TARGET MASTER ROUNDS ESTIMATE: with the clocks propagated and parasitics loaded, a clock pin
# can be over TARGET (ps) because it stands far from its driver, alone or with a few others: a pin whose driver's
# other pins are near, or a tree buffer that legalization moved away from a partition. The pins of each such net that
# are over TARGET move to a repeater of MASTER midway between the driver and their centre, up to ROUNDS rounds, with
# placement parasitics estimated again after each round if ESTIMATE is 1 (at the clock tree stage; an engineering
# change on extracted parasitics gives 0 and one round). Repeaters are named PREFIX_N, with the first N whose name is
# free; PREFIX is clkrepeat by default, or clkrepeat_eco when ESTIMATE is 0.
source [file join [file dirname [info script]] stage_figures.tcl]

proc repeat_far_clock_pins {target master_name rounds estimate {prefix ""}} {
  set index 0
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 915 "No master $master_name."
  }
  set repeaters 0
  for {set round 0} {$round < $rounds} {incr round} {
    set far {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set pins {}
      foreach {iterm slew} [clock_pin_slews $net] {
        if {$slew > $target} {
          lappend pins $iterm
        }
      }
      if {[llength $pins]} {
        lappend far [list $net $pins]
      }
    }
    puts "clock repeat: round $round, [llength $far] clock nets with a pin over $target ps"
    if {![llength $far]} {
      break
    }
    foreach item $far {
      lassign $item net pins
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found driver_x driver_y
      } else {
        set box [[lindex [$net getBTerms] 0] getBBox]
        set driver_x [$box xMin]
        set driver_y [$box yMin]
      }
      set x 0
      set y 0
      foreach iterm $pins {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
      }
      set x [expr {($driver_x + $x / [llength $pins]) / 2}]
      set y [expr {($driver_y + $y / [llength $pins]) / 2}]
      if {$prefix eq ""} {
        set prefix [expr {$estimate ? "clkrepeat" : "clkrepeat_eco"}]
      }
      while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_${index}_net] ne "NULL"} {
        incr index
      }
      set name ${prefix}_$index
      set repeater [odb::dbInst_create $block $master $name]
      set repeated [odb::dbNet_create $block ${name}_net]
      $repeated setSigType CLOCK
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $repeated
      }
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $repeated
      $repeater setLocation [expr {int($x)}] [expr {int($y)}]
      $repeater setPlacementStatus PLACED
      incr repeaters
    }
    if {$estimate} {
      estimate_parasitics -placement
    }
  }
  puts "clock repeat: $repeaters repeaters"
  return $repeaters
}
