# both folders may be given on make's command line, absolute or relative to the checkout
TOP = build/ceq_top
TOP_HOME = $(abspath $(TOP))
TOP_RESULTS = $(TOP_HOME)/results/asap7/ceq_top/base
TOP_REPORTS = $(TOP_HOME)/reports/asap7/ceq_top/base
TOP_RTL = $(if $(wildcard designs/ceq_top.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ceq_top.json"))["files"]))'))
ORFS_TOP_WITH = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/ceq_top/config.mk \
	WORK_HOME=$(TOP_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" PART_VIEWS=$(2) TOP_VIEWS=$(1) \
	PART_INSERTION="$(PART_INSERTION)"
ORFS_TOP = $(call ORFS_TOP_WITH,$(TOP_VIEWS),$(PART_VIEWS))
TOP_VIEWS = $(TOP_HOME)/views

# The top's layout holds the routed partition's abstract from its floorplan on, since the placement's abstract has
# smaller obstructions. Until the top's clock tree is built, its timing reads the partition's views from placement,
# whose arcs have no clock tree inside the partition, as the top's ideal clocks have none either.
PART_PLACE_VIEWS = $(abspath $(PART))/views_place
PART_VIEWS = $(abspath $(PART))/views

# The partition's clock insertion delay (slow, fast; ps) to which the top balances the partition's clock pins: the
# midpoint of the arrivals at its port registers in its final report, once it is routed.
PART_SUMMARY = $(PART_REPORTS)/6_final_summary.rpt
# It is read when a recipe runs, not when make starts, since a build from a clean checkout routes the partition first.
PART_INSERTION = $(shell flow/ceq_top/part_insertion.sh $(PART_SUMMARY) 2>/dev/null || echo no_routed_partition)
ORFS_TOP_CLOCKED = $(call ORFS_TOP_WITH,$(TOP_VIEWS)/clocked,$(PART_VIEWS))

.PHONY: synth-top place-top cts-top route-top swap-top eco-top final-top ci-top-synth

# content stamps, as for the partition
$(TOP_HOME)/synth.stamp: FORCE | build/macros.stamp
	@echo "$(DONT_USE_CELLS)" | flow/stamp.sh $@ build/macros.stamp flow/ceq_top/config.mk designs/ceq_top.json \
		$(TOP_RTL) flow/ceq_top/synth_prepare.tcl flow/ceq_top/flow.sdc flow/ceq_top/constraints.sdc \
		flow/ceq_top/func_ports.sdc

$(TOP_HOME)/floorplan.stamp: FORCE | $(TOP_HOME)/synth.stamp
	@echo | flow/stamp.sh $@ $(TOP_HOME)/synth.stamp flow/scan_swap.tcl flow/ceq_top/floorplan.tcl flow/ceq_top/geometry.tcl \
		flow/ceq_top/pins.tcl flow/ceq_top/macros.tcl flow/ceq_top/channel_rows.tcl flow/ceq_top/pdn.tcl

$(TOP_HOME)/place.stamp: FORCE | $(TOP_HOME)/floorplan.stamp
	@echo | flow/stamp.sh $@ $(TOP_HOME)/floorplan.stamp flow/scan_stitch.tcl flow/ceq_top/global_place.tcl \
		flow/ceq_top/strip_report.tcl

$(TOP_HOME)/cts.stamp: FORCE | $(TOP_HOME)/place.stamp $(PART_VIEWS)/ceq_part.lef
	@echo "$(PART_INSERTION)" | flow/stamp.sh $@ $(TOP_HOME)/place.stamp flow/ceq_top/cts_prepare.tcl flow/ceq_top/cts.tcl flow/ceq_top/clone_mend.tcl flow/ceq_top/leaf_move.tcl \
		flow/ceq_top/clock_procs.tcl flow/ceq_top/clock_balance.tcl flow/ceq_top/clock_report.tcl flow/scan_reorder.tcl flow/ceq_top/scan_order.tcl \
		flow/clock_split.tcl flow/clock_repeat.tcl flow/hold_mend.tcl \
		$(PART_VIEWS)/ceq_part.lef $(PART_VIEWS)/ceq_part_slow.lib $(PART_VIEWS)/ceq_part_fast.lib

$(TOP_HOME)/route.stamp: FORCE | $(TOP_HOME)/cts.stamp
	@echo | flow/stamp.sh $@ $(TOP_HOME)/cts.stamp flow/ceq_top/global_route_prepare.tcl flow/ceq_top/global_route.tcl \
		flow/ceq_top/summary.tcl flow/stage_figures.tcl

# The engineering change on the routed top, a stage of the build as for the partition (flow/eco.tcl). Top route-6
# ended with hold misses of up to 9.8 ps at sign-off's fast corner between the reorder buffer's gated branches,
# which global route's estimate had left 10 ps or more inside their hold; the change repairs them on the extracted
# parasitics and routes every signal net again (ECO_REROUTE=all), since the incremental route of only the touched
# nets stopped on DRT-1231 (a scan-enable pin without access point on an unchanged flop) in top route-7.
TOP_ECO_ARGS = ECO_INPUT=5_3_fillcell.odb ECO_SDC=5_1_grt.sdc ECO_OUTPUT=5_route ECO_STEM=5_4_eco ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=5 \
	ECO_CLOCK_SLEW=50 ECO_MAX_FANOUT=80 ECO_REROUTE=all ECO_SUMMARY_TCL=$(CURDIR)/flow/ceq_top/summary.tcl

$(TOP_HOME)/eco.stamp: FORCE | $(TOP_HOME)/route.stamp
	@echo "$(TOP_ECO_ARGS)" | flow/stamp.sh $@ $(TOP_HOME)/route.stamp flow/eco.tcl flow/hold_mend.tcl flow/clock_repeat.tcl \
		flow/stage_figures.tcl flow/ceq_top/summary.tcl

# the threshold-voltage swap on the routed top, apart from the build as for the partition (flow/vt_swap.tcl)
TOP_SWAP_ARGS = SWAP_INPUT=5_3_fillcell.odb SWAP_SDC=5_1_grt.sdc SWAP_OUTPUT=5_5_swap SWAP_MARGIN=2 SWAP_SETUP_KEEP=10 \
	SWAP_SUMMARY_TCL=$(CURDIR)/flow/ceq_top/summary.tcl

$(TOP_HOME)/swap.stamp: FORCE | $(TOP_HOME)/route.stamp
	@echo "$(TOP_SWAP_ARGS)" | flow/stamp.sh $@ $(TOP_HOME)/route.stamp flow/vt_swap.tcl flow/stage_figures.tcl \
		flow/ceq_top/summary.tcl

# the top's GDS holds the partition's, so it follows that layout's content too
$(TOP_HOME)/final.stamp: FORCE | $(TOP_HOME)/eco.stamp $(PART_RESULTS)/6_final.gds
	@echo | flow/stamp.sh $@ $(TOP_HOME)/eco.stamp flow/ceq_top/final_report.tcl $(PART_RESULTS)/6_final.gds

# the partition's abstract from its placement, one session a corner
$(PART_PLACE_VIEWS)/ceq_part.lef: $(PART_RESULTS)/3_place.odb flow/ceq_top/partition_views.tcl
	$(ORFS_PART) WORK_HOME=$(abspath $(PART)) run RUN_SCRIPT=$(CURDIR)/flow/ceq_top/partition_views.tcl \
		RUN_LOG_NAME_STEM=views_place_slow VIEW_CORNER=slow VIEW_DIR=$(PART_PLACE_VIEWS)
	$(ORFS_PART) WORK_HOME=$(abspath $(PART)) run RUN_SCRIPT=$(CURDIR)/flow/ceq_top/partition_views.tcl \
		RUN_LOG_NAME_STEM=views_place_fast VIEW_CORNER=fast VIEW_DIR=$(PART_PLACE_VIEWS)
	test -s $(PART_PLACE_VIEWS)/ceq_part_slow.lib && test -s $(PART_PLACE_VIEWS)/ceq_part_fast.lib

# A placement view's clock pin carries the partition's whole unbuffered clock net, about 3 pF, which no tree at the
# top can drive. The flow reads a copy whose clock pin is at most the input of a BUFx12_ASAP7_75t_L (1.16 fF at
# SS, 1.39 at FF), as it will be once the partition's own tree has its root buffer there. Sign-off reads the views
# as they are.
# Before the tree, with ideal clocks, the partition's registers count as clocked at its pin, as the balanced tree
# will clock them, so those copies carry no insertion delay.
$(TOP_VIEWS)/ceq_part_slow.lib: $(PART_PLACE_VIEWS)/ceq_part.lef
	@mkdir -p $(TOP_VIEWS)
	flow/ceq_top/clock_pin_view.sh 1.1617 0 $(PART_PLACE_VIEWS)/ceq_part_slow.lib > $@.tmp
	mv $@.tmp $@

$(TOP_VIEWS)/ceq_part_fast.lib: $(PART_PLACE_VIEWS)/ceq_part.lef
	@mkdir -p $(TOP_VIEWS)
	flow/ceq_top/clock_pin_view.sh 1.3917 0 $(PART_PLACE_VIEWS)/ceq_part_fast.lib > $@.tmp
	mv $@.tmp $@

$(TOP_VIEWS)/clocked/ceq_part_slow.lib: $(TOP_HOME)/cts.stamp
	@mkdir -p $(TOP_VIEWS)/clocked
	flow/ceq_top/clock_pin_view.sh 1.1617 $(word 1,$(PART_INSERTION)) $(PART_VIEWS)/ceq_part_slow.lib > $@.tmp
	mv $@.tmp $@

$(TOP_VIEWS)/clocked/ceq_part_fast.lib: $(TOP_HOME)/cts.stamp
	@mkdir -p $(TOP_VIEWS)/clocked
	flow/ceq_top/clock_pin_view.sh 1.3917 $(word 2,$(PART_INSERTION)) $(PART_VIEWS)/ceq_part_fast.lib > $@.tmp
	mv $@.tmp $@

# top, with the partition as a black box until the floorplan
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_HOME)/synth.stamp | build/macros/shapes.txt
	$(ORFS_TOP) clean_synth
	$(ORFS_TOP) $(TOP_RESULTS)/1_2_yosys.v

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_HOME)/floorplan.stamp $(PART_VIEWS)/ceq_part.lef $(TOP_VIEWS)/ceq_part_slow.lib \
		$(TOP_VIEWS)/ceq_part_fast.lib | $(TOP_RESULTS)/1_2_yosys.v
	$(ORFS_TOP) do-1_synth do-floorplan

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_HOME)/place.stamp | $(TOP_RESULTS)/2_floorplan.odb
	$(ORFS_TOP) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_3_report REPORT_ODB=3_3_place_gp.odb

