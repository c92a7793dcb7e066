CHECKS_DIR ?= build/checks
CHECK_STAGE ?= 3_place
CLOCK_STAGE ?= 6_final
CHECK_CORES ?= 2
# a missing database fails before the flow's run target makes any folder
need_odb = @test -f $(2)/$(3).odb || { echo "CHECK database_$(1) missing max 0 FAIL (no $(2)/$(3).odb)"; exit 1; }
PART_CHECKS = $(ORFS_PART) NUM_CORES=$(CHECK_CORES) LOG_DIR=$(abspath $(CHECKS_DIR))/logs/ceq_part CHECK_STAGE=$(CHECK_STAGE)
TOP_CHECKS = $(ORFS_TOP) NUM_CORES=$(CHECK_CORES) LOG_DIR=$(abspath $(CHECKS_DIR))/logs/ceq_top CHECK_STAGE=$(CHECK_STAGE)
# the clock check takes the partition's insertion delay from the routed view that the top's tree was built with
TOP_CLOCK_CHECKS = $(ORFS_TOP_CLOCKED) NUM_CORES=$(CHECK_CORES) LOG_DIR=$(abspath $(CHECKS_DIR))/logs/ceq_top

.PHONY: own-checks check-xprop check-fullslot check-scan-part check-scan-top check-flat-timing check-floorplan-part \
	check-floorplan-top check-clock-pins check-bad-inputs check-floorplan-bad check-clock-pins-bad

own-checks: check-xprop check-fullslot check-floorplan-part check-floorplan-top check-scan-part check-scan-top \
	check-clock-pins check-flat-timing

# four-state RTL run: no control output unknown after reset
check-xprop:
	scripts/xcheck.sh $(CHECKS_DIR)/xcheck

# the full slot within 400,000 cycles
check-fullslot:
	scripts/fullslot.sh $(CHECKS_DIR)/fullslot

