# RELEASE 1.2 ECO LAYOUT
# laypnr runs each ECO step on the database of the step before, in a work folder of its own. The start
# is release 1.1's routed database as the layout rules above rebuild it.
ECO_WORK    = $(ECO_DIR)/flow
ECO_RESULTS = $(abspath $(ECO_WORK))/results/asap7/frs/base
ECO_REPORTS = $(abspath $(ECO_WORK))/reports/asap7/frs/base
ECO_LOGS    = $(abspath $(ECO_WORK))/logs/asap7/frs/base

ECO_LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(ECO_WORK)) \
  OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(LAYOUT_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  -o $(ECO_RESULTS)/1_2_yosys.v -o $(ECO_RESULTS)/1_2_yosys.sdc

.PHONY: eco-start eco-patch eco-place eco-clock eco-scan eco-repair eco-route eco-final

eco-start: $(ECO_RESULTS)/eco_0_start.odb
eco-patch: $(ECO_RESULTS)/eco_1_patch.odb
eco-place: $(ECO_RESULTS)/eco_2_place.odb
eco-clock: $(ECO_RESULTS)/eco_3_clock.odb
eco-scan: $(ECO_RESULTS)/eco_4_scan.odb
eco-repair: $(ECO_RESULTS)/eco_5_repair.odb
eco-route: $(ECO_RESULTS)/5_2_route.odb
eco-final: $(ECO_RESULTS)/6_final.def

# START
# The routed database of release 1.1, with its DEF, netlist and content sums. The results folder takes the
# constraints that the final steps read.
$(ECO_RESULTS)/eco_0_start.odb: $(LAYOUT_RESULTS)/5_2_route.odb
	rm -rf $(ECO_WORK)/results $(ECO_WORK)/logs $(ECO_WORK)/reports $(ECO_WORK)/objects
	mkdir -p $(ECO_RESULTS)
	cp $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc $(LAYOUT_RESULTS)/1_synth.sdc \
	  $(LAYOUT_RESULTS)/4_cts.sdc $(LAYOUT_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/
	cp $(LAYOUT_RESULTS)/5_2_route.odb $@.copy
	$(ECO_LAYOUT) run RUN_SCRIPT=$(abspath flow/eco/views.tcl) RUN_LOG_NAME_STEM=eco_0_start \
	  ECO_INPUT=$@.copy ECO_DEF=$(abspath $(ECO_WORK))/start.def ECO_NETLIST=$(abspath $(ECO_WORK))/start.v
	sha256sum $(LAYOUT_RESULTS)/5_2_route.odb $(ECO_WORK)/start.def $(ECO_WORK)/start.v > $(ECO_WORK)/start.sha256
	mv $@.copy $@

# NETLIST PATCH
ECO_PATCH_INPUTS = $(ECO_WORK)/start.v $(ECO_SYNTH_DIR)/frs.v scripts/eco_patch.py scripts/netlist.py
$(eval $(call content_sum_rule,$(ECO_WORK)/patch.sum,$(ECO_PATCH_INPUTS)))

$(ECO_WORK)/steps.txt: $(ECO_WORK)/patch.sum
	python3 scripts/eco_patch.py --placed $(ECO_WORK)/start.v --new $(ECO_SYNTH_DIR)/frs.v \
	  --liberty $(SYNTH_LIBS) --steps $@ --report $(ECO_WORK)/patch.json \
	  | tee $(ECO_WORK)/patch.log; test $${PIPESTATUS[0]} -eq 0

# DATABASE STEPS
# Each step reads the database of the one before and writes its own, and runs again when that
# database or its script changes.
$(eval $(call content_sum_rule,$(ECO_WORK)/apply.sum,flow/eco/apply.tcl flow/eco/common.tcl $(ECO_WORK)/steps.txt))
$(eval $(call content_sum_rule,$(ECO_WORK)/place.sum,flow/eco/place.tcl flow/eco/common.tcl))
$(eval $(call content_sum_rule,$(ECO_WORK)/clock.sum,flow/eco/clock.tcl flow/eco/common.tcl))
$(eval $(call content_sum_rule,$(ECO_WORK)/scan.sum,flow/eco/scan.tcl flow/eco/common.tcl))
$(eval $(call content_sum_rule,$(ECO_WORK)/repair.sum,flow/eco/repair.tcl flow/eco/common.tcl flow/flavours.tcl))
$(eval $(call content_sum_rule,$(ECO_WORK)/route.sum,flow/eco/route.tcl flow/eco/common.tcl))

# $(call eco_step,SCRIPT,INPUT,OUTPUT)
eco_step = rm -f $(ECO_RESULTS)/$(3); \
  $(ECO_LAYOUT) run RUN_SCRIPT=$(abspath flow/eco/$(1)) RUN_LOG_NAME_STEM=$(basename $(3)) \
    ECO_INPUT=$(2) ECO_OUTPUT=$(3) ECO_STEPS=$(abspath $(ECO_WORK))/steps.txt \
    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SETUP_GOAL=$(ECO_SETUP_GOAL) EXTRACT_COMMAND='$(EXTRACT_COMMAND)' && test -f $(ECO_RESULTS)/$(3)

$(ECO_RESULTS)/eco_1_patch.odb: $(ECO_RESULTS)/eco_0_start.odb $(ECO_WORK)/apply.sum
	$(call eco_step,apply.tcl,eco_0_start.odb,eco_1_patch.odb)

$(ECO_RESULTS)/eco_2_place.odb: $(ECO_RESULTS)/eco_1_patch.odb $(ECO_WORK)/place.sum
	$(call eco_step,place.tcl,eco_1_patch.odb,eco_2_place.odb)

$(ECO_RESULTS)/eco_3_clock.odb: $(ECO_RESULTS)/eco_2_place.odb $(ECO_WORK)/clock.sum
	$(call eco_step,clock.tcl,eco_2_place.odb,eco_3_clock.odb)

$(ECO_RESULTS)/eco_4_scan.odb: $(ECO_RESULTS)/eco_3_clock.odb $(ECO_WORK)/scan.sum
	$(call eco_step,scan.tcl,eco_3_clock.odb,eco_4_scan.odb)

$(ECO_RESULTS)/eco_5_repair.odb: $(ECO_RESULTS)/eco_4_scan.odb $(ECO_WORK)/repair.sum
	$(call eco_step,repair.tcl,eco_4_scan.odb,eco_5_repair.odb)

$(ECO_RESULTS)/5_2_route_base.odb: $(ECO_RESULTS)/eco_5_repair.odb $(ECO_WORK)/route.sum
	$(call eco_step,route.tcl,eco_5_repair.odb,5_2_route_base.odb)

# Hold over every end, with release 1.1's margin, on sign-off's extraction.
$(eval $(call content_sum_rule,$(ECO_WORK)/hold.sum,flow/eco/hold.tcl flow/eco/common.tcl))

$(ECO_RESULTS)/5_2_route.odb: $(ECO_RESULTS)/5_2_route_base.odb $(ECO_WORK)/hold.sum
	$(call eco_step,hold.tcl,5_2_route_base.odb,5_2_route.odb)
	grep -A4 -E "HOLD (BEFORE|AFTER) REPAIR|FLW-102[01]" $(ECO_LOGS)/5_2_route.log > $(ECO_WORK)/hold_repair_report.log

# FINAL
# Fill, the final report, DEF, netlist and GDS, as for release 1.1.
$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/5_2_route.odb $(LAYOUT_WORK)/final_hooks.sum
	$(ECO_LAYOUT) $(FINAL_STEPS)
	$(ECO_LAYOUT) do-gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_WORK)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_WORK)/final.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_WORK)/final.v
	cp $(ECO_LOGS)/6_report.log $(ECO_WORK)/final_report.log
