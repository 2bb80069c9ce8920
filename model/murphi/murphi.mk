# MURPHI MODELS
MURPHI_SOURCE := model/murphi
MURPHI_BUILD := build/murphi
MURPHI_CC := gcc
MURPHI_CFLAGS := -std=c11 -O2 -mcx16
MURPHI_RUMUR := rumur --threads 4 --set-capacity 1073741824
MURPHI_LIMIT := timeout 300

# A verifier that finds an error prints one trace per error. This keeps the
# first trace that contains the given message.
MURPHI_FIRST_TRACE = awk -v message='$(1)' '/^The following is the error trace/ { trace = ""; keep = 1 } \
	keep { trace = trace $$0 "\n" } \
	/^End of the error trace/ { if (keep && index(trace, message)) { printf "%s", trace; exit } keep = 0 }'

.PHONY: model model-counterexamples
.PHONY: model-read-life-cycle model-lookup-pipeline
.PHONY: model-read-life-cycle-old-rule model-lookup-pipeline-old-rule

model: model-read-life-cycle model-lookup-pipeline

model-counterexamples: model-read-life-cycle-old-rule model-lookup-pipeline-old-rule

# GENERATED VERIFIERS
# The read life cycle model checks progress with its liveness property. Its
# finished runs have no enabled rule, so the stuck-state check is turned off.
$(MURPHI_BUILD)/read_life_cycle.c: $(MURPHI_SOURCE)/read_life_cycle.m $(MURPHI_SOURCE)/murphi.mk
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	mkdir -p $(@D)
	$(MURPHI_RUMUR) --deadlock-detection off --output $@ $<

$(MURPHI_BUILD)/lookup_pipeline.c: $(MURPHI_SOURCE)/lookup_pipeline.m $(MURPHI_SOURCE)/murphi.mk
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	mkdir -p $(@D)
	$(MURPHI_RUMUR) --output $@ $<

# The old rule first fails on shorter faults (a CANCELLED with no read in
# flight), so that verifier keeps going until it reaches the mislabelled fill.
$(MURPHI_BUILD)/read_life_cycle_old_rule.c: $(MURPHI_BUILD)/read_life_cycle_old_rule.m $(MURPHI_SOURCE)/murphi.mk
	$(MURPHI_RUMUR) --deadlock-detection off --max-errors 100000 --output $@ $<

$(MURPHI_BUILD)/lookup_pipeline_old_rule.c: $(MURPHI_BUILD)/lookup_pipeline_old_rule.m $(MURPHI_SOURCE)/murphi.mk
	$(MURPHI_RUMUR) --output $@ $<

$(MURPHI_BUILD)/read_life_cycle_old_rule.m: $(MURPHI_SOURCE)/read_life_cycle.m
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	mkdir -p $(@D)
	sed 's/^  HOLD_CANCEL_BEHIND_SUSPEND: true;/  HOLD_CANCEL_BEHIND_SUSPEND: false;/' $< > $@.tmp
	grep -q '^  HOLD_CANCEL_BEHIND_SUSPEND: false;' $@.tmp
	mv $@.tmp $@

$(MURPHI_BUILD)/lookup_pipeline_old_rule.m: $(MURPHI_SOURCE)/lookup_pipeline.m
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	mkdir -p $(@D)
	sed 's/^  FILL_WAITS_FOR_VICTIM: true;/  FILL_WAITS_FOR_VICTIM: false;/' $< > $@.tmp
	grep -q '^  FILL_WAITS_FOR_VICTIM: false;' $@.tmp
	mv $@.tmp $@

$(MURPHI_BUILD)/%.verifier: $(MURPHI_BUILD)/%.c
	$(MURPHI_CC) $(MURPHI_CFLAGS) -o $@ $< -lpthread

# PASSING CONFIGURATIONS
model-read-life-cycle: $(MURPHI_BUILD)/read_life_cycle.verifier
	$(MURPHI_LIMIT) $< > $(MURPHI_BUILD)/read_life_cycle.log || { tail -n 80 $(MURPHI_BUILD)/read_life_cycle.log; exit 1; }
	grep -q 'No error found' $(MURPHI_BUILD)/read_life_cycle.log
	@echo "read_life_cycle: $$(grep 'rules fired in' $(MURPHI_BUILD)/read_life_cycle.log | tr -d '\t')"

model-lookup-pipeline: $(MURPHI_BUILD)/lookup_pipeline.verifier
	$(MURPHI_LIMIT) $< > $(MURPHI_BUILD)/lookup_pipeline.log || { tail -n 80 $(MURPHI_BUILD)/lookup_pipeline.log; exit 1; }
	grep -q 'No error found' $(MURPHI_BUILD)/lookup_pipeline.log
	@echo "lookup_pipeline: $$(grep 'rules fired in' $(MURPHI_BUILD)/lookup_pipeline.log | tr -d '\t')"

# OLD RULES
# Each run must end in its own counterexample, so a clean run is a failure.
model-read-life-cycle-old-rule: $(MURPHI_BUILD)/read_life_cycle_old_rule.verifier
	$(MURPHI_LIMIT) $< | $(call MURPHI_FIRST_TRACE,fill stored under another read) > $(MURPHI_BUILD)/read_life_cycle_old_rule.trace
	grep -q 'fill stored under another read' $(MURPHI_BUILD)/read_life_cycle_old_rule.trace
	@echo "read_life_cycle_old_rule: counterexample of $$(grep -c '^Rule' $(MURPHI_BUILD)/read_life_cycle_old_rule.trace) steps in $(MURPHI_BUILD)/read_life_cycle_old_rule.trace"

model-lookup-pipeline-old-rule: $(MURPHI_BUILD)/lookup_pipeline_old_rule.verifier
	$(MURPHI_LIMIT) $< > $(MURPHI_BUILD)/lookup_pipeline_old_rule.log || true
	grep -q 'Assertion failed: .*fill found no victim' $(MURPHI_BUILD)/lookup_pipeline_old_rule.log
	$(call MURPHI_FIRST_TRACE,fill found no victim) $(MURPHI_BUILD)/lookup_pipeline_old_rule.log > $(MURPHI_BUILD)/lookup_pipeline_old_rule.trace
	@echo "lookup_pipeline_old_rule: counterexample of $$(grep -c '^Rule' $(MURPHI_BUILD)/lookup_pipeline_old_rule.trace) steps in $(MURPHI_BUILD)/lookup_pipeline_old_rule.trace"
