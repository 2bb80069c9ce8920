# INPUTS
CHECK_NETLIST       ?= build/flow/final.v
CHECK_DEF           ?= build/flow/final.def
CHECK_FLOORPLAN_DEF ?= build/flow/floorplan.def
CHECK_SPEF          ?= build/signoff/parasitics/SS.spef
CHECK_DIR           ?= build/checks
CHECK_BAD_DIR       ?= build/checks_bad
CHECK_PIN_REFERENCE ?= build/flow/final.def
CHECK_PIN_FLAGS     ?=

# The targets that are judged. Release 1.1 and its ECO keep the release targets. The mission targets judge only
# the limits of the mission and report the release 1.1 figures (SLVT release share, hold buffers, leakage)
# without judging them, and add the pin check against CHECK_PIN_REFERENCE.
CHECK_TARGETS ?= release
CHECK_MISSION  = $(filter mission,$(CHECK_TARGETS))

CHECK_MODELS  = tb/models/fakeram7_256x256.sv tb/models/fakeram_256x64.sv
CHECK_BENCH   = tb/frs_tb_pkg.sv tb/frs_tb_flash.sv tb/frs_tb.sv
CHECK_PYTHON  = python3
CHECK_MAKE   := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
# The power report runs on one thread for most of its time, so the three workloads are reported side by side.
CHECK_TIMER   = sta -no_init -exit -threads 1
POWER_LIBS   ?= $(SYNTH_LIBS)
POWER_SDC    ?= constraints/frs_func.sdc
POWER_PLUSARGS ?=
POWER_JUDGE_FLAGS ?=
CHECK_SUMMARY_FLAGS ?=

# The bench run behind each workload; the power check's bad case swaps one of them.
POWER_TEST_full_load ?= full_load
POWER_TEST_partial   ?= partial
POWER_TEST_idle      ?= idle
POWER_WORKLOADS       = full_load partial idle

# The simulator's command lines are kept with the other tool settings.
include tools/checks.mk

# $(call sim_files,FOLDER,FILES): the file list of one simulation, with the cell and macro models first
sim_files = printf '%s\n' $(abspath $(CHECK_DIR)/cells/cells_R.v $(CHECK_DIR)/cells/cells_L.v \
  $(CHECK_DIR)/cells/cells_SL.v $(CHECK_MODELS) $(2)) > $(1)/files.f

# $(call reported_only,LOG,NAMES,COUNT,WHAT): the release 1.1 figures of a mission run are reported, not judged
reported_only = grep -E '^INFO ($(2)):' $(1) | wc -l | grep -qx $(3) && grep -E '^INFO ($(2)):' $(1) \
  && echo "the release 1.1 figures of $(4) were reported and not judged" \
  || { echo "FAIL: the release 1.1 figures of $(4) were not all reported"; exit 1; }

# $(call expect_failure,TARGET AND VARIABLES,LOG,PATTERN,WHAT)
expect_failure = mkdir -p $(dir $(2)); if $(CHECK_MAKE) $(1) > $(2) 2>&1; then \
    cat $(2); echo "FAIL: the check passed $(4)"; exit 1; \
  elif grep -Eq '$(3)' $(2); then \
    grep -E '$(3)' $(2); echo "the check failed on $(4), as it must"; \
  else \
    cat $(2); echo "FAIL: the check did not report $(4)"; exit 1; \
  fi

.PHONY: own-checks own-checks-bad check-cells check-gating check-vt check-outline check-pins check-scan check-reset-x \
  check-power check-gating-bad check-vt-bad check-outline-bad check-pins-bad check-scan-bad check-reset-x-bad \
  check-power-bad

