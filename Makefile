# the flow threads of each level, pinned so that runs repeat
NUM_CORES ?= 8

# The platform overwrites DONT_USE_CELLS from a design's configuration, so it is set here.
# DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

PART = build/ceq_part
PART_RESULTS = $(PART)/results/asap7/ceq_part/base
PART_REPORTS = $(PART)/reports/asap7/ceq_part/base
PART_RTL = $(if $(wildcard designs/ceq_part.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ceq_part.json"))["files"]))'))
# The flow's stage targets do not depend on each other, so each call of the flow runs its stages one at a time
# (-j1), also when make signoff builds the two levels side by side.
ORFS_PART = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/ceq_part/config.mk \
	WORK_HOME=$(abspath $(PART)) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"

.PHONY: all ci quality cases synth-part place-part ci-flow check-floorplan check-withdrawn-shape signoff signoff-part-run signoff-top-run \
	own-checks-layout FORCE

all: place-part

cases:
	python3 model/gen_cases.py

# content stamps: a stage is redone when its inputs change in content, not in date
build/macros.stamp: FORCE
	@echo | flow/stamp.sh $@ flow/macro_set.sh

$(PART)/synth.stamp: FORCE | build/macros.stamp
	@echo "$(DONT_USE_CELLS)" | flow/stamp.sh $@ build/macros.stamp flow/ceq_part/config.mk $(PART_RTL) \
		flow/ceq_part/synth_prepare.tcl flow/ceq_part/flow.sdc flow/ceq_part/constraints.sdc

$(PART)/floorplan.stamp: FORCE | $(PART)/synth.stamp
	@echo | flow/stamp.sh $@ $(PART)/synth.stamp flow/scan_swap.tcl flow/ceq_part/pins.tcl \
		flow/ceq_part/macros.tcl flow/ceq_part/pdn.tcl

$(PART)/place.stamp: FORCE | $(PART)/floorplan.stamp
	@echo | flow/stamp.sh $@ $(PART)/floorplan.stamp flow/scan_stitch.tcl flow/ceq_part/global_place.tcl

# macro set
build/macros/shapes.txt: build/macros.stamp
	flow/macro_set.sh build/macros

# partition
$(PART_RESULTS)/1_synth.odb: $(PART)/synth.stamp | build/macros/shapes.txt
	$(ORFS_PART) clean_synth
	$(ORFS_PART) synth
	$(ORFS_PART) print-ADDITIONAL_LEFS | sed 's/^ADDITIONAL_LEFS[:=] *//' | tr ' ' '\n' | grep . > $(PART)/lef.list
	$(ORFS_PART) run RUN_SCRIPT=$(CURDIR)/flow/report_units.tcl RUN_LOG_NAME_STEM=1_units REPORT_ODB=1_synth.odb

$(PART_RESULTS)/2_floorplan.odb: $(PART)/floorplan.stamp | $(PART_RESULTS)/1_synth.odb
	$(ORFS_PART) do-floorplan

$(PART_RESULTS)/3_3_place_gp.odb: $(PART)/place.stamp | $(PART_RESULTS)/2_floorplan.odb
	$(ORFS_PART) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(ORFS_PART) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_3_report REPORT_ODB=3_3_place_gp.odb

$(PART_RESULTS)/3_place.odb: $(PART)/place.stamp | $(PART_RESULTS)/3_3_place_gp.odb
	$(ORFS_PART) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS_PART) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_5_report REPORT_ODB=3_place.odb REPORT_CONGESTION=1

synth-part: $(PART_RESULTS)/1_synth.odb
	@cat $(PART_REPORTS)/1_synth_units.rpt

place-part: $(PART_RESULTS)/3_place.odb
	@cat $(PART_REPORTS)/3_3_place_gp_summary.rpt $(PART_REPORTS)/3_place_summary.rpt

# partition back-end, top level, and the project's own checks
-include flow/ceq_part/backend.mk
-include flow/ceq_top/top.mk
-include scripts/checks.mk

# checks
check-withdrawn-shape: $(PART_RESULTS)/1_synth.odb
	scripts/check_withdrawn_shape.sh build/macros $(PART)/lef.list $(PART_RESULTS)

ci-flow: $(PART_RESULTS)/3_3_place_gp.odb check-withdrawn-shape
	$(ORFS_PART) run RUN_SCRIPT=$(CURDIR)/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed

check-floorplan: $(PART_RESULTS)/3_place.odb
	$(ORFS_PART) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# the checks of every landing (bash .ci/run installs what they need, then runs this)
ci:
	.ci/checks.sh

quality:
	cd model && python3 test_quality.py

# every level to GDS with its views, then the sign-off command and the project's own checks, all of them run
# whatever the earlier ones gave. The partition's sign-off runs as soon as its GDS is written, beside the top's flow
# (about an hour each); the top's follows it, since its levels check reads the partition's result. The checks that
# read no sign-off output run beside the top's sign-off, and flat timing, which reads both levels' sign-off
# netlists and parasitics, runs last.
SIGNOFF_RC = build/signoff_rc

signoff-part-run: finish-part
	mkdir -p $(SIGNOFF_RC)
	signoff run signoff/ceq_part.toml; echo $$? > $(SIGNOFF_RC)/ceq_part

signoff-top-run:
	mkdir -p $(SIGNOFF_RC)
	signoff run signoff/ceq_top.toml; echo $$? > $(SIGNOFF_RC)/ceq_top

own-checks-layout:
	mkdir -p $(SIGNOFF_RC)
	$(MAKE) -k check-xprop check-fullslot check-floorplan-part check-floorplan-top check-scan-part check-scan-top \
		check-clock-pins CHECK_STAGE=6_final; echo $$? > $(SIGNOFF_RC)/own_checks

signoff:
	rm -rf $(SIGNOFF_RC)
	$(MAKE) -j2 signoff-part-run views-part final-top
	$(MAKE) -j2 signoff-top-run own-checks-layout
	@result=0; \
	$(MAKE) check-flat-timing || result=1; \
	for step in ceq_part ceq_top own_checks; do \
	  rc=$$(cat $(SIGNOFF_RC)/$$step 2>/dev/null); echo "make signoff: $$step exit status $${rc:-missing}"; \
	  test "$$rc" = 0 || result=1; \
	done; \
	exit $$result
