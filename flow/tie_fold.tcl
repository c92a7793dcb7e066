# fold_tied_inverters: an inverter or buffer whose input is a tie cell's output drives a constant that synthesis
# did not carry across a module boundary. The timer takes the tie's output as a constant and the resizer then
# leaves the net alone, but sign-off times its slew: on part-route-5 one INVx1 (u_engine/_42367_) behind a tie-low
# cell of u_engine/g_unit[0].u_issue drove 32 loads at 0.42 ns of slew against the 0.32 ns limit. Each such cell is
# replaced by the tie cell of its output's value, a tie left without loads is removed, and the ties' fanout is then
# split as the floorplan stage does, one tie a load, SEPARATION apart. TIES is the platform's tie-high cell and port,
# then its tie-low cell and port (TIEHI_CELL_AND_PORT and TIELO_CELL_AND_PORT, which the flow erases before the
# clock tree stage). Returns the number of cells replaced.
proc fold_tied_inverters {ties separation} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  lassign $ties high_name high_port low_name low_port
  set high [$db findMaster $high_name]
  set low [$db findMaster $low_name]
  if {$high eq "NULL" || $low eq "NULL"} {
    utl::error FLW 930 "fold_tied_inverters: no tie cell $high_name or $low_name."
  }
  set folded 0
  set index 0
  while {1} {
    set found {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(INV|BUF)x} $master]} {
        continue
      }
      set input [$inst findITerm A]
      set output [$inst findITerm Y]
      if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set driver [[$input getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set driver_master [[$driver getInst] getMaster]
      if {$driver_master eq $high} {
        set value 1
      } elseif {$driver_master eq $low} {
        set value 0
      } else {
        continue
      }
      if {[string match INV* $master]} {
        set value [expr {!$value}]
      }
      lappend found [list $inst $value]
    }
    if {![llength $found]} {
      break
    }
    foreach item $found {
      lassign $item inst value
      set input_net [[$inst findITerm A] getNet]
      set output_net [[$inst findITerm Y] getNet]
      set tie_inst [[$input_net getFirstOutput] getInst]
      while {[$block findInst tie_fold_$index] ne "NULL"} {
        incr index
      }
      set tie [odb::dbInst_create $block [expr {$value ? $high : $low}] tie_fold_$index]
      $tie setLocation {*}[$inst getLocation]
      $tie setPlacementStatus PLACED
      puts "tie fold: [$inst getName] ([[$inst getMaster] getName], [llength [$output_net getITerms]] pins on its\
        output) now tie_fold_$index, tied to $value"
      odb::dbInst_destroy $inst
      [$tie findITerm [expr {$value ? $high_port : $low_port}]] connect $output_net
      # the replaced cell's input was the tie's only load when nothing else is left on its net
      if {[llength [$input_net getITerms]] == 1} {
        odb::dbInst_destroy $tie_inst
        odb::dbNet_destroy $input_net
      }
      incr folded
    }
  }
  if {$folded} {
    global_connect
    foreach {name port} [list $low_name $low_port $high_name $high_port] {
      set library [get_name [get_property [lindex [get_lib_cell $name] 0] library]]
      repair_tie_fanout -separation $separation $library/$name/$port
    }
  }
  puts "tie fold: $folded inverters and buffers behind tie cells replaced"
  return $folded
}
