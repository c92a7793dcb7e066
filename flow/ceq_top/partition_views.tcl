# usage: make run RUN_SCRIPT=flow/ceq_top/partition_views.tcl in the partition's flow, with VIEW_CORNER and VIEW_DIR set,
# and VIEW_STAGE=6_final once the partition is routed (3_place by default; a stage between gives a view with the
# built tree and placement parasitics, for a trial of the top before the partition is routed)
set corner $::env(VIEW_CORNER)
set stage 3_place
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
}
set routed [expr {$stage eq "6_final"}]
set clocked [expr {$stage ni {3_place 3_5_place_dp}}]

read_db $::env(RESULTS_DIR)/$stage.odb
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}

# write_timing_model counts the input driver into every arc, so the partition's set_driving_cell is skipped here
rename set_driving_cell partition_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built $clocked
read_sdc $::env(SDC_FILE)

if {$routed} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
}
if {$clocked} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEW_DIR)
set view $::env(VIEW_DIR)/ceq_part_$corner.lib
write_timing_model -library_name ceq_part_$corner -cell_name ceq_part $view

# Before its clock tree is built, the partition's clock nets are unbuffered, and the view would give several ns of
# insertion delay that the top subtracts from every output arc, so the tree paths are left out of this view.
# Once the tree is built, they stay in, because the top balances its own tree to them.
if {!$clocked} {
  set file [open $view]
  set text [read $file]
  close $file
  regsub -all {\n *?timing\(\) \{\n *?timing_sense : positive_unate;\n *?timing_type : (min|max)_clock_tree_path;.*?\n *?\}\n *?\}} $text {} text
  set file [open $view w]
  puts -nonewline $file $text
  close $file
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/ceq_part.lef
}
