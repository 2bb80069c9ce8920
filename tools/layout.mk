# LAYOUT
# laypnr runs the OpenROAD-flow-scripts stages through global placement; openroad draws the pictures.

LAYOUT_TOOL    ?= /usr/local/bin/laypnr
PICTURE_TOOL   ?= openroad
LAYOUT_NETLIST ?= build/synth/frs.v
LAYOUT_SDC     ?= constraints/frs_func.sdc
LAYOUT_WORK    ?= build/flow
LAYOUT_THREADS ?= 8

LAYOUT_RESULTS = $(abspath $(LAYOUT_WORK))/results/asap7/frs/base
LAYOUT_REPORTS = $(abspath $(LAYOUT_WORK))/reports/asap7/frs/base
LAYOUT_LOGS    = $(abspath $(LAYOUT_WORK))/logs/asap7/frs/base
LAYOUT_INPUTS  = $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(wildcard constraints/*.sdc flow/*.tcl flow/config.mk)

# Synthesis is not redone here: the netlist and SDC are copied in and marked as made.
ORFS_LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(LAYOUT_WORK)) \
  OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(LAYOUT_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place ir-early

# Any change of netlist, constraints or flow scripts starts the layout afresh. The SDC
# is sourced from its own folder, where the files that it sources lie.
$(LAYOUT_WORK)/inputs.stamp: $(LAYOUT_INPUTS)
	rm -rf $(LAYOUT_WORK)/results $(LAYOUT_WORK)/logs $(LAYOUT_WORK)/objects $(LAYOUT_WORK)/reports
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(LAYOUT_SDC))" > $(LAYOUT_RESULTS)/1_2_yosys.sdc
	touch $@

floorplan: $(LAYOUT_WORK)/inputs.stamp
	$(ORFS_LAYOUT) floorplan
	$(ORFS_LAYOUT) 2_floorplan.odb.def
	cp $(LAYOUT_RESULTS)/2_floorplan.odb.def $(LAYOUT_WORK)/floorplan.def
	cp $(LAYOUT_REPORTS)/power_sources.toml $(LAYOUT_WORK)/power_sources.toml

place: floorplan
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
