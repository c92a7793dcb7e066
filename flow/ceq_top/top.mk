TOP = build/ceq_top
TOP_RESULTS = $(TOP)/results/asap7/ceq_top/base
TOP_REPORTS = $(TOP)/reports/asap7/ceq_top/base
TOP_RTL = $(if $(wildcard designs/ceq_top.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ceq_top.json"))["files"]))'))
ORFS_TOP = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/ceq_top/config.mk \
	WORK_HOME=$(CURDIR)/$(TOP) NUM_CORES=4 DONT_USE_CELLS="$(DONT_USE_CELLS)"
PART_VIEWS = $(PART)/views

.PHONY: synth-top place-top ci-top-synth

# content stamps, as for the partition
$(TOP)/synth.stamp: FORCE | build/macros.stamp
	@echo "$(DONT_USE_CELLS)" | flow/stamp.sh $@ build/macros.stamp flow/ceq_top/config.mk designs/ceq_top.json \
		$(TOP_RTL) flow/ceq_top/synth_prepare.tcl flow/ceq_top/flow.sdc flow/ceq_top/constraints.sdc \
		flow/ceq_top/func_ports.sdc

$(TOP)/floorplan.stamp: FORCE | $(TOP)/synth.stamp
	@echo | flow/stamp.sh $@ $(TOP)/synth.stamp flow/scan_swap.tcl flow/ceq_top/floorplan.tcl flow/ceq_top/geometry.tcl \
		flow/ceq_top/pins.tcl flow/ceq_top/macros.tcl flow/ceq_top/pdn.tcl

$(TOP)/place.stamp: FORCE | $(TOP)/floorplan.stamp
	@echo | flow/stamp.sh $@ $(TOP)/floorplan.stamp flow/ceq_top/strip_report.tcl

# the partition's abstract from its placement, one session a corner
$(PART_VIEWS)/ceq_part.lef: $(PART_RESULTS)/3_place.odb flow/ceq_top/partition_views.tcl
	$(ORFS_PART) run RUN_SCRIPT=$(CURDIR)/flow/ceq_top/partition_views.tcl RUN_LOG_NAME_STEM=views_slow \
		VIEW_CORNER=slow VIEW_DIR=$(CURDIR)/$(PART_VIEWS)
	$(ORFS_PART) run RUN_SCRIPT=$(CURDIR)/flow/ceq_top/partition_views.tcl RUN_LOG_NAME_STEM=views_fast \
		VIEW_CORNER=fast VIEW_DIR=$(CURDIR)/$(PART_VIEWS)

# top, with the partition as a black box until the floorplan
$(TOP_RESULTS)/1_2_yosys.v: $(TOP)/synth.stamp | build/macros/shapes.txt
	$(ORFS_TOP) clean_synth
	$(ORFS_TOP) $(CURDIR)/$(TOP_RESULTS)/1_2_yosys.v

$(TOP_RESULTS)/2_floorplan.odb: $(TOP)/floorplan.stamp $(PART_VIEWS)/ceq_part.lef | $(TOP_RESULTS)/1_2_yosys.v
	$(ORFS_TOP) do-1_synth do-floorplan

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP)/place.stamp | $(TOP_RESULTS)/2_floorplan.odb
	$(ORFS_TOP) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_3_report REPORT_ODB=3_3_place_gp.odb

$(TOP_RESULTS)/3_place.odb: $(TOP)/place.stamp | $(TOP_RESULTS)/3_3_place_gp.odb
	$(ORFS_TOP) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_5_report REPORT_ODB=3_place.odb REPORT_CONGESTION=1
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/ceq_top/strip_report.tcl RUN_LOG_NAME_STEM=3_5_strip

# cells of each unit, and of the whole top with its 4 partitions and 4 RAMs
synth-top: $(TOP_RESULTS)/1_2_yosys.v
	@awk '/=== design hierarchy ===/ { found = 1 } found && /^ +[0-9]+ +[0-9.E+]+ (ceq_top|[a-z_]+\$$ceq_top\.u_[a-z_]+)$$/' \
		$(TOP_REPORTS)/synth_stat.txt

place-top: $(TOP_RESULTS)/3_place.odb
	@cat $(TOP_REPORTS)/3_3_place_gp_summary.rpt $(TOP_REPORTS)/3_place_summary.rpt $(TOP_REPORTS)/3_place_strip.rpt

ci-top-synth: $(TOP_RESULTS)/1_2_yosys.v
	scripts/check_withdrawn_shape.sh build/macros $(TOP_RESULTS)
	signoff run signoff/ceq_top.toml --early $(TOP_RESULTS)/1_2_yosys.v