$(TOP_RESULTS)/3_place.odb: $(TOP_HOME)/place.stamp | $(TOP_RESULTS)/3_3_place_gp.odb
	$(ORFS_TOP) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_5_report REPORT_ODB=3_place.odb REPORT_CONGESTION=1
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/ceq_top/strip_report.tcl RUN_LOG_NAME_STEM=3_5_strip

$(TOP_RESULTS)/4_cts.odb: $(TOP_HOME)/cts.stamp $(TOP_VIEWS)/clocked/ceq_part_slow.lib \
		$(TOP_VIEWS)/clocked/ceq_part_fast.lib | $(TOP_RESULTS)/3_place.odb
	$(ORFS_TOP_CLOCKED) do-cts

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_HOME)/route.stamp | $(TOP_RESULTS)/4_cts.odb
	$(ORFS_TOP_CLOCKED) do-5_1_grt do-5_2_route do-5_3_fillcell

# the change writes 5_route.odb and 5_route.sdc, which finishing reads
$(TOP_RESULTS)/5_route.odb: $(TOP_HOME)/eco.stamp | $(TOP_RESULTS)/5_3_fillcell.odb
	$(ORFS_TOP_CLOCKED) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_measure ECO_PHASE=measure \
		$(TOP_ECO_ARGS)
	$(ORFS_TOP_CLOCKED) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_PHASE=change $(TOP_ECO_ARGS)
	test -s $@ && test -s $(TOP_RESULTS)/5_route.sdc

