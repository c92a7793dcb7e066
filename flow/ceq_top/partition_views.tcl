# usage: make run RUN_SCRIPT=flow/ceq_top/partition_views.tcl in the partition's flow, with VIEW_CORNER and VIEW_DIR set
set corner $::env(VIEW_CORNER)

read_db $::env(RESULTS_DIR)/3_place.odb
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}

# write_timing_model counts the input driver into every arc, so the partition's set_driving_cell is skipped here
rename set_driving_cell partition_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)

source $::env(SET_RC_TCL)
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name ceq_part_$corner -cell_name ceq_part $::env(VIEW_DIR)/ceq_part_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/ceq_part.lef
}