# floorplan, pin, layer and scan targets of each level's database
check-floorplan-part:
	$(call need_odb,ceq_part,$(PART_RESULTS),$(CHECK_STAGE))
	$(PART_CHECKS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_$(CHECK_STAGE)

check-floorplan-top:
	$(call need_odb,ceq_top,$(TOP_RESULTS),$(CHECK_STAGE))
	$(TOP_CHECKS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_$(CHECK_STAGE)

# clock arrival at the partition pins, once the top's tree is built
check-clock-pins:
	$(call need_odb,ceq_top,$(TOP_RESULTS),$(CLOCK_STAGE))
	$(TOP_CLOCK_CHECKS) run RUN_SCRIPT=$(CURDIR)/scripts/check_clock_pins.tcl RUN_LOG_NAME_STEM=check_clock_pins_$(CLOCK_STAGE) \
		CHECK_STAGE=$(CLOCK_STAGE)

# scan shift through every chain of each level's netlist, written from its database
check-scan-part:
	$(call need_odb,ceq_part,$(PART_RESULTS),$(CHECK_STAGE))
	$(PART_CHECKS) run RUN_SCRIPT=$(CURDIR)/scripts/write_netlist.tcl RUN_LOG_NAME_STEM=write_netlist_$(CHECK_STAGE) \
		NETLIST=$(abspath $(CHECKS_DIR))/netlists/ceq_part.v
	scripts/scan_flush.sh $(CHECKS_DIR)/scan_ceq_part ceq_part --report $(PART_REPORTS)/scan_chains.txt \
		$(CHECKS_DIR)/netlists/ceq_part.v

check-scan-top: check-scan-part
	$(call need_odb,ceq_top,$(TOP_RESULTS),$(CHECK_STAGE))
	$(TOP_CHECKS) run RUN_SCRIPT=$(CURDIR)/scripts/write_netlist.tcl RUN_LOG_NAME_STEM=write_netlist_$(CHECK_STAGE) \
		NETLIST=$(abspath $(CHECKS_DIR))/netlists/ceq_top.v
	scripts/scan_flush.sh $(CHECKS_DIR)/scan_ceq_top ceq_top --block ceq_part --report $(TOP_REPORTS)/scan_chains.txt \
		--report $(PART_REPORTS)/scan_chains.txt:4 $(CHECKS_DIR)/netlists/ceq_top.v $(CHECKS_DIR)/netlists/ceq_part.v

# Flat timing across the hierarchy from the final netlists and parasitics that signoff writes for each level, one
# corner and mode a session. Sign-off names its ASAP7 corners SS and FF. The RAM views are typical only, so these
# figures are estimates. Signoff reads its own copy of the cell libraries, in which a clock gate whose enable is
# held at 1 still passes the clock, and so does this check: with the kit's copy, scan shift leaves every gated
# register unclocked.
FLAT_OUT ?= build/signoff
FLAT_MACRO_LIBS = build/macros/lib/fakeram_256x128.lib build/macros/lib/fakeram_256x64.lib \
	build/macros/lib/fakeregfile_128x64.lib
FLAT_FIGURES = unannotated_nets unconstrained setup_wns setup_tns hold_wns hold_tns boundary_skew

check-flat-timing:
	@result=0; \
	for corner in slow fast; do \
	  case $$corner in slow) kit=WC_NLDM_LIB_FILES spef=SS ;; fast) kit=BC_NLDM_LIB_FILES spef=FF ;; esac; \
	  libs="$$($(ORFS_TOP) print-$$kit | sed "s/^$$kit: *//") $(FLAT_MACRO_LIBS)"; \
	  libs=$$(for lib in $$libs; do \
	    if [ -f $(FLAT_OUT)/ceq_top/liberty$$lib ]; then echo $(FLAT_OUT)/ceq_top/liberty$$lib; else echo $$lib; fi; \
	  done); \
	  for mode in func shift; do \
	    mkdir -p $(CHECKS_DIR)/flat; \
	    log=$(CHECKS_DIR)/flat/$${mode}_$$corner.log; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP=ceq_top FLAT_LIBS="$$libs" \
	    FLAT_NETLISTS="$(FLAT_OUT)/ceq_part/layout/final.v $(FLAT_OUT)/ceq_top/layout/final.v" \
	    FLAT_TOP_SPEF=$(FLAT_OUT)/ceq_top/parasitics/$$spef.spef \
	    FLAT_PART_SPEF=$(FLAT_OUT)/ceq_part/parasitics/$$spef.spef \
	    FLAT_PARTITIONS="u_part0 u_part1 u_part2 u_part3" FLAT_SDC=flow/ceq_top/$$mode.sdc \
	    timeout 3600 sta -no_init -exit -threads 2 scripts/flat_timing.tcl >$$log 2>&1; \
	    grep -E '^(flat timing|[0-9]+ boundary|[0-9]+ drivers)' $$log; \
	    scripts/verdict.sh $$log $(foreach figure,$(FLAT_FIGURES),flat_$(figure)_$${mode}_$$corner) || result=1; \
	  done; \
	done; \
	exit $$result

# Every script above, each on its bad input in tests/cases, where it must fail on the figures named. The database
# checks spoil a level's database in memory, so they need the placed partition and the top after its clock tree.
BAD = tests/cases
BAD_OUT = $(CHECKS_DIR)/bad_inputs
ASAP7_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_BAD = FLAT_MODE=func FLAT_CORNER=slow FLAT_TOP=mini_top FLAT_PARTITIONS="u_part0 u_part1" \
	FLAT_LIBS="$(ASAP7_NLDM)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(ASAP7_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
	FLAT_TOP_SPEF=$(BAD)/flat_timing/mini_top.spef

