# RELEASE 1.3, THE 950 MHZ GRADE
# The grade implements release 1.2's function again from synthesis, from the patched copy that the ECO
# builds, with its own constraints, layout settings and build folder.
GRADE_DIR       := $(BUILD)/frs_950
GRADE_CONFIG    := signoff/frs_950.toml
GRADE_SDC       := constraints/frs_950/frs_func.sdc
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth

# SYNTHESIS
# The frozen synthesis script and settings on the patched sources, at the grade's clock.
.PHONY: grade-synth
grade-synth: $(GRADE_SYNTH_DIR)/frs.v

ifneq ($(SYNTH_DIR),$(GRADE_SYNTH_DIR))
$(GRADE_SYNTH_DIR)/frs.v: $(ECO_SRC)/patched.stamp FORCE
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(GRADE_SYNTH_DIR) SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=$(GRADE_SDC)
endif

# LAYOUT
# The layout rules of release 1.1 with the grade's netlist, constraints, settings and work folder.
include flow/frs_950/tree.mk

GRADE_WORK   := $(GRADE_DIR)/flow
GRADE_LAYOUT  = $(MAKE) --no-print-directory LAYOUT_WORK=$(GRADE_WORK) LAYOUT_NETLIST=$(GRADE_SYNTH_DIR)/frs.v \
  LAYOUT_SDC=$(GRADE_SDC) LAYOUT_CONFIG=flow/frs_950/config.mk LAYOUT_CTS_SKEW=$(GRADE_CTS_SKEW) \
  LAYOUT_EXTRA_INPUTS="$(sort $(wildcard flow/frs_950/*.tcl flow/frs_950/*.mk constraints/frs_950/*.sdc))"

.PHONY: grade-place grade-cts grade-global-route grade-route grade-final
grade-place: grade-synth
	$(GRADE_LAYOUT) place

grade-cts: grade-synth
	$(GRADE_LAYOUT) cts

grade-global-route: grade-synth
	$(GRADE_LAYOUT) global-route

grade-route: grade-synth
	$(GRADE_LAYOUT) route

grade-final: grade-synth
	$(GRADE_LAYOUT) final

# A script of one's own on a database of the grade's layout.
.PHONY: grade-layout-run
grade-layout-run:
	$(GRADE_LAYOUT) layout-run

# PLACEMENT CLOCK LATENCY
# The gates' clock pin latencies of release 1.1's tree, from release 1.2's routed layout and sign-off's
# extraction, which the grade's constraints put on the gates before its own tree is built.
.PHONY: grade-tree-latency
grade-tree-latency:
	mkdir -p $(GRADE_DIR)/tree_latency
	TREE_LIBS="$(SYNTH_LIBS)" TREE_NETLIST=$(ECO_DIR)/flow/final.v TREE_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/SS.spef \
	  TREE_SDC=constraints/frs_func.sdc TREE_OUTPUT=constraints/frs_950/tree_latency.sdc \
	  sta -no_init -exit -threads 2 scripts/tree_latency.tcl > $(GRADE_DIR)/tree_latency/tree_latency.log 2>&1
	tail -n 1 $(GRADE_DIR)/tree_latency/tree_latency.log

# START
# Release 1.2's routed layout timed at the grade's period on sign-off's extraction, every end under +10 ps by
# class with its cone's flavours, and the swaps priced from sign-off's per-instance power.
GRADE_START_DIR = $(GRADE_DIR)/start

