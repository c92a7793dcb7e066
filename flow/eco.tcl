# Engineering change on a routed level, the last stage before finishing, run by the flow's 'run' target with
# RUN_SCRIPT, in two sessions. It reads ECO_INPUT (the routed database with its fill cells, a file in RESULTS_DIR)
# with ECO_SDC, and writes ECO_OUTPUT.odb and ECO_OUTPUT.sdc.
# - ECO_PHASE=measure: the parasitics are extracted and written (RESULTS_DIR/ECO_STEM_before.spef), and the summary
#   REPORTS_DIR/ECO_STEM_before_summary.rpt is written. A level with no setup, hold, slew or capacitance miss at any
#   corner and no clock pin over ECO_CLOCK_SLEW is passed on unchanged (the input is copied to the output);
# - ECO_PHASE=change, unless the first session passed the level on: the database is read again, since extraction
#   drops the detailed router's patches (the metal that meets the minimum-area rule and the like) from the database
#   in memory, and a database written after it left 24,126 minimum-area and 12,000 corner-spacing markers in
#   sign-off's routing check of part-route-8. The first session's parasitics are read for each corner; then
#   - register and memory clock pins over ECO_CLOCK_SLEW (ps) get a repeater midway to their driver, and a tree
#     net with such pins a larger driver (flow/clock_repeat.tcl, leaf nets only);
#   - setup and hold misses are repaired with ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps), and pins over their slew,
#     capacitance or fanout limit are repaired; hold misses that the repair leaves get buffers of their own
#     (flow/hold_mend.tcl);
#   - the nets of every cell that the change added, moved, resized or removed lose their wires, and global and
#     detailed routing run incrementally in the same session, so that the other nets keep their wires. On the flow's
#     small example design, 39 hold buffers (134 cells changed, 153 nets' wires destroyed) routed with no violation
#     in 93 s, and 234 of the 288 untouched nets came out with the same wires. With ECO_REROUTE=all every signal net
#     loses its wires instead and the whole level is routed again (as long as the first detailed route);
#   - filler cells go back, the database is written, and the result is extracted again for the summary,
#     REPORTS_DIR/ECO_STEM_summary.rpt.
# The summary procedure comes from ECO_SUMMARY_TCL.
source $::env(SCRIPTS_DIR)/load.tcl
foreach name {ECO_PHASE ECO_INPUT ECO_SDC ECO_OUTPUT ECO_STEM ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_CLOCK_SLEW
    ECO_MAX_FANOUT ECO_SUMMARY_TCL} {
  if {![info exists ::env($name)]} {
    utl::error FLW 920 "The engineering change needs $name."
  }
}
if {[lsearch {measure change} $::env(ECO_PHASE)] < 0} {
  utl::error FLW 922 "ECO_PHASE is measure or change, not $::env(ECO_PHASE)."
}
set output $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
set passed_mark $output.passed
if {$::env(ECO_PHASE) eq "change" && [file exists $passed_mark]} {
  puts "engineering change: the level was passed on unchanged by the measuring session"
  exit
}
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_SUMMARY_TCL)
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
proc extract_and_read {stem} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stem.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stem.spef
  }
}

# every placed cell but the fillers: name -> master, location and orientation
proc placement_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

# every placed cell but the fillers: name -> the names of its signal nets
proc net_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    set names {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend names [$net getName]
      }
    }
    dict set snapshot [$inst getName] $names
  }
  return $snapshot
}

if {$::env(ECO_PHASE) eq "measure"} {
  file delete -force $output.odb $output.sdc $passed_mark
  extract_and_read $::env(ECO_STEM)_before
  write_summary $::env(ECO_STEM)_before

  # A routed level with no setup, hold, slew or capacitance miss at any corner, and no clock pin over ECO_CLOCK_SLEW,
  # is passed on as it is, so that the route is not run twice. The input file is copied, since the extraction has
  # dropped the router's patches from the loaded database.
  source [file join [file dirname [info script]] stage_figures.tcl]
  set far_clock_pins 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      foreach {iterm slew} [clock_pin_slews $net] {
        if {$slew > $::env(ECO_CLOCK_SLEW)} {
          incr far_clock_pins
        }
      }
    }
  }
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "engineering change: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, $electrical slew and\
  capacitance violations, $far_clock_pins clock pins over $::env(ECO_CLOCK_SLEW) ps"
  if {$setup >= 0 && $hold >= 0 && $electrical == 0 && $far_clock_pins == 0} {
    file copy -force $::env(RESULTS_DIR)/$::env(ECO_INPUT) $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
    orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
    file copy -force $::env(REPORTS_DIR)/$::env(ECO_STEM)_before_summary.rpt \
      $::env(REPORTS_DIR)/$::env(ECO_STEM)_summary.rpt
    set out [open $::env(REPORTS_DIR)/$::env(ECO_STEM)_summary.rpt a]
    puts $out "\nengineering change: nothing to repair, the routed database is passed on unchanged"
    close $out
    puts "engineering change: nothing to repair, the routed database is passed on unchanged"
    close [open $passed_mark w]
    exit
  }
  puts "engineering change: repairs are needed; the changing session follows"
  exit
}

