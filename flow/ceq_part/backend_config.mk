# The stages after placement read this on top of config.mk, so that their settings change no stamp of synthesis,
# floorplan or placement.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The stock metrics take about 9 minutes a stage at this size, and each stage's hook writes its own summary.
export SKIP_REPORT_METRICS = 1

# clock tree: timing is repaired in the hook, once the port budgets follow the tree
export PART_SDC = $(FLOW_DIR)/ceq_part/flow.sdc
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# The routed partition had 1,978 clock pins over 55 ps of slew, up to 125 ps, against the specification's 60 ps
# at the typical corner (part-route-4), and the tree stage's estimate read nearly the same (1,847 pins). Most were
# registers of the gated trees, whose leaf nets spanned 40 to 55 um from their driver with up to 15 registers: the
# wire of such a net, not its pins, sets the slew. Small clusters and a buffer every 30 um keep the nets short,
# with the tree builder's fanout held to 6 in flow/ceq_part/cts_prepare.tcl.
export CTS_BUF_DISTANCE = 30
export CTS_CLUSTER_DIAMETER = 20
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/ceq_part/cts_prepare.tcl
# the platform's tie cells, for flow/tie_fold.tcl in the hook: the flow erases its own names before this stage
export PART_TIE_CELLS = $(TIEHI_CELL_AND_PORT) $(TIELO_CELL_AND_PORT)
export PART_TIE_SEPARATION = $(or $(TIE_SEPARATION),0)
export POST_CTS_TCL = $(FLOW_DIR)/ceq_part/cts.tcl

# Repair leaves slew margin, because the extracted slew of the routed partition reached 0.40 ns on 40 pins against
# the limit of 0.32 ns (part-route-4).
export SLEW_MARGIN = 30

# The fakeram inputs need 50 ps of hold at every corner, and hold inside the partition reads a few ps worse in the
# flat timing of the top than here, so hold is repaired with a margin.
export HOLD_SLACK_MARGIN = 10

# Setup read -9.7 ps after global route's repair, which ended at +0.1 ps before legalization and the incremental
# route moved it (clean build, part-route-6), and part-route-5 ended at -2.6 ps at sign-off's slow corner; the
# repairs keep 10 ps.
export SETUP_SLACK_MARGIN = 10

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/ceq_part/global_route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/ceq_part/global_route.tcl

# finishing: the fakeram and fakeregfile shapes have no layout
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/ceq_part/final_report.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/ceq_part/final_summary.tcl

# views for the top, one corner a session
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
