# The shared reorder ends by giving each chain head delay cells from its hold slack. At the top, chain 0 starts in
# the cfg_clk segment, and its scan input, timed on core_clk, has no hold check into a cfg_clk flop because the
# clocks are asynchronous. The shared step reads a slack there that does not exist and stops (STA-2200), so the top
# runs the reorder up to that step and places the head delay cells itself, passing over a head without a check.
set shared [file join [file dirname [info script]] .. scan_reorder.tcl]
set file [open $shared]
set text [read $file]
close $file
set cut [string first "# The scan inputs have a hold budget" $text]
if {$cut < 0} {
  utl::error FLW 925 "No chain head step found in $shared."
}
eval [string range $text 0 [expr {$cut - 1}]]

# chain heads
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  utl::error FLW 924 "The scan input delays need the constraints read after the tree is built."
}
set margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set delay_step 35.0
estimate_parasitics -placement
set delayed 0
set heads {}
foreach flops $new_segments buffers $head_buffers {
  if {$buffers < 0 || $buffers >= 3} {
    continue
  }
  set head [lindex $flops 0]
  foreach candidate [get_pins -of_objects [get_cells [$head getName]] -filter "direction==input"] {
    if {[string match */SI [get_full_name $candidate]]} {
      set pin $candidate
    }
  }
  set path [find_timing_paths -to $pin -path_delay min -group_path_count 1]
  if {![llength $path]} {
    puts "scan reorder: [get_full_name $pin] has no hold check, no delay cells"
    continue
  }
  set slack [get_property $path slack]
  set count [expr {min(2, 3 - $buffers, max(0, int(ceil(($margin - $slack) / $delay_step))))}]
  for {set index 0} {$index < $count} {incr index} {
    set si [$head findITerm SI]
    set net [$si getNet]
    set cell [odb::dbInst_create $block $delay_master scan_delay_$delayed]
    set output [odb::dbNet_create $block scan_delay_${delayed}_net]
    $si disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    $si connect $output
    $cell setLocation {*}[$head getLocation]
    $cell setPlacementStatus PLACED
    incr delayed
  }
  lappend heads [list $pin $slack $count]
}
global_connect
detailed_placement -max_displacement $::env(PARTITION_REACH)
estimate_parasitics -placement
foreach entry $heads {
  lassign $entry pin slack count
  set after [get_property [find_timing_paths -to $pin -path_delay min -group_path_count 1] slack]
  puts [format "scan reorder: %s hold slack %.1f ps, %d delay cells, then %.1f ps" [get_full_name $pin] $slack \
    $count $after]
}
