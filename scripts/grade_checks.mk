# OWN CHECKS OF THE GRADE
# The checks of scripts/checks.mk on the grade's layout and sign-off extraction, against the mission targets,
# with the patched bench for the power workloads. The bench takes the core period of the grade's constraints,
# so that the workloads run at the clock that the timer reports with.
GRADE_SIGNOFF_DIR := $(GRADE_DIR)/signoff
GRADE_PERIOD_NS = $(shell awk '$$1 == "create_clock" && / -name core_clk / { \
  for (i = 1; i < NF; i++) if ($$i == "-period") printf "%g", $$(i + 1) / 1000 }' $(GRADE_SDC))

GRADE_CHECKS = CHECK_TARGETS=mission CHECK_NETLIST=$(GRADE_WORK)/final.v CHECK_DEF=$(GRADE_WORK)/final.def \
  CHECK_FLOORPLAN_DEF=$(GRADE_WORK)/floorplan.def CHECK_SPEF=$(GRADE_SIGNOFF_DIR)/parasitics/SS.spef \
  CHECK_DIR=$(BUILD)/checks_950 CHECK_BAD_DIR=$(BUILD)/checks_950_bad \
  CHECK_BENCH="$(addprefix $(ECO_SRC)/,tb/frs_tb_pkg.sv tb/frs_tb_flash.sv tb/frs_tb.sv)" \
  POWER_SDC=$(GRADE_SDC) POWER_PLUSARGS=+period_ns=$(GRADE_PERIOD_NS)

.PHONY: grade-own-checks grade-own-checks-bad grade-check-period
grade-own-checks: grade-check-period eco-sources
	$(MAKE) own-checks $(GRADE_CHECKS)

grade-own-checks-bad: grade-check-period eco-sources
	$(MAKE) own-checks-bad $(GRADE_CHECKS)

grade-check-period:
	@test -n "$(GRADE_PERIOD_NS)" || { echo "no core_clk period in $(GRADE_SDC)"; exit 1; }
	@echo "core period of the grade: $(GRADE_PERIOD_NS) ns"