check-bad-inputs:
	scripts/expect_fail.sh $(BAD_OUT)/xcheck.log unknown_out_valid_ceq_top unknown_cfg_ack_ceq_top -- \
		scripts/xcheck.sh $(BAD_OUT)/xcheck $(BAD)/unknown_control/ceq_top.sv
	scripts/expect_fail.sh $(BAD_OUT)/fullslot.log fullslot_cycles_ceq_top -- \
		scripts/fullslot.sh $(BAD_OUT)/fullslot slow_slot_tb $(BAD)/slow_slot/slow_slot_tb.sv
	scripts/expect_fail.sh $(BAD_OUT)/scan.log scan_flush_broken_chain_chain2 scan_flush_broken_chain_chain5 -- \
		scripts/scan_flush.sh $(BAD_OUT)/scan broken_chain --report $(BAD)/broken_chain/scan_chains.txt \
		$(BAD)/broken_chain/broken_chain.v
	scripts/expect_fail.sh $(BAD_OUT)/scan_block.log scan_flush_broken_block_chain2 scan_flush_broken_block_chain5 -- \
		scripts/scan_flush.sh $(BAD_OUT)/scan_block broken_block --block broken_block_part \
		--report $(BAD)/broken_chain/broken_block_chains.txt --report $(BAD)/broken_chain/broken_block_part_chains.txt:2 \
		$(BAD)/broken_chain/broken_block.v
	scripts/expect_fail.sh $(BAD_OUT)/flat_spef.log flat_spef_func_slow -- env $(FLAT_BAD) \
		FLAT_NETLISTS="$(BAD)/flat_timing/mini_part.v $(BAD)/flat_timing/mini_top.v" \
		FLAT_PART_SPEF=$(BAD)/flat_timing/no_such.spef FLAT_SDC=$(BAD)/flat_timing/constrained.sdc \
		sta -no_init -exit scripts/flat_timing.tcl
	scripts/expect_fail.sh $(BAD_OUT)/flat_unannotated.log flat_unannotated_nets_func_slow -- env $(FLAT_BAD) \
		FLAT_NETLISTS="$(BAD)/flat_timing/mini_part.v $(BAD)/flat_timing/mini_top.v" \
		FLAT_PART_SPEF=$(BAD)/flat_timing/mini_part_unannotated.spef FLAT_SDC=$(BAD)/flat_timing/constrained.sdc \
		sta -no_init -exit scripts/flat_timing.tcl
	scripts/expect_fail.sh $(BAD_OUT)/flat_unconstrained.log flat_unconstrained_func_slow -- env $(FLAT_BAD) \
		FLAT_NETLISTS="$(BAD)/flat_timing/mini_part.v $(BAD)/flat_timing/mini_top.v" \
		FLAT_PART_SPEF=$(BAD)/flat_timing/mini_part.spef FLAT_SDC=$(BAD)/flat_timing/unconstrained.sdc \
		sta -no_init -exit scripts/flat_timing.tcl
	scripts/expect_fail.sh $(BAD_OUT)/flat_skew.log flat_boundary_skew_func_slow -- env $(FLAT_BAD) \
		FLAT_NETLISTS="$(BAD)/flat_timing/mini_part_skewed.v $(BAD)/flat_timing/mini_top.v" \
		FLAT_PART_SPEF=$(BAD)/flat_timing/mini_part_skewed.spef FLAT_SDC=$(BAD)/flat_timing/constrained.sdc \
		sta -no_init -exit scripts/flat_timing.tcl

check-floorplan-bad:
	$(call need_odb,ceq_part,$(PART_RESULTS),$(CHECK_STAGE))
	scripts/expect_fail.sh $(BAD_OUT)/floorplan.log slvt_share_ceq_part macro_pins_facing_out_ceq_part \
		pins_out_of_order_ceq_part signal_layer_top_ceq_part scan_chains_broken_ceq_part scan_hops_inverted_ceq_part \
		withdrawn_shape_ceq_part -- \
		$(PART_CHECKS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
		CHECK_DAMAGE=$(CURDIR)/$(BAD)/bad_floorplan/damage.tcl

check-clock-pins-bad:
	$(call need_odb,ceq_top,$(TOP_RESULTS),$(CLOCK_STAGE))
	scripts/expect_fail.sh $(BAD_OUT)/clock_pins.log clock_skew_partition_pins_slow clock_balance_u_part2_slow -- \
		$(TOP_CLOCK_CHECKS) run RUN_SCRIPT=$(CURDIR)/scripts/check_clock_pins.tcl RUN_LOG_NAME_STEM=check_clock_pins_bad \
		CHECK_STAGE=$(CLOCK_STAGE) CHECK_DAMAGE=$(CURDIR)/$(BAD)/bad_clock_pins/damage.tcl