# the changing session: the measuring session's parasitics
set spef $::env(RESULTS_DIR)/$::env(ECO_STEM)_before.spef
if {![file exists $spef]} {
  utl::error FLW 923 "No $spef: the measuring session (ECO_PHASE=measure) runs first."
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
source [file join [file dirname [info script]] stage_figures.tcl]

set before [placement_snapshot]
set before_nets [net_snapshot]

log_cmd remove_fillers
log_cmd global_route -start_incremental
source [file join [file dirname [info script]] clock_repeat.tcl]
# leaf nets only, as at the partition's global route: a repeater on an upper tree net delays a whole subtree
repeat_far_clock_pins $::env(ECO_CLOCK_SLEW) BUFx12_ASAP7_75t_L 1 0 "" 1
# The resizer judges a net's slew by its own estimate of the wire, and on part-route-7 it found nothing to do on a
# BUFx24 net of 98 loads whose far pins read 0.372 ns against the 0.32 ns limit once extracted (about 120 um of
# wire on the lower layers). A fanout limit of ECO_MAX_FANOUT, for this repair only, splits such nets: on that
# database a limit of 80 buffered 21 nets with 296 buffers, where 40 buffered 552 nets with 5,958.
set_max_fanout $::env(ECO_MAX_FANOUT) [current_design]
log_cmd repair_design -slew_margin 5 -cap_margin 5 -verbose
set_max_fanout 100000 [current_design]
# Buffering is left out of the setup repair: on part-route-7's routed database the repair stopped with signal 11
# in a recursion after many RSZ-0075 warnings (makeBufferedNet failed) on the long buffered select nets, having
# taken -71.2 ps to -7.1 ps by resizing and cloning alone.
log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning -verbose
log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
source [file join [file dirname [info script]] hold_mend.tcl]
mend_hold $::env(ECO_HOLD_MARGIN) BUFx2_ASAP7_75t_R 12
if {[env_var_exists_and_non_empty DETAIL_PLACEMENT_ARGS]} {
  log_cmd detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
} else {
  log_cmd detailed_placement
}
check_placement -verbose

# the cells that the change added, moved, resized or removed, and the signal nets that they are or were on
set changed_cells 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
    if {[dict exists $before_nets $name]} {
      foreach net_name [dict get $before_nets $name] {
        dict set touched $net_name 1
      }
    }
  }
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr changed_cells
    foreach net_name [dict get $before_nets $name] {
      dict set touched $net_name 1
    }
  }
}
set reroute_all [expr {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "all"}]
set wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {!$reroute_all && ![dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
puts "engineering change: $changed_cells cells added, moved, resized or removed; [dict size $touched] nets touched,\
  $wires nets' wires destroyed[expr {$reroute_all ? " (every signal net)" : ""}]"

log_cmd global_route -end_incremental

set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_STEM)_drc.rpt -verbose 1 {*}$arguments
set violations [detailed_route_num_drvs]
puts "engineering change: $violations routing violations left"
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_STEM)_antennas.log

log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The database and its SDC are written before the extraction of the summary: extract_parasitics drops the router's
# patches (the metal that meets the minimum-area rule and the like), and a database written after it left 24,126
# minimum-area and 12,000 corner-spacing markers in sign-off's routing check of part-route-8.
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc

extract_and_read $::env(ECO_STEM)
write_summary $::env(ECO_STEM)
set out [open $::env(REPORTS_DIR)/$::env(ECO_STEM)_summary.rpt a]
puts $out "\nengineering change: $changed_cells cells added, moved, resized or removed, $wires nets' wires destroyed\
and routed again[expr {$reroute_all ? " (every signal net)" : " (the nets of those cells)"}], $violations routing violations left"
close $out
