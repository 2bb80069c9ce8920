# LAYOUT
# laypnr runs the OpenROAD-flow-scripts stages from the floorplan to the final report, KLayout merges
# the GDS and openroad draws the pictures.

LAYOUT_TOOL    ?= /usr/local/bin/laypnr
PICTURE_TOOL   ?= openroad
EXTRACT_TOOL   ?= openroad
LAYOUT_NETLIST ?= build/synth/frs.v
LAYOUT_SDC     ?= constraints/frs_func.sdc
LAYOUT_WORK    ?= build/flow
LAYOUT_THREADS ?= 8
LAYOUT_CONFIG  ?= flow/config.mk

LAYOUT_RESULTS = $(abspath $(LAYOUT_WORK))/results/asap7/frs/base
LAYOUT_REPORTS = $(abspath $(LAYOUT_WORK))/reports/asap7/frs/base
LAYOUT_LOGS    = $(abspath $(LAYOUT_WORK))/logs/asap7/frs/base
ROUTE_HOOKS    = flow/cts_pre.tcl flow/cts_post.tcl flow/scan_hops.tcl flow/global_route_pre.tcl \
                 flow/global_route_post.tcl flow/hold_eco.tcl flow/extract.tcl flow/power_recovery.tcl \
                 flow/vt_census.tcl
FINAL_HOOKS    = flow/final_pre.tcl flow/final_post.tcl flow/final_picture.tcl flow/stage_report.tcl \
                 flow/layout_report.tcl flow/sram_clock.tcl
