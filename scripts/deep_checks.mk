# OWN CHECKS OF THE DERIVATIVE
# The checks of scripts/checks.mk on the derivative's layout and sign-off extraction, against the mission targets,
# with the derivative's bench for the power workloads. Its pins are held to release 1.2's sides and order, since
# the outline is its own, and its full load must fill every die and enable the second payload store.
DEEP_SIGNOFF_DIR := $(DEEP_DIR)/signoff

DEEP_CHECKS = CHECK_TARGETS=mission CHECK_NETLIST=$(DEEP_WORK)/final.v CHECK_DEF=$(DEEP_WORK)/final.def \
  CHECK_FLOORPLAN_DEF=$(DEEP_WORK)/floorplan.def CHECK_SPEF=$(DEEP_SIGNOFF_DIR)/parasitics/SS.spef \
  CHECK_DIR=$(BUILD)/checks_deep CHECK_BAD_DIR=$(BUILD)/checks_deep_bad \
  CHECK_BENCH="$(addprefix $(DEEP_SRC)/,tb/frs_tb_pkg.sv tb/frs_tb_flash.sv tb/frs_tb.sv)" \
  CHECK_SIM_DEFINES=ENTRIES_PER_DIE=$(DEEP_ENTRIES) \
  CHECK_PIN_REFERENCE=$(ECO_DIR)/flow/final.def CHECK_PIN_FLAGS=--order-only CHECK_PIN_BAD_PATTERN='^order: south edge' \
  POWER_JUDGE_FLAGS="--full-entries $(DEEP_ENTRIES) --full-macro 'g_store[1]'" \
  CHECK_SUMMARY_FLAGS="--expect 'full_queues=full load with every die at 12 entries and store 1 enabled'"

.PHONY: deep-own-checks deep-own-checks-bad
deep-own-checks: deep-sources
	$(MAKE) own-checks $(DEEP_CHECKS)

deep-own-checks-bad: deep-sources
	$(MAKE) own-checks-bad $(DEEP_CHECKS)
