# mend_hold margin cell most: hold misses that repair_timing -hold leaves (RSZ-0064). repair_timing delays a
# driver's output for all of its loads that miss hold, and gives up where a load without a miss has no setup slack
# to spare, as on a reset pin fed from a port whose other load is the reset tree. Here each endpoint still under the
# margin (ps) gets buffers of the given cell ahead of its own pin, placed at the pin (to be legalized by the caller) and one at a time, until its
# hold slack reaches the margin, its setup slack would fall under the margin, or it has the most buffers allowed.
# Ports are left to repair_timing. With MACROS_ONLY 1, only the data pins of macros are taken. Returns the number of
# buffers placed; the endpoints left under the margin are named in the log.
proc mend_hold {margin cell most {macros_only 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 921 "mend_hold: no cell $cell."
  }
  set pins {}
  foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    set pin [get_property $end endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    if {$macros_only && ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    lappend pins [get_full_name $pin]
  }
  set placed 0
  set left 0
  set index 0
  foreach name [lsort -unique $pins] {
    for {set count 0} {1} {incr count} {
      set pin [get_pins $name]
      set hold [get_property $pin slack_min]
      if {$hold >= $margin} {
        break
      }
      set setup [get_property $pin slack_max]
      if {$count >= $most || $setup < 2 * $margin - $hold} {
        puts "mend_hold: $name left at [format %.1f $hold] ps hold slack, [format %.1f $setup] ps setup slack,\
          after $count buffers"
        incr left
        break
      }
      # the buffer is made in the database, as the resizer's own insert_buffer stops in the legalizer here
      set iterm [sta::sta_to_db_pin $pin]
      set box [$iterm getBBox]
      while {[$block findInst hold_mend_$index] ne "NULL" || [$block findNet hold_mend_net_$index] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block $master hold_mend_$index]
      set net [odb::dbNet_create $block hold_mend_net_$index]
      set input [$iterm getNet]
      $iterm disconnect
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $net
      $iterm connect $net
      $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $buffer setPlacementStatus PLACED
      incr placed
    }
  }
  if {$placed} {
    global_connect
  }
  puts "mend_hold: [llength [lsort -unique $pins]] endpoints under $margin ps hold slack, $placed buffers placed,\
    $left endpoints left under the margin"
  return $placed
}
