export PLATFORM = asap7
export DESIGN_NAME = ceq_part
export DESIGN_NICKNAME = ceq_part

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
MACRO_SET ?= $(PROJECT_DIR)/build/macros

# synthesis
DESIGN_JSON = $(PROJECT_DIR)/designs/ceq_part.json
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/ceq_part/synth_prepare.tcl
export SDC_FILE = $(FLOW_DIR)/ceq_part/flow.sdc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# memories, from the macro set without the withdrawn shape
export ADDITIONAL_LEFS = $(MACRO_SET)/lef/fakeram_256x64.lef \
                         $(MACRO_SET)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_SET)/lib/fakeram_256x64.lib \
                         $(MACRO_SET)/lib/fakeregfile_128x64.lib

# timing corners after synthesis
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 2.1
export CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/ceq_part/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/ceq_part/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(FLOW_DIR)/ceq_part/pdn.tcl

# placement
export PLACE_DENSITY = 0.55

# Timing-driven placement keeps the resizer's buffering only once overflow is under 0.1, so both of its rounds are
# virtual. On the netlist of this RTL with the array mapping, the second round's rebuffering (overflow 0.19) stopped
# the placer with a segmentation fault in rsz::Rebuffer::insertAssuredOption, twice in the same place.
export GPL_KEEP_OVERFLOW = 0.1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/ceq_part/global_place.tcl
export SCAN_CHAINS = 8

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
