# RELEASE 1.2 ECO
# The released rtl/, tb/ and model/ stay as they are. The ECO's sources are copies under the build folder
# with the patches of eco/ applied in order, and everything of the ECO is built from those copies.
ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_CONFIG  := signoff/frs_eco.toml
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch
ECO_COPIED  := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py))

.PHONY: eco-sources eco-bench eco-check-trace

eco-sources: $(ECO_SRC)/patched.stamp

$(eval $(call content_sum_rule,$(ECO_DIR)/sources.sum,$(ECO_COPIED) $(wildcard $(ECO_PATCHES))))

$(ECO_SRC)/patched.stamp: $(ECO_DIR)/sources.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(wildcard $(ECO_PATCHES)); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	touch $@

eco-bench: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage --out $(BUILD)/signoff_eco_bench

# The ECO's bench logs are replayed against the patched reference model, after its own good and bad
# traces of DEMANDS.
eco-check-trace: eco-sources
	python3 $(ECO_SRC)/model/check_trace.py tests/cases/trace_demands.log
	if python3 $(ECO_SRC)/model/check_trace.py tests/cases/trace_demands_miscount.log; then \
	  echo "trace_demands_miscount.log was accepted"; exit 1; fi
	logs=$$(ls $(BUILD)/signoff_eco_bench/bench/run.*.log); test -n "$$logs"; \
	for log in $$logs; do echo "$$log"; python3 $(ECO_SRC)/model/check_trace.py "$$log" || exit 1; done

# The functional patch's proof of taken nets, on a small case with equal, complementary and
# differing pairs.
.PHONY: eco-proof-cases
eco-proof-cases:
	python3 tests/eco_proof_cases.py

# SYNTHESIS OF THE PATCHED COPY
# The frozen synthesis script and settings, on the patched sources. Its netlist is the ECO's files.synth.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_RTL        = $(addprefix $(ECO_SRC)/,$(SYNTH_RTL))

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_DIR)/frs.v

# The sub-make decides by the content of the patched sources whether synthesis runs again. It reads
# these files too, with its own rule for the netlist, so this one stands only in the calling make.
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_DIR)/frs.v: $(ECO_SRC)/patched.stamp FORCE
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_RTL="$(ECO_RTL)"
endif

# The resynthesized netlist against the patched RTL, in the job of make equivalence. It stands in for
# sign-off's equivalence of that netlist with the ECO netlist where that check leaves registers
# undecided, beside sign-off's rtl check of the ECO netlist.
.PHONY: eco-equivalence-synth
eco-equivalence-synth: eco-synth
	$(MAKE) --no-print-directory equivalence SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_RTL="$(ECO_RTL)" \
	  EQ_NETLIST=$(ECO_SYNTH_DIR)/frs.v

# The registers that sign-off's equivalence check leaves undecided, proved between the start netlist
# (release 1.1's routed netlist, which signoff-5 proved equal to its synthesis) and the ECO netlist;
# the bad case pairs two different registers and must fail.
ECO_UNDECIDED     = ^u_sched\.u_inflight\.expected\[
ECO_UNDECIDED_BAD = u_sched.u_inflight.expected[0]$$_SDFF_PP0_=u_sched.u_inflight.expected[1]$$_SDFF_PP0_

.PHONY: eco-prove-undecided
eco-prove-undecided:
	python3 scripts/prove_registers.py --first $(ECO_DIR)/flow/start.v --second $(ECO_DIR)/flow/final.v \
	  --liberty $(SYNTH_LIBS) --registers '$(ECO_UNDECIDED)' --work $(ECO_DIR)/prove_undecided
	if python3 scripts/prove_registers.py --first $(ECO_DIR)/flow/start.v --second $(ECO_DIR)/flow/final.v \
	  --liberty $(SYNTH_LIBS) --pair '$(ECO_UNDECIDED_BAD)' --work $(ECO_DIR)/prove_undecided_bad; then \
	  echo "two different registers were proved equal"; exit 1; fi

# LAYOUT SETTINGS
# Setup on the patch's paths is repaired up to release 1.1's recovery margin, 5 ps above the setup
# goal at sign-off (in ps).
ECO_SETUP_GOAL   ?= 20
ECO_SETUP_MARGIN ?= 25

# FROZEN CHECK EXCEPTIONS
# The gates that the patch removed and the new registers and leaf buffers, from the ECO's own files. The
# committed list must equal the one that the layout gives, or the sign-off run stops.
.PHONY: eco-frozen eco-frozen-compare
eco-frozen: eco-final
	python3 scripts/eco_frozen.py --steps $(ECO_DIR)/flow/steps.txt --netlist $(ECO_DIR)/flow/final.v \
	  --output signoff/frs_eco_frozen.toml

eco-frozen-compare: eco-final
	python3 scripts/eco_frozen.py --steps $(ECO_DIR)/flow/steps.txt --netlist $(ECO_DIR)/flow/final.v \
	  --output $(ECO_DIR)/frs_eco_frozen.toml
	diff signoff/frs_eco_frozen.toml $(ECO_DIR)/frs_eco_frozen.toml

# SIGN-OFF OF THE ECO
# The release 1.1 layout is rebuilt as far as its inputs changed, the ECO runs on it, and the ECO's
# configuration is signed off. The project's own checks then run on the ECO layout, with the patched
# bench for the power workloads.
ECO_SIGNOFF_DIR := $(BUILD)/signoff_eco
ECO_CHECKS = CHECK_NETLIST=$(ECO_DIR)/flow/final.v CHECK_DEF=$(ECO_DIR)/flow/final.def \
  CHECK_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/SS.spef CHECK_DIR=$(BUILD)/checks_eco CHECK_BAD_DIR=$(BUILD)/checks_eco_bad \
  CHECK_BENCH="$(addprefix $(ECO_SRC)/,tb/frs_tb_pkg.sv tb/frs_tb_flash.sv tb/frs_tb.sv)"

.PHONY: signoff-eco eco-own-checks eco-own-checks-bad
signoff-eco: eco-frozen-compare
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_DIR); status=$$?; \
	$(MAKE) eco-own-checks || status=1; \
	$(MAKE) eco-own-checks-bad || status=1; \
	$(MAKE) eco-equivalence-synth || status=1; \
	$(MAKE) eco-prove-undecided || status=1; \
	exit $$status

