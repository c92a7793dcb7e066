# Threshold-voltage swap on a routed level, run by the flow's 'run' target with RUN_SCRIPT. ASAP7 draws each cell's
# three threshold voltages (_SL, _L, _R, fastest first) on one footprint with the same pins, so a swap changes no
# placement and no wire, and needs no second detailed route (which in this OpenROAD routes every net anew, see
# flow/eco.tcl). It reads SWAP_INPUT (in RESULTS_DIR) with SWAP_SDC, extracts the parasitics and reads them for each
# corner, then:
# - setup misses are repaired with the resizer's threshold-voltage move alone, to SWAP_MARGIN (ps);
# - each hold miss under SWAP_MARGIN has the cells on its path swapped one step slower, the latest first, while the
#   cell's own setup slack stays above SWAP_SETUP_KEEP (ps);
# and writes SWAP_OUTPUT.odb and .sdc, with the summaries REPORTS_DIR/SWAP_OUTPUT_before_summary.rpt and
# _summary.rpt from SWAP_SUMMARY_TCL.
source $::env(SCRIPTS_DIR)/load.tcl
foreach name {SWAP_INPUT SWAP_SDC SWAP_OUTPUT SWAP_MARGIN SWAP_SETUP_KEEP SWAP_SUMMARY_TCL} {
  if {![info exists ::env($name)]} {
    utl::error FLW 930 "The threshold-voltage swap needs $name."
  }
}
load_design $::env(SWAP_INPUT) $::env(SWAP_SDC)
set_propagated_clock [all_clocks]
source $::env(SWAP_SUMMARY_TCL)
set db [ord::get_db]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(SWAP_OUTPUT).spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(SWAP_OUTPUT).spef
}
write_summary $::env(SWAP_OUTPUT)_before

# the same cell one threshold voltage slower, or "" for the slowest
proc slower_master {master} {
  set name [$master getName]
  foreach {from to} {_SL _L _L _R} {
    if {[regsub "${from}\$" $name $to twin]} {
      return [[ord::get_db] findMaster $twin]
    }
  }
  return ""
}

# The global router's database callbacks follow every master swap, and stop on a router that holds no routes: its
# incremental mode is opened for them, and never closed, since no net is routed again.
log_cmd global_route -start_incremental

# setup, by threshold voltage alone
set margin $::env(SWAP_MARGIN)
log_cmd repair_timing -setup -setup_margin $margin -sequence vt_swap -verbose

# hold: one cell of each missing path a round, the latest on the path first
set keep $::env(SWAP_SETUP_KEEP)
set swapped 0
for {set round 0} {$round < 20} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  if {![llength $ends]} {
    break
  }
  # the driver pins of each path, latest first, by name: a swap updates the timing, after which the paths found
  # before it are gone
  set paths {}
  foreach end $ends {
    set drivers {}
    foreach point [lreverse [get_property $end points]] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output" || [sta::is_clock $pin]} {
        continue
      }
      lappend drivers [get_full_name $pin]
    }
    lappend paths $drivers
  }
  set changed 0
  foreach drivers $paths {
    foreach name $drivers {
      set pin [get_pins $name]
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set master [$inst getMaster]
      set twin [slower_master $master]
      if {$twin eq "" || $twin eq "NULL" || [get_property $pin slack_max] < $keep} {
        continue
      }
      $inst swapMaster $twin
      if {[get_property $pin slack_max] < $keep} {
        $inst swapMaster $master
        continue
      }
      incr swapped
      incr changed
      break
    }
  }
  puts [format "threshold-voltage swap: hold round %d, %d missing endpoints, %d cells swapped slower" $round \
    [llength $ends] $changed]
  if {!$changed} {
    break
  }
}

# The wires are as extracted, but the router's callbacks leave the swapped nets' parasitics out of date (the summary
# read -1462 ps of setup in a trial, against +0.2 ps in a session of its own), so the parasitics are read again.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(SWAP_OUTPUT).spef
}
write_summary $::env(SWAP_OUTPUT)
set out [open $::env(REPORTS_DIR)/$::env(SWAP_OUTPUT)_summary.rpt a]
puts $out "\nthreshold-voltage swap: $swapped cells swapped slower for hold"
close $out
orfs_write_db $::env(RESULTS_DIR)/$::env(SWAP_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(SWAP_OUTPUT).sdc