.PHONY: grade-start
grade-start:
	mkdir -p $(GRADE_START_DIR)
	SIGNOFF_MODE=func GRADE_LIBS="$(SYNTH_LIBS)" GRADE_NETLIST=$(ECO_DIR)/flow/final.v GRADE_SDC=$(GRADE_SDC) \
	  GRADE_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/SS.spef GRADE_DELAY=max GRADE_LIMIT=10 GRADE_OUT=$(GRADE_START_DIR)/func_SS_max.tsv \
	  sta -no_init -exit -threads 2 scripts/grade_start.tcl > $(GRADE_START_DIR)/func_SS.log 2>&1 & \
	SIGNOFF_MODE=func GRADE_LIBS="$(INSERTION_LIBS_FF)" GRADE_NETLIST=$(ECO_DIR)/flow/final.v GRADE_SDC=$(GRADE_SDC) \
	  GRADE_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/FF.spef GRADE_DELAY=min GRADE_LIMIT=10 GRADE_OUT=$(GRADE_START_DIR)/func_FF_min.tsv \
	  sta -no_init -exit -threads 2 scripts/grade_start.tcl > $(GRADE_START_DIR)/func_FF.log 2>&1 & \
	wait
	python3 scripts/grade_start.py --setup $(GRADE_START_DIR)/func_SS_max.tsv --hold $(GRADE_START_DIR)/func_FF_min.tsv \
	  --power $(ECO_SIGNOFF_DIR)/power/instances.tsv --libs $(SYNTH_CELL_LIBS) \
	  --full 26.06 --idle 1.857 --partial 10.293 --leakage 0.668 | tee $(GRADE_START_DIR)/classes.txt

# CI
# CI holds the grade's constraints to its limits on its synthesized netlist. Its placed design goes through the same
# checks and the floorplan and scan targets when it is placed.
.PHONY: grade-early grade-early-synth grade-check-floorplan
grade-early-synth: grade-synth
	signoff run $(GRADE_CONFIG) --early $(GRADE_SYNTH_DIR)/frs.v --out $(BUILD)/signoff_early_950_synth

grade-early:
	signoff run $(GRADE_CONFIG) --early $(GRADE_WORK)/placed.def --out $(BUILD)/signoff_early_950

grade-check-floorplan:
	python3 scripts/check_floorplan.py --def $(GRADE_WORK)/placed.def --floorplan $(GRADE_WORK)/floorplan.def \
	  --config flow/frs_950/config.mk

.PHONY: grade-place-checks grade-equivalence-placed
grade-place-checks:
	$(GRADE_LAYOUT) place-checks

# The grade's placed netlist against the patched RTL, in the equivalence job of its synthesis folder.
grade-equivalence-placed: grade-synth
	$(MAKE) --no-print-directory equivalence SYNTH_DIR=$(GRADE_SYNTH_DIR) SYNTH_RTL="$(ECO_RTL)" \
	  EQ_NETLIST=$(GRADE_WORK)/placed.v

# SIGN-OFF
# The grade's layout is rebuilt as far as its inputs changed and signed off, then the project's own checks
# run on it with their bad cases.
.PHONY: grade-signoff
grade-signoff: grade-final
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(GRADE_SIGNOFF_DIR); status=$$?; \
	$(MAKE) grade-own-checks || status=1; \
	$(MAKE) grade-own-checks-bad || status=1; \
	exit $$status

# HAND-OFF
# The views follow the grade's final database and sign-off folder, with the grade's func constraints.
.PHONY: grade-handoff grade-clock-insertion grade-picture
grade-handoff:
	HANDOFF_FUNC_SDC=$(abspath $(GRADE_SDC)) $(GRADE_LAYOUT) handoff HANDOFF_DIR=$(BUILD)/handoff_950 \
	  HANDOFF_SIGNOFF=$(GRADE_SIGNOFF_DIR)

grade-clock-insertion:
	$(MAKE) clock-insertion INSERTION_DIR=$(BUILD)/clock_insertion_950 INSERTION_NETLIST=$(GRADE_WORK)/final.v \
	  INSERTION_SPEF_DIR=$(GRADE_SIGNOFF_DIR)/parasitics INSERTION_SDC=$(GRADE_SDC)

grade-picture:
	python3 scripts/layout_picture.py --def $(GRADE_WORK)/final.def --lef $(PICTURE_LEFS) \
	  --output doc/images/frs_950_final.png --width 900