LAYOUT_INPUTS  = $(LAYOUT_NETLIST) $(LAYOUT_SDC) \
                 $(filter-out $(ROUTE_HOOKS) $(FINAL_HOOKS) flow/handoff_views.tcl, \
                   $(wildcard constraints/*.sdc flow/*.tcl flow/config.mk)) $(LAYOUT_EXTRA_INPUTS)

# Synthesis is not redone here: the netlist and SDC are copied in and marked as made.
ORFS_LAYOUT = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(LAYOUT_CONFIG)) WORK_HOME=$(abspath $(LAYOUT_WORK)) \
  OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(LAYOUT_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  CTS_ARGS='$(LAYOUT_CTS_ARGS)' \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# The tree builder spends skew on setup unless it is bounded. The bound is in ps and includes
# a reserve for routing. The arguments replace the flow's own, so the buffer list is repeated.
LAYOUT_CTS_SKEW ?= 40
LAYOUT_CTS_ARGS  = -sink_clustering_enable -repair_clock_nets -buf_list $$(CTS_BUF_LIST) -max_skew $(LAYOUT_CTS_SKEW)

.PHONY: floorplan place ir-early

# Any change in the content of the netlist, constraints or the flow scripts that placement reads starts
# the layout afresh. The SDC is sourced from its own folder, where the files that it sources lie.
$(eval $(call content_sum_rule,$(LAYOUT_WORK)/inputs.sum,$(LAYOUT_INPUTS)))

$(LAYOUT_WORK)/inputs.stamp: $(LAYOUT_WORK)/inputs.sum
	rm -rf $(LAYOUT_WORK)/results $(LAYOUT_WORK)/logs $(LAYOUT_WORK)/objects $(LAYOUT_WORK)/reports
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(LAYOUT_SDC))" > $(LAYOUT_RESULTS)/1_2_yosys.sdc
	touch $@

floorplan: $(LAYOUT_RESULTS)/2_floorplan.odb
place: $(LAYOUT_RESULTS)/3_place.odb

$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_WORK)/inputs.stamp
	$(ORFS_LAYOUT) floorplan
	$(ORFS_LAYOUT) 2_floorplan.odb.def
	cp $(LAYOUT_RESULTS)/2_floorplan.odb.def $(LAYOUT_WORK)/floorplan.def
	cp $(LAYOUT_REPORTS)/power_sources.toml $(LAYOUT_WORK)/power_sources.toml

$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_RESULTS)/2_floorplan.odb
	$(ORFS_LAYOUT) place
	$(ORFS_LAYOUT) 3_place.odb.def 3_place.odb.v
	cp $(LAYOUT_RESULTS)/3_place.odb.def $(LAYOUT_WORK)/placed.def
	cp $(LAYOUT_RESULTS)/3_place.odb.v $(LAYOUT_WORK)/placed.v
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(abspath flow/place_report.tcl) RUN_LOG_NAME_STEM=3_place_report
	QT_QPA_PLATFORM=offscreen $(ORFS_LAYOUT) run OPENROAD_EXE=$(PICTURE_TOOL) OR_ARGS=-gui \
	  RUN_SCRIPT=$(abspath flow/picture.tcl) RUN_LOG_NAME_STEM=3_place_picture
	cp $(LAYOUT_REPORTS)/placed.png $(LAYOUT_REPORTS)/congestion.png $(LAYOUT_WORK)/
	cp $(LAYOUT_LOGS)/3_place_report.log $(LAYOUT_WORK)/place_report.log

ir-early: place
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(abspath flow/ir_early.tcl) RUN_LOG_NAME_STEM=3_ir_early
	cp $(LAYOUT_LOGS)/3_ir_early.log $(LAYOUT_WORK)/ir_early.log

# PLACEMENT CHECKS
# The checks read the project SDC afresh on the placed design. A name that matches nothing is a warning of the
# timer, so the log is searched for those warnings as well.
PLACE_CHECK_LOG = $(LAYOUT_LOGS)/3_place_checks.log
PLACE_CHECK_PATTERN = not found\.|does nothing|is dropped|names nothing

.PHONY: place-checks place-checks-reject
place-checks:
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(abspath flow/place_checks.tcl) RUN_LOG_NAME_STEM=3_place_checks
	! grep -E "$(PLACE_CHECK_PATTERN)" $(PLACE_CHECK_LOG)

place-checks-reject:
	if PLACE_CHECK_EXTRA_SDC=$(abspath tests/cases/unmatched.sdc) $(MAKE) --no-print-directory place-checks; then \
	  echo "the placement checks passed a design with unmatched constraints"; exit 1; \
	else \
	  echo "the placement checks refused the unmatched constraints, as they must"; \
	fi

# CLOCK TREE AND ROUTING
# Each stage starts from the saved database of the stage before, and runs again only when that
# database or the stage's own hooks change. A setting changed in flow/config.mk is taken up by
# removing the database of the first stage that it concerns.
.PHONY: cts global-route route final

STAGE_REPORT = $(ORFS_LAYOUT) run RUN_SCRIPT=$(abspath flow/stage_report.tcl)
REPORT_HOOKS = flow/layout_report.tcl flow/sram_clock.tcl

cts: $(LAYOUT_RESULTS)/4_cts.odb
global-route: $(LAYOUT_RESULTS)/5_1_grt.odb
route: $(LAYOUT_RESULTS)/5_2_route.odb
final: $(LAYOUT_WORK)/final.png

$(eval $(call content_sum_rule,$(LAYOUT_WORK)/cts_hooks.sum,flow/cts_pre.tcl flow/cts_post.tcl flow/sram_clock.tcl flow/scan_hops.tcl))
$(eval $(call content_sum_rule,$(LAYOUT_WORK)/global_route_hooks.sum,flow/global_route_pre.tcl flow/global_route_post.tcl))
$(eval $(call content_sum_rule,$(LAYOUT_WORK)/final_hooks.sum,flow/final_pre.tcl flow/final_post.tcl $(REPORT_HOOKS)))
$(eval $(call content_sum_rule,$(LAYOUT_WORK)/picture_hooks.sum,flow/final_picture.tcl))

$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_WORK)/cts_hooks.sum
	$(ORFS_LAYOUT) do-cts
	$(STAGE_REPORT) RUN_LOG_NAME_STEM=4_cts_report REPORT_DB=4_cts.odb REPORT_SDC=4_cts.sdc REPORT_PARASITICS=placement
	cp $(LAYOUT_LOGS)/4_cts_report.log $(LAYOUT_WORK)/cts_report.log

# The router's overflow, round by round, is taken from its log into the head of the report.
$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_RESULTS)/4_cts.odb $(LAYOUT_WORK)/global_route_hooks.sum
	$(ORFS_LAYOUT) do-5_1_grt
	$(STAGE_REPORT) RUN_LOG_NAME_STEM=5_1_grt_report REPORT_DB=5_1_grt.odb REPORT_SDC=5_1_grt.sdc REPORT_PARASITICS=global_routing
	{ grep -i -E "overflow" $(LAYOUT_LOGS)/5_1_grt.log; cat $(LAYOUT_LOGS)/5_1_grt_report.log; } > $(LAYOUT_WORK)/global_route_report.log

# Detailed routing leaves 5_2_route_base.odb. The hold repair on its extracted parasitics writes
# 5_2_route_hold.odb, and the power recovery then writes 5_2_route.odb, which the later stages
# read. Without -hold_missed_only, laypnr's repair also pads ends that already meet the margin: it
# added 2,647 cells where 495 mended every end (hold-5 and hold-6). Both stages time parasitics
# that openroad extracts from a DEF of the routed design, as sign-off does, because laypnr's own
# extraction read 8% more capacitance.
HOLD_ECO_ARGS   ?= -hold_missed_only
EXTRACT_COMMAND  = $(EXTRACT_TOOL) -no_init -exit -threads $(LAYOUT_THREADS) $(abspath flow/extract.tcl)
$(eval $(call content_sum_rule,$(LAYOUT_WORK)/hold_repair_hooks.sum,flow/hold_eco.tcl flow/extract.tcl))
$(eval $(call content_sum_rule,$(LAYOUT_WORK)/recovery_hooks.sum,flow/power_recovery.tcl))

$(LAYOUT_RESULTS)/5_2_route_base.odb: $(LAYOUT_RESULTS)/5_1_grt.odb
	$(ORFS_LAYOUT) do-5_2_route
	mv $(LAYOUT_RESULTS)/5_2_route.odb $@

$(LAYOUT_RESULTS)/5_2_route_hold.odb: $(LAYOUT_RESULTS)/5_2_route_base.odb $(LAYOUT_WORK)/hold_repair_hooks.sum
	rm -f $@
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(abspath flow/hold_eco.tcl) RUN_LOG_NAME_STEM=5_2_route_hold \
	  HOLD_ECO_INPUT=5_2_route_base.odb HOLD_ECO_OUTPUT=5_2_route_hold.odb HOLD_ECO_ARGS='$(HOLD_ECO_ARGS)' \
	  EXTRACT_COMMAND='$(EXTRACT_COMMAND)'
	test -f $@
	grep -A4 -E "HOLD (BEFORE|AFTER) REPAIR|FLW-097[019]" $(LAYOUT_LOGS)/5_2_route_hold.log > $(LAYOUT_WORK)/hold_repair_report.log

$(LAYOUT_RESULTS)/5_2_route.odb: $(LAYOUT_RESULTS)/5_2_route_hold.odb $(LAYOUT_WORK)/recovery_hooks.sum
	rm -f $@
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(abspath flow/power_recovery.tcl) RUN_LOG_NAME_STEM=5_2_route_recovery \
	  RECOVERY_INPUT=5_2_route_hold.odb RECOVERY_OUTPUT=5_2_route.odb
	test -f $@
	grep -E "FLW-097[2-7]|^(Total|Group)|LIMITS AT|^Pin |VIOLATED" $(LAYOUT_LOGS)/5_2_route_recovery.log > $(LAYOUT_WORK)/recovery_report.log
	$(STAGE_REPORT) RUN_LOG_NAME_STEM=5_2_route_report REPORT_DB=5_2_route.odb REPORT_SDC=5_1_grt.sdc REPORT_PARASITICS=extraction \
	  REPORT_SPEF=5_2_route_hold.spef
	{ for log in 5_2_route 5_2_route_hold; do grep "DRT-0199" $(LAYOUT_LOGS)/$$log.log | tail -1; done; cat $(LAYOUT_LOGS)/5_2_route_report.log; } > $(LAYOUT_WORK)/route_report.log

# FLAVOUR CENSUS
# Cells of each flavour after every stage, and the units where each stage took cells to SLVT.
CENSUS_STAGES = synthesis:1_synth floorplan:2_1_floorplan global_place:3_3_place_gp place_repair:3_4_place_resized \
                cts:4_cts global_route:5_1_grt hold_repair:5_2_route_hold recovery:5_2_route
.PHONY: vt-census
vt-census: $(LAYOUT_RESULTS)/5_2_route.odb
	mkdir -p $(LAYOUT_WORK)/census
	for stage in $(CENSUS_STAGES); do \
	  VT_CENSUS_DB=$(LAYOUT_RESULTS)/$${stage#*:}.odb VT_CENSUS_OUT=$(abspath $(LAYOUT_WORK))/census/$${stage#*:}.tsv \
	    $(LAYOUT_TOOL) -no_init -exit -threads 1 $(abspath flow/vt_census.tcl) > $(LAYOUT_WORK)/census/$${stage#*:}.log 2>&1 \
	    || exit 1; \
	done
	python3 scripts/vt_census.py $(foreach stage,$(CENSUS_STAGES),$(word 1,$(subst :, ,$(stage)))=$(LAYOUT_WORK)/census/$(word 2,$(subst :, ,$(stage))).tsv) \
	  | tee $(LAYOUT_WORK)/vt_census.txt

# Fill cells, the final report, DEF, netlist and GDS. The flow's metal fill has no rules for this
# platform, so its stage only copies the database.
FINAL_STEPS = do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(LAYOUT_RESULTS)/6_final.def: $(LAYOUT_RESULTS)/5_2_route.odb $(LAYOUT_WORK)/final_hooks.sum
	$(ORFS_LAYOUT) $(FINAL_STEPS)
	$(ORFS_LAYOUT) do-gds
	cp $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_WORK)/final.def
	cp $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_WORK)/final.gds
	cp $(LAYOUT_RESULTS)/6_final.v $(LAYOUT_WORK)/final.v
	cp $(LAYOUT_LOGS)/6_report.log $(LAYOUT_WORK)/final_report.log

$(LAYOUT_WORK)/final.png: $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_WORK)/picture_hooks.sum
	QT_QPA_PLATFORM=offscreen $(ORFS_LAYOUT) run OPENROAD_EXE=$(PICTURE_TOOL) OR_ARGS=-gui \
	  RUN_SCRIPT=$(abspath flow/final_picture.tcl) RUN_LOG_NAME_STEM=6_final_picture
	cp $(LAYOUT_REPORTS)/final.png $@

# A script of one's own on a stage's database, in the flow's environment (LAYOUT_RUN_SCRIPT, with the
# log named by LAYOUT_RUN_STEM).
.PHONY: layout-run
layout-run:
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(abspath $(LAYOUT_RUN_SCRIPT)) RUN_LOG_NAME_STEM=$(LAYOUT_RUN_STEM)
