PART_HOME = $(abspath $(PART))
ORFS_BACKEND = $(ORFS_PART) DESIGN_CONFIG=$(CURDIR)/flow/ceq_part/backend_config.mk WORK_HOME=$(PART_HOME)

.PHONY: cts-part route-part eco-part swap-part finish-part views-part

# content stamps, as for the stages up to placement
$(PART)/cts.stamp: FORCE | $(PART)/place.stamp
	@echo | flow/stamp.sh $@ $(PART)/place.stamp flow/ceq_part/backend_config.mk flow/ceq_part/cts_prepare.tcl \
		flow/ceq_part/cts.tcl flow/scan_reorder.tcl flow/clock_split.tcl flow/tie_fold.tcl \
		flow/ceq_part/summary.tcl flow/stage_figures.tcl

$(PART)/route.stamp: FORCE | $(PART)/cts.stamp
	@echo | flow/stamp.sh $@ $(PART)/cts.stamp flow/ceq_part/global_route_prepare.tcl \
		flow/ceq_part/global_route.tcl flow/clock_repeat.tcl flow/hold_mend.tcl flow/stage_figures.tcl

# The engineering change's settings. Hold inside the partition reads 4 to 6 ps worse in the flat timing of the top
# than alone, and a margin of 15 ps asked for 1,319 hold buffers on part-route-4, so the margin is 8 ps. Setup keeps
# 10 ps for the second detailed route.
PART_ECO_ARGS = ECO_INPUT=5_3_fillcell.odb ECO_SDC=5_1_grt.sdc ECO_OUTPUT=5_route ECO_STEM=5_4_eco ECO_SETUP_MARGIN=10 \
	ECO_HOLD_MARGIN=8 ECO_CLOCK_SLEW=50 ECO_MAX_FANOUT=80 ECO_REROUTE=all \
	ECO_SUMMARY_TCL=$(CURDIR)/flow/ceq_part/summary.tcl

$(PART)/eco.stamp: FORCE | $(PART)/route.stamp
	@echo "$(PART_ECO_ARGS)" | flow/stamp.sh $@ $(PART)/route.stamp flow/eco.tcl flow/hold_mend.tcl flow/clock_repeat.tcl \
		flow/stage_figures.tcl flow/ceq_part/summary.tcl

# the threshold-voltage swap's settings, in ps
PART_SWAP_ARGS = SWAP_INPUT=5_3_fillcell.odb SWAP_SDC=5_1_grt.sdc SWAP_OUTPUT=5_5_swap SWAP_MARGIN=2 SWAP_SETUP_KEEP=10 \
	SWAP_SUMMARY_TCL=$(CURDIR)/flow/ceq_part/summary.tcl

$(PART)/swap.stamp: FORCE | $(PART)/route.stamp
	@echo "$(PART_SWAP_ARGS)" | flow/stamp.sh $@ $(PART)/route.stamp flow/vt_swap.tcl flow/stage_figures.tcl \
		flow/ceq_part/summary.tcl

$(PART)/finish.stamp: FORCE | $(PART)/eco.stamp
	@echo | flow/stamp.sh $@ $(PART)/eco.stamp flow/ceq_part/final_report.tcl flow/ceq_part/final_summary.tcl

# clock tree, with timing repaired against the built tree
$(PART_RESULTS)/4_cts.odb: $(PART)/cts.stamp | $(PART_RESULTS)/3_place.odb
	$(ORFS_BACKEND) do-cts

# global route with repair, then detailed route and filler cells
$(PART_RESULTS)/5_1_grt.odb: $(PART)/route.stamp | $(PART_RESULTS)/4_cts.odb
	$(ORFS_BACKEND) do-5_1_grt

# The partition's detailed route peaked at 48.9 GB on 8 threads (part-route-7, 2 h 19 min), so the machine needs
# swap beside its 48 GB. The same global route database, routed on 14 threads (part-route-10) and on 8 (part-route-11)
# on this build machine, gave the same violations (45,798 and 7,629 after the first two iterations), in 1 h 14 min and
# 1 h 35 min on 14 threads against 1 h 36 min and 2 h 37 min on 8, at about 47 GB either way (14 threads paged about
# 5 GB more into swap), so it runs on 14.
PART_ROUTE_CORES ?= 14
$(PART_RESULTS)/5_3_fillcell.odb: $(PART)/route.stamp | $(PART_RESULTS)/5_1_grt.odb
	$(ORFS_BACKEND) NUM_CORES=$(PART_ROUTE_CORES) do-5_2_route do-5_3_fillcell