$(TOP_RESULTS)/5_5_swap.odb: $(TOP_HOME)/swap.stamp | $(TOP_RESULTS)/5_3_fillcell.odb
	$(ORFS_TOP_CLOCKED) run RUN_SCRIPT=$(CURDIR)/flow/vt_swap.tcl RUN_LOG_NAME_STEM=5_5_swap $(TOP_SWAP_ARGS)
	test -s $@

$(TOP_RESULTS)/6_final.gds: $(TOP_HOME)/final.stamp | $(TOP_RESULTS)/5_route.odb
	$(ORFS_TOP_CLOCKED) do-finish
	$(ORFS_TOP_CLOCKED) do-gds

# cells of each unit, and of the whole top with its 4 partitions and 4 RAMs
synth-top: $(TOP_RESULTS)/1_2_yosys.v
	@awk '/=== design hierarchy ===/ { found = 1 } found && /^ +[0-9]+ +[0-9.E+]+ (ceq_top|[a-z_]+\$$ceq_top\.u_[a-z_]+)$$/' \
		$(TOP_REPORTS)/synth_stat.txt

place-top: $(TOP_RESULTS)/3_place.odb
	@cat $(TOP_REPORTS)/3_3_place_gp_summary.rpt $(TOP_REPORTS)/3_place_summary.rpt $(TOP_REPORTS)/3_place_strip.rpt

cts-top: $(TOP_RESULTS)/4_cts.odb
	@cat $(TOP_REPORTS)/4_cts_clock.rpt

route-top: $(TOP_RESULTS)/5_3_fillcell.odb

swap-top: $(TOP_RESULTS)/5_5_swap.odb
	@cat $(TOP_REPORTS)/5_5_swap_before_summary.rpt $(TOP_REPORTS)/5_5_swap_summary.rpt

eco-top: $(TOP_RESULTS)/5_route.odb
	@cat $(TOP_REPORTS)/5_4_eco_before_summary.rpt $(TOP_REPORTS)/5_4_eco_summary.rpt

final-top: $(TOP_RESULTS)/6_final.gds

ci-top-synth: $(TOP_RESULTS)/1_2_yosys.v
	scripts/check_withdrawn_shape.sh build/macros $(TOP_RESULTS)
	signoff run signoff/ceq_top.toml --early $(TOP_RESULTS)/1_2_yosys.v