# ALL CHECKS
# Every check runs even when an earlier one fails; the summary then fails on any miss or missing result.
own-checks:
	mkdir -p $(CHECK_DIR)
	rm -f $(CHECK_DIR)/*.result
	-$(CHECK_MAKE) check-gating
	-$(CHECK_MAKE) check-vt
	-$(CHECK_MAKE) check-outline
	$(if $(CHECK_MISSION),-$(CHECK_MAKE) check-pins)
	-$(CHECK_MAKE) check-scan
	-$(CHECK_MAKE) check-reset-x
	-$(CHECK_MAKE) check-power
	$(CHECK_PYTHON) scripts/check_summary.py --results $(CHECK_DIR) --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) \
	  --targets $(CHECK_TARGETS) $(CHECK_SUMMARY_FLAGS) --output $(CHECK_DIR)/summary.txt

own-checks-bad: check-gating-bad check-vt-bad check-outline-bad $(if $(CHECK_MISSION),check-pins-bad) check-scan-bad \
  check-reset-x-bad check-power-bad $(if $(POWER_JUDGE_FLAGS),check-full-queues-bad)

check-cells:
	$(CHECK_PYTHON) scripts/cell_models.py --out $(CHECK_DIR)/cells

# CLOCK GATING AND THRESHOLDS
check-gating:
	$(CHECK_PYTHON) scripts/check_clock_gating.py --netlist $(CHECK_NETLIST) --out $(CHECK_DIR)

check-vt:
	$(CHECK_PYTHON) scripts/check_vt_share.py --netlist $(CHECK_NETLIST) --targets $(CHECK_TARGETS) --out $(CHECK_DIR)

check-gating-bad:
	@$(call expect_failure,check-gating CHECK_NETLIST=tests/cases/small_bad.v CHECK_DIR=$(CHECK_BAD_DIR)/gating,$(CHECK_BAD_DIR)/gating.log,^FAIL gated_flops,a netlist with one flop of two behind a gate)

check-vt-bad:
	@$(call expect_failure,check-vt CHECK_NETLIST=tests/cases/small_bad.v CHECK_DIR=$(CHECK_BAD_DIR)/vt,$(CHECK_BAD_DIR)/vt.log,^FAIL slvt_cells:,a netlist with half its cells SLVT)
ifeq ($(CHECK_TARGETS),release)
	@$(call expect_failure,check-vt CHECK_NETLIST=tests/cases/small_bad.v CHECK_DIR=$(CHECK_BAD_DIR)/vt,$(CHECK_BAD_DIR)/vt_release.log,^FAIL slvt_cells_release:,the same netlist against the release target)
	mkdir -p $(CHECK_BAD_DIR)/hold_buffers
	$(CHECK_PYTHON) scripts/add_hold_buffers.py --netlist $(CHECK_NETLIST) --port hint_ready --count 1001 \
	  --output $(CHECK_BAD_DIR)/hold_buffers/padded.v
	@$(call expect_failure,check-vt CHECK_NETLIST=$(CHECK_BAD_DIR)/hold_buffers/padded.v CHECK_DIR=$(CHECK_BAD_DIR)/hold_buffers,$(CHECK_BAD_DIR)/hold_buffers.log,^FAIL hold_buffers:,a netlist with 1001 more hold buffers)
else
	@$(call reported_only,$(CHECK_BAD_DIR)/vt.log,slvt_cells_release|hold_buffers,2,the netlist with half its cells SLVT)
endif

# OUTLINE AND PINS
check-outline:
	$(CHECK_PYTHON) scripts/check_outline.py --def $(CHECK_DEF) --floorplan $(CHECK_FLOORPLAN_DEF) --out $(CHECK_DIR)

check-outline-bad:
	@$(call expect_failure,check-outline CHECK_DEF=tests/cases/floorplan_bad.def CHECK_FLOORPLAN_DEF=tests/cases/floorplan_bad.def CHECK_DIR=$(CHECK_BAD_DIR)/outline,$(CHECK_BAD_DIR)/outline.log,^FAIL outline,the small layout of the floorplan check)

check-pins:
	$(CHECK_PYTHON) scripts/check_pins.py compare $(CHECK_PIN_FLAGS) --def $(CHECK_DEF) --reference $(CHECK_PIN_REFERENCE) \
	  --out $(CHECK_DIR)

# The bad copy moves hint_ready two pitches of release 1.1's south edge (576 DEF units each) east, past its
# neighbour on any outline, so both its place and the order of the edge change. A check of sides and order alone
# reports the order.
CHECK_PIN_BAD_PATTERN ?= ^differs: hint_ready port 0 placed
check-pins-bad:
	mkdir -p $(CHECK_BAD_DIR)/pins
	$(CHECK_PYTHON) scripts/check_pins.py move --def $(CHECK_DEF) --pin hint_ready --along 1152 \
	  --output $(CHECK_BAD_DIR)/pins/moved.def
	@$(call expect_failure,check-pins CHECK_DEF=$(CHECK_BAD_DIR)/pins/moved.def CHECK_DIR=$(CHECK_BAD_DIR)/pins,$(CHECK_BAD_DIR)/pins.log,$(CHECK_PIN_BAD_PATTERN),a layout with hint_ready moved)
	@grep -E '^order: south edge' $(CHECK_BAD_DIR)/pins.log \
	  || { echo "FAIL: the check did not report the changed order of the south edge"; exit 1; }

# SCAN SHIFT
check-scan: check-cells
	rm -rf $(CHECK_DIR)/scan
	mkdir -p $(CHECK_DIR)/scan
	$(CHECK_PYTHON) scripts/scan_shift.py prepare --netlist $(CHECK_NETLIST) --work $(CHECK_DIR)/scan
	$(call sim_files,$(CHECK_DIR)/scan,$(CHECK_NETLIST) scripts/scan_shift_tb.sv)
	$(call check_sim,$(CHECK_DIR)/scan,scan_shift_tb,+cycles=$$(cat cycles.txt) +seed=1,sim.log)
	$(CHECK_PYTHON) scripts/scan_shift.py judge --work $(CHECK_DIR)/scan --log $(CHECK_DIR)/scan/sim.log --out $(CHECK_DIR)

check-scan-bad:
	mkdir -p $(CHECK_BAD_DIR)/scan
	$(CHECK_PYTHON) scripts/break_chain.py --netlist $(CHECK_NETLIST) --case tests/cases/scan_broken_chain.txt \
	  --output $(CHECK_BAD_DIR)/scan/broken.v
	@$(call expect_failure,check-scan CHECK_NETLIST=$(CHECK_BAD_DIR)/scan/broken.v CHECK_DIR=$(CHECK_BAD_DIR)/scan,$(CHECK_BAD_DIR)/scan.log,^chain 3: .*from scan_in\[5\].*FAIL,a chain with one scan input taken from another chain)
	mkdir -p $(CHECK_BAD_DIR)/scan_lengths
	$(CHECK_PYTHON) scripts/break_chain.py --netlist $(CHECK_NETLIST) --case tests/cases/scan_unbalanced_chain.txt \
	  --output $(CHECK_BAD_DIR)/scan_lengths/unbalanced.v
	@$(call expect_failure,check-scan CHECK_NETLIST=$(CHECK_BAD_DIR)/scan_lengths/unbalanced.v CHECK_DIR=$(CHECK_BAD_DIR)/scan_lengths,$(CHECK_BAD_DIR)/scan_lengths.log,^FAIL scan_balance:,a chain that takes 1900 flops of another)

# RESET
check-reset-x: check-cells
	rm -rf $(CHECK_DIR)/reset_x
	mkdir -p $(CHECK_DIR)/reset_x
	$(call sim_files,$(CHECK_DIR)/reset_x,$(CHECK_NETLIST) scripts/reset_x_tb.sv)
	$(call check_sim,$(CHECK_DIR)/reset_x,reset_x_tb,,sim.log)
	$(CHECK_PYTHON) scripts/check_reset_x.py --log $(CHECK_DIR)/reset_x/sim.log --out $(CHECK_DIR)

check-reset-x-bad:
	mkdir -p $(CHECK_BAD_DIR)/reset_x
	$(CHECK_PYTHON) scripts/rewire_output.py --netlist $(CHECK_NETLIST) --case tests/cases/reset_x_output.txt \
	  --output $(CHECK_BAD_DIR)/reset_x/bad.v
	@$(call expect_failure,check-reset-x CHECK_NETLIST=$(CHECK_BAD_DIR)/reset_x/bad.v CHECK_DIR=$(CHECK_BAD_DIR)/reset_x,$(CHECK_BAD_DIR)/reset_x.log,^unknown: host_rsp_valid,an output driven from an uninitialised source)

# POWER
# Each workload runs twice: once to find the window that the bench marks, and once with activity written from
# the window's start and the run stopped at its end. Each timer report takes the same activity without and then
# with the parasitics of CHECK_SPEF, and only the figures with parasitics are judged. POWER_PLUSARGS go to both
# runs of each workload, and a grade's bench must get the core period of POWER_SDC there (+period_ns). The timer
# runs the copy of the report that the harness step writes, which adds the leakage by threshold flavour.
POWER_WORK = $(CHECK_DIR)/power

check-power: check-cells
	rm -rf $(POWER_WORK)
	mkdir -p $(POWER_WORK)
	$(CHECK_PYTHON) scripts/power_window.py prepare --netlist $(CHECK_NETLIST) --work $(POWER_WORK)
	$(call sim_files,$(POWER_WORK),$(CHECK_NETLIST) $(CHECK_BENCH) $(POWER_WORK)/power_window.sv)
	set -e; for workload in $(POWER_WORKLOADS); do \
	  case $$workload in full_load) test=$(POWER_TEST_full_load);; partial) test=$(POWER_TEST_partial);; \
	    idle) test=$(POWER_TEST_idle);; esac; \
	  start=$$(date +%s); \
	  $(call check_sim,$(POWER_WORK),power_window,+test=$$test $(POWER_PLUSARGS),$$workload.log); \
	  $(CHECK_PYTHON) scripts/power_window.py window --test $$test --log $(POWER_WORK)/$$workload.log \
	    > $(POWER_WORK)/$$workload.window; \
	  read from to < $(POWER_WORK)/$$workload.window; \
	  $(call check_sim,$(POWER_WORK),power_window,+test=$$test $(POWER_PLUSARGS) +window_from_ns=$$from +window_to_ns=$$to \
	    $(call check_activity,$$workload.saif,power_window.bench.dut,$${from}000),$$workload.activity.log); \
	  $(CHECK_PYTHON) scripts/power_window.py pins --netlist $(CHECK_NETLIST) --saif $(POWER_WORK)/$$workload.saif \
	    --output $(POWER_WORK)/$$workload.pins.saif; \
	  echo "$$workload (+test=$$test): window $$from to $$to ns, simulated in $$(( $$(date +%s) - start )) s"; \
	done
	start=$$(date +%s); \
	for workload in $(POWER_WORKLOADS); do \
	  SIGNOFF_MODE=1 POWER_LIBS="$(POWER_LIBS)" POWER_NETLIST=$(CHECK_NETLIST) POWER_SDC=$(POWER_SDC) \
	    POWER_SPEF=$(CHECK_SPEF) POWER_WORK=$(POWER_WORK) POWER_WORKLOADS=$$workload \
	    $(CHECK_TIMER) $(POWER_WORK)/power_report.tcl > $(POWER_WORK)/$$workload.power.rpt 2>&1 & \
	done; \
	wait; \
	echo "timer reports in $$(( $$(date +%s) - start )) s"
	$(CHECK_PYTHON) scripts/power_window.py judge --work $(POWER_WORK) --targets $(CHECK_TARGETS) $(POWER_JUDGE_FLAGS) \
	  --out $(CHECK_DIR)

# One bad run serves the power targets: the idle window takes the partial workload, and every cell of the
# netlist is swapped to its SLVT twin, which leaks about six times as much as LVT.
check-power-bad:
	mkdir -p $(CHECK_BAD_DIR)/power_netlist
	sed -E 's/_ASAP7_75t_(R|L)\b/_ASAP7_75t_SL/g' $(CHECK_NETLIST) > $(CHECK_BAD_DIR)/power_netlist/slvt.v
	@$(call expect_failure,check-power POWER_TEST_idle=partial CHECK_NETLIST=$(CHECK_BAD_DIR)/power_netlist/slvt.v CHECK_DIR=$(CHECK_BAD_DIR)/power,$(CHECK_BAD_DIR)/power.log,^FAIL (idle_power|idle_sram_enables):,the partial workload in place of idle)
ifeq ($(CHECK_TARGETS),release)
	@grep -E '^FAIL (cell_leakage|idle_power_release):' $(CHECK_BAD_DIR)/power.log | wc -l | grep -qx 2 \
	  && grep -E '^FAIL (cell_leakage|idle_power_release):' $(CHECK_BAD_DIR)/power.log \
	  && echo "the release 1.1 power targets failed on the SLVT netlist, as they must" \
	  || { echo "FAIL: the release 1.1 power targets did not both fail on the SLVT netlist"; exit 1; }
else
	@$(call reported_only,$(CHECK_BAD_DIR)/power.log,cell_leakage|idle_power_release|leakage_split|leakage_flavours,4,the SLVT netlist)
endif

# A derivative's full load must fill every die and use the second payload store. The bad case takes the good run's
# logs and reports with the lowest peak occupancy set to 8 and the store's enables to none.
FULL_BAD = $(CHECK_BAD_DIR)/full_queues

check-full-queues-bad:
	rm -rf $(FULL_BAD)
	mkdir -p $(FULL_BAD)/work
	cp $(POWER_WORK)/*.log $(POWER_WORK)/*.window $(POWER_WORK)/*.power.rpt $(FULL_BAD)/work/
	sed -i -E 's/^FIGURE peak_occupancy_min [0-9]+/FIGURE peak_occupancy_min 8/' $(FULL_BAD)/work/full_load.log
	sed -i -E '/^ENABLES [^ ]*g_store\[1\]/s/ [0-9]+ ([0-9]+)$$/ 0 \1/' $(FULL_BAD)/work/full_load.activity.log
	if $(CHECK_PYTHON) scripts/power_window.py judge --work $(FULL_BAD)/work --targets $(CHECK_TARGETS) \
	     $(POWER_JUDGE_FLAGS) --out $(FULL_BAD)/out > $(FULL_BAD)/judge.log 2>&1; then \
	  cat $(FULL_BAD)/judge.log; echo "FAIL: the check passed a full load with a die short of entries"; exit 1; fi
	grep -E '^FAIL full_queues:' $(FULL_BAD)/judge.log
	@echo "the check failed on a full load with a die short of entries and store 1 unused, as it must"