# Engineering change on the routed database, as a stage of the build (flow/eco.tcl): the first session extracts and
# measures, and passes a routed partition with no setup, hold, slew or capacitance miss and no clock pin over
# ECO_CLOCK_SLEW on unchanged; otherwise the second repairs setup, hold, slew and capacitance against the extracted
# parasitics and routes every signal net again (ECO_REROUTE=all, as long as the first detailed route). It writes
# 5_route.odb and 5_route.sdc, which finishing reads. Part-route-7 read +10.1 ps of setup at global route and -71.2 ps
# once routed and extracted (42 endpoints behind the operand selects of the weight engine's units), with 33 pins over
# their slew limit, so global route's estimate alone does not close it.
# The partition's change does not route incrementally. On part-route-12 the incremental route of 16 changed cells
# worked through every tile, found 1,216 M1 and M2 spacing markers that the first route had not left, still 1,161
# after its second iteration, and stopped 71 minutes in on a pin without access point (DRT-1231). The change routes
# on the detailed route's threads.
$(PART_RESULTS)/5_route.odb: $(PART)/eco.stamp | $(PART_RESULTS)/5_3_fillcell.odb
	$(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_measure ECO_PHASE=measure $(PART_ECO_ARGS)
	$(ORFS_BACKEND) NUM_CORES=$(PART_ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
		ECO_PHASE=change $(PART_ECO_ARGS)
	test -s $@ && test -s $(PART_RESULTS)/5_route.sdc

eco-part: $(PART_RESULTS)/5_route.odb
	@cat $(PART_REPORTS)/5_4_eco_before_summary.rpt $(PART_REPORTS)/5_4_eco_summary.rpt

# Threshold-voltage swap on the routed database (flow/vt_swap.tcl), apart from the build: on part-route-5 it took
# setup and hold to +2.7 and +0.6 ps, but its GDS left 18 nets open (sign-off's lvs), near the cells that the
# resizer's own threshold-voltage move had changed. Finishing reads 5_route.odb.
$(PART_RESULTS)/5_5_swap.odb: $(PART)/swap.stamp | $(PART_RESULTS)/5_3_fillcell.odb
	$(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/vt_swap.tcl RUN_LOG_NAME_STEM=5_5_swap $(PART_SWAP_ARGS)
	test -s $@

swap-part: $(PART_RESULTS)/5_5_swap.odb
	@cat $(PART_REPORTS)/5_5_swap_before_summary.rpt $(PART_REPORTS)/5_5_swap_summary.rpt

# extraction, drop analysis, final netlist and GDS
$(PART_RESULTS)/6_final.odb: $(PART)/finish.stamp | $(PART_RESULTS)/5_route.odb
	$(ORFS_BACKEND) do-finish

$(PART_RESULTS)/6_final.gds: $(PART_RESULTS)/6_final.odb
	$(ORFS_BACKEND) do-gds

cts-part: $(PART_RESULTS)/4_cts.odb
	@cat $(PART_REPORTS)/4_cts_summary.rpt

route-part: $(PART_RESULTS)/5_route.odb
	@cat $(PART_REPORTS)/5_1_grt_summary.rpt

finish-part: $(PART_RESULTS)/6_final.gds
	@cat $(PART_REPORTS)/6_final_summary.rpt

# The partition's views for the top from the routed database, one session a corner. The flow's run target passes
# on no failure of its script, so each view is looked for.
$(PART)/views.stamp: FORCE | $(PART)/finish.stamp
	@echo | flow/stamp.sh $@ $(PART)/finish.stamp flow/ceq_top/partition_views.tcl

$(PART_HOME)/views/ceq_part.lef: $(PART)/views.stamp | $(PART_RESULTS)/6_final.gds
	rm -f $(PART_HOME)/views/ceq_part*
	for corner in slow fast typical; do \
		$(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/ceq_top/partition_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			VIEW_STAGE=6_final VIEW_CORNER=$$corner VIEW_DIR=$(PART_HOME)/views; \
		test -s $(PART_HOME)/views/ceq_part_$$corner.lib || exit 1; \
	done
	test -s $@

views-part: $(PART_HOME)/views/ceq_part.lef
