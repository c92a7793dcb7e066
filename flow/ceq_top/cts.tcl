set block [ord::get_db_block]

# clones of clock gates that the tree builder left without an input
source [file join [file dirname [info script]] clone_mend.tcl]

# the fanout limit that flow/ceq_top/cts_prepare.tcl set for the tree builder is lifted
set_max_fanout 100000 [current_design]

# leaf buffers that stand far from their registers go to them, ahead of the slew repairs and the balancing
source [file join [file dirname [info script]] leaf_move.tcl]
move_far_leaf_buffers 15.0
detailed_placement -max_displacement $::env(PARTITION_REACH)

# Clock pins still over the specification's clock slew after the tree builder sit on nets that reach far: their
# pins are split by location behind buffers of their own, ahead of the balancing.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] .. clock_split.tcl]
split_slow_clock_nets 50.0 20.0 BUFx12_ASAP7_75t_L 1
source [file join [file dirname [info script]] .. clock_repeat.tcl]
repeat_far_clock_pins 50.0 BUFx12_ASAP7_75t_L 2 1

source [file join [file dirname [info script]] clock_balance.tcl]
detailed_placement -max_displacement $::env(PARTITION_REACH)

# port budgets count from the mean arrival of the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_report.tcl]

# Repeaters that placement put on long scan hops serve no other load. They come off ahead of the reorder, which
# follows a hop through a few buffers only, and the hops that stay long are buffered again at global routing. A hop
# that leaves a partition keeps its repeaters, because the reorder leaves it as it is and the timing repair does not
# buffer a partition's output.
proc scan_only {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] && ![string match scan_out* [[lindex [$net getBTerms] 0] getName]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {!($pin eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin]) ||
          ([string match BUF* [[$inst getMaster] getName]] && [scan_only [[$inst findITerm Y] getNet]]))} {
      return 0
    }
  }
  return 1
}

proc from_partition {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return 1
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}
set removed 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [string match clock* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || ![scan_only $output] || [from_partition [[$inst findITerm A] getNet]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "scan hops: $removed repeaters removed"

# scan chains in the order of the tree, so that most shift hops share their whole clock path
source [file join [file dirname [info script]] scan_order.tcl]
report_worst_slack -min -digits 1
report_tns -min -digits 1

# scan hops that the reorder left long get their repeaters back before the timing repair
repair_design_helper

# Every input of the reorder RAMs asks for about 50 ps of hold at both corners, and the ports for hold from the mean
# clock arrival, which takes more hold buffers than the stock fifth of the instance count.
repair_timing_helper -max_buffer_percent 40
source [file join [file dirname [info script]] .. hold_mend.tcl]
mend_hold $::env(HOLD_SLACK_MARGIN) BUFx2_ASAP7_75t_R 12
detailed_placement -max_displacement $::env(PARTITION_REACH)
