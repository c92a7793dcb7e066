# port budgets count from the mean arrival of the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement -max_displacement $::env(PARTITION_REACH)
