export PLATFORM = asap7
export DESIGN_NAME = ceq_top
export DESIGN_NICKNAME = ceq_top

TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_DIR := $(abspath $(TOP_DIR)/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
MACRO_SET ?= $(PROJECT_DIR)/build/macros
PART_VIEWS ?= $(PROJECT_DIR)/build/ceq_part/views

# synthesis, with the partition as a black box
DESIGN_JSON = $(PROJECT_DIR)/designs/ceq_top.json
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = ceq_part
export SYNTH_CANONICALIZE_TCL = $(TOP_DIR)/synth_prepare.tcl
export SDC_FILE = $(TOP_DIR)/flow.sdc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# hardened partition and reorder RAM
export ADDITIONAL_LEFS = $(MACRO_SET)/lef/fakeram_256x128.lef \
                         $(PART_VIEWS)/ceq_part.lef

# the partition's RTL is read for its ports and names the partition's memories, so synthesis must know them as cells
export ADDITIONAL_LIBS = $(MACRO_SET)/lib/fakeram_256x128.lib \
                         $(MACRO_SET)/lib/fakeram_256x64.lib \
                         $(MACRO_SET)/lib/fakeregfile_128x64.lib

# timing corners after synthesis, with the partition's views as top.mk prepares them for the flow
TOP_VIEWS ?= $(PROJECT_DIR)/build/ceq_top/views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_SET)/lib/fakeram_256x128.lib $(TOP_VIEWS)/ceq_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_SET)/lib/fakeram_256x128.lib $(TOP_VIEWS)/ceq_part_fast.lib

# floorplan: the outline is derived from the partition's abstract in the hook
export PRE_FLOORPLAN_TCL = $(TOP_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(TOP_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export POST_TAPCELL_TCL = $(TOP_DIR)/channel_rows.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl

# placement: the partitions cover most of the die and block M1 to M6, which the placer's routability estimate
# reads as overflow everywhere, so congestion is judged by the global route instead
export PLACE_DENSITY = 0.50
export GPL_ROUTABILITY_DRIVEN = 0

# Repair buffers that land over a partition find no row there. The channels beside the partitions take no cells, so
# the nearest row can be the strip or the RAM column, up to half a partition's height away.
export PARTITION_REACH = 170
export DETAIL_PLACEMENT_ARGS = -max_displacement $(PARTITION_REACH)

# scan: the top's own segment of each chain ahead of u_part0, stitched by location after global placement
export SCAN_CHAINS = 8
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/global_place.tcl

# Clock tree: a trunk of our own along the strip to eleven register taps, and a second one to the partitions'
# clock pins, which come the partition's insertion delay (PART_INSERTION, slow and fast, from top.mk) ahead of the
# top registers. The tree builder grows the trees below the taps and the clock gates, and the reorder RAMs join
# the register tree once it is built. Timing is repaired in the hook, when the port budgets follow the tree.
# Repeaters go every 30 um inside the tree rather than on the finished wires, and clusters stay within 20 um: with
# 60 and 50 um, leaf nets of up to 15 registers read 70 to 100 ps of clock slew in a trial tree, against the
# specification's 60 ps.
export PART_INSERTION
export PRE_CTS_TCL = $(TOP_DIR)/cts_prepare.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 30 \
	-sink_clustering_max_diameter 20 -buf_list BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_DIR)/cts.tcl
export TOP_SDC = $(TOP_DIR)/flow.sdc
export HOLD_SLACK_MARGIN = 10

# Routed nets read up to 0.38 ns of slew at SS against the 0.32 ns limit after a repair without margin (top
# route-5), so repair keeps 30% in hand, as in the partition.
export SLEW_MARGIN = 30

# routing layers: M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# global route: M2 and M3 derated, as in the partition
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/global_route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/global_route.tcl

# the platform gives M8 and M9 no resistance, which stops the drop analysis of the final report
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_report.tcl

# GDS: the fakeram and fakeregfile views have no layout, and the partition's layout joins once it is routed
PART_GDS = $(abspath $(PART_VIEWS)/../results/asap7/ceq_part/base/6_final.gds)
export ADDITIONAL_GDS = $(wildcard $(PART_GDS))
export GDS_ALLOW_EMPTY = $(if $(ADDITIONAL_GDS),fake.*,fake.*|ceq_part)
