# repeat_far_clock_pins TARGET MASTER ROUNDS ESTIMATE: with the clocks propagated and parasitics loaded, a clock pin
# can be over TARGET (ps) because it stands far from its driver, alone or with a few others: a pin whose driver's
# other pins are near, or a tree buffer that legalization moved away from a partition. The pins of each such net that
# are over TARGET move to a repeater of MASTER midway between the driver and their centre, up to ROUNDS rounds, with
# placement parasitics estimated again after each round if ESTIMATE is 1 (at the clock tree stage; an engineering
# change on extracted parasitics gives 0 and one round). Repeaters are named PREFIX_N, with the first N whose name is
# free; PREFIX is clkrepeat by default, or clkrepeat_eco when ESTIMATE is 0.
#
# With LEAVES_ONLY 1, a net is repeated only where every pin over TARGET is a register's or a memory's, and never a
# net that a repeater of PREFIX drives. On part-route-9's global route, repeaters went on upper tree nets, whose slow
# pins were tree buffers' inputs, and then on the nets of those repeaters in the next rounds (clknet_3_0_0_core_clk,
# clkrepeat_grt_0, clkrepeat_grt_21, clkrepeat_grt_23): each added a buffer's delay to a whole subtree, and the clock
# spread went from 84.9 to 156.8 ps. There, a tree net whose slow pins are buffers', inverters' or clock gates' has
# its driver made one size larger, if it is a BUFx12 of the tree, which keeps the depth of every branch.
source [file join [file dirname [info script]] stage_figures.tcl]

proc clock_tree_inner_pin {iterm} {
  return [regexp {^(BUF|INV|ICG|HB|CKINV)} [[[$iterm getInst] getMaster] getName]]
}

proc repeat_far_clock_pins {target master_name rounds estimate {prefix ""} {leaves_only 0}} {
  set index 0
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 915 "No master $master_name."
  }
  set repeaters 0
  set resized 0
  set skipped 0
  set larger [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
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
    if {$prefix eq ""} {
      set prefix [expr {$estimate ? "clkrepeat" : "clkrepeat_eco"}]
    }
    set done 0
    foreach item $far {
      lassign $item net pins
      set driver [$net getFirstOutput]
      if {$leaves_only} {
        if {$driver ne "NULL" && [string match "${prefix}_*" [[$driver getInst] getName]]} {
          puts "clock repeat: [$net getName] is driven by a repeater; left as it is"
          incr skipped
          continue
        }
        set inner 0
        foreach iterm $pins {
          if {[clock_tree_inner_pin $iterm]} {
            set inner 1
          }
        }
        if {$inner} {
          if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "BUFx12_ASAP7_75t_L"} {
            [$driver getInst] swapMaster $larger
            puts "clock repeat: [$net getName] feeds the tree; driver [[$driver getInst] getName] made BUFx16f"
            incr resized
            incr done
          } else {
            puts "clock repeat: [$net getName] feeds the tree and its driver is no BUFx12; left as it is"
            incr skipped
          }
          continue
        }
      }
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
      incr done
    }
    if {!$done} {
      break
    }
    if {$estimate} {
      estimate_parasitics -placement
    }
  }
  puts "clock repeat: $repeaters repeaters, $resized drivers made larger, $skipped nets left as they were"
  return [expr {$repeaters + $resized}]
}