eco-own-checks:
	$(MAKE) own-checks $(ECO_CHECKS)

eco-own-checks-bad:
	$(MAKE) own-checks-bad $(ECO_CHECKS)

# HAND-OFF OF THE ECO LAYOUT
# The views follow the ECO's final database and sign-off folder. The picture of the README is drawn
# from the ECO's final DEF.
.PHONY: eco-handoff eco-picture eco-clock-insertion
eco-handoff:
	$(MAKE) handoff LAYOUT_WORK=$(ECO_DIR)/flow HANDOFF_DIR=$(BUILD)/handoff_eco HANDOFF_SIGNOFF=$(ECO_SIGNOFF_DIR)

eco-clock-insertion:
	$(MAKE) clock-insertion INSERTION_DIR=$(BUILD)/clock_insertion_eco INSERTION_NETLIST=$(ECO_DIR)/flow/final.v \
	  INSERTION_SPEF_DIR=$(ECO_SIGNOFF_DIR)/parasitics

eco-picture:
	python3 scripts/layout_picture.py --def $(ECO_DIR)/flow/final.def --lef $(PICTURE_LEFS) \
	  --output doc/images/frs_final.png --width 900

# PATHS THROUGH THE PATCH
# The worst paths that pass the patch, on the ECO's final netlist and sign-off's extraction, one
# corner a session and the four sessions side by side, in the folder layout of sign-off's timing
# reports. The excerpt fails on a report with fewer paths than it takes.
ECO_PATHS_DIR = $(ECO_DIR)/paths
ECO_PATHS_CASES = func:SS:max:setup shift:SS:max:setup func:FF:min:hold shift:FF:min:hold

.PHONY: eco-paths
eco-paths:
	set -e; for case in $(ECO_PATHS_CASES); do \
	  IFS=: read mode corner delay kind <<< "$$case"; \
	  mkdir -p $(ECO_PATHS_DIR)/$$mode/$$corner; \
	  if [ $$corner = SS ]; then libs="$(SYNTH_LIBS)"; else libs="$(subst _SS_,_FF_,$(SYNTH_CELL_LIBS)) $(SYNTH_MACRO_LIBS)"; fi; \
	  PATHS_LIBS="$$libs" PATHS_NETLIST=$(ECO_DIR)/flow/final.v PATHS_MODE=$$mode PATHS_SDC=constraints/frs_$$mode.sdc \
	    PATHS_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/$$corner.spef PATHS_DELAY=$$delay \
	    PATHS_REPORT=$(ECO_PATHS_DIR)/$$mode/$$corner/$$kind.rpt \
	    sta -no_init -exit -threads 2 scripts/eco_paths.tcl > $(ECO_PATHS_DIR)/$$mode.$$corner.log 2>&1 & \
	done; \
	wait
	python3 scripts/path_excerpts.py --timing $(ECO_PATHS_DIR) --run "$(ECO_PATHS_RUN)" --unit ps > $(ECO_PATHS_DIR)/excerpt.txt
	cat $(ECO_PATHS_DIR)/excerpt.txt
