# HAND-OFF
# laypnr reads the routed database and writes the abstract, the flattened constraints of each mode
# and one Liberty view a corner, each in a session of its own. The layout is not rebuilt here, so
# the hand-off is made from what make final left in the flow folder.
HANDOFF_DIR     ?= build/handoff
HANDOFF_SIGNOFF ?= build/signoff

HANDOFF_OUTPUT = $(abspath $(HANDOFF_DIR))
HANDOFF_INPUTS = flow/handoff_views.tcl $(wildcard constraints/*.sdc) \
                 $(LAYOUT_RESULTS)/6_final.odb $(HANDOFF_DIR)/frs_SS.spef $(HANDOFF_DIR)/frs_FF.spef
HANDOFF_VIEWS  = $(ORFS_LAYOUT) run RUN_SCRIPT=$(abspath flow/handoff_views.tcl) \
                 LOG_DIR=$(HANDOFF_OUTPUT)/logs HANDOFF_DIR=$(HANDOFF_OUTPUT)

define HANDOFF_CONTENTS
frs.gds               Layout, merged with the cells' and SRAMs' GDS
frs.def               Final DEF
frs.v                 Final netlist
frs_SS.spef           Parasitics of the final layout, sign-off's extraction, slow corner
frs_FF.spef           Parasitics of the final layout, sign-off's extraction, fast corner
frs_TT.spef           Parasitics of the final layout, sign-off's extraction, typical corner
frs_router.spef       Parasitics of the final layout, the router's own extraction, for comparison
frs.lef               Abstract, signal pins on M1 to M7, supply pins on M9
frs_func.sdc          Mode func, flattened, with scan enable held low
frs_shift.sdc         Mode shift, flattened
frs_slow.lib          Timing view, slow corner, mode func (SRAM arcs are estimates)
frs_fast.lib          Timing view, fast corner, mode func (SRAM arcs are estimates)
pin_order.csv         Signal pins by edge, with position along the edge in um and layer
power_instances.tsv   Power of each instance in W (estimate)
power_ir.json         Power and drop results of sign-off, with its notes (estimates)
ir_VDD.log            Static drop on VDD (estimate)
ir_VSS.log            Static drop on VSS (estimate)
ir_VDD_voltage.csv    Voltage map of VDD (estimate)
ir_VSS_voltage.csv    Voltage map of VSS (estimate)
endef
HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/,frs.gds frs.def frs.v frs_SS.spef frs_FF.spef frs_TT.spef \
                  frs_router.spef frs.lef frs_func.sdc frs_shift.sdc \
                  frs_slow.lib frs_fast.lib pin_order.csv power_instances.tsv power_ir.json \
                  ir_VDD.log ir_VSS.log ir_VDD_voltage.csv ir_VSS_voltage.csv)

.PHONY: handoff
handoff: $(HANDOFF_DIR)/MANIFEST.txt

$(HANDOFF_DIR)/logs:
	mkdir -p $@

# LAYOUT COPIES
# The DEF is copied on the database's date. The layout's own rule for the DEF would rebuild the
# layout whenever its inputs changed.
$(addprefix $(HANDOFF_DIR)/,frs.gds frs.v): $(HANDOFF_DIR)/frs.%: $(LAYOUT_RESULTS)/6_final.% | $(HANDOFF_DIR)/logs
	cp $< $@

$(HANDOFF_DIR)/frs_router.spef: $(LAYOUT_RESULTS)/6_final.spef | $(HANDOFF_DIR)/logs
	cp $< $@

$(HANDOFF_DIR)/frs.def: $(LAYOUT_RESULTS)/6_final.odb | $(HANDOFF_DIR)/logs
	cp $(LAYOUT_RESULTS)/6_final.def $@

# VIEWS
$(HANDOFF_DIR)/frs.lef $(HANDOFF_DIR)/frs_func.sdc &: $(HANDOFF_INPUTS)
	$(HANDOFF_VIEWS) HANDOFF_STEP=func RUN_LOG_NAME_STEM=func

$(HANDOFF_DIR)/frs_shift.sdc: $(HANDOFF_INPUTS)
	$(HANDOFF_VIEWS) HANDOFF_STEP=shift RUN_LOG_NAME_STEM=shift

$(HANDOFF_DIR)/frs_%.lib: $(HANDOFF_INPUTS)
	$(HANDOFF_VIEWS) HANDOFF_STEP=$* RUN_LOG_NAME_STEM=$*

$(HANDOFF_DIR)/pin_order.csv: $(HANDOFF_DIR)/frs.def scripts/pin_order.py
	python3 scripts/pin_order.py $< $@ > $(HANDOFF_DIR)/logs/pin_order.log

# SIGN-OFF REPORTS
# Sign-off extracts the final layout afresh and writes one file a corner. The kit has one set of
# extraction rules, so the three files are the same extraction.
$(HANDOFF_DIR)/frs_%.spef: $(HANDOFF_SIGNOFF)/parasitics/%.spef | $(HANDOFF_DIR)/logs
	cp $< $@

$(HANDOFF_DIR)/power_instances.tsv: $(HANDOFF_SIGNOFF)/power/instances.tsv | $(HANDOFF_DIR)/logs
	cp $< $@

$(HANDOFF_DIR)/ir_%.log: $(HANDOFF_SIGNOFF)/ir/%.log | $(HANDOFF_DIR)/logs
	cp $< $@

$(HANDOFF_DIR)/ir_%_voltage.csv: $(HANDOFF_SIGNOFF)/ir/%.voltage.csv | $(HANDOFF_DIR)/logs
	cp $< $@

# The sign-off report's DEF checksum is kept, so that the manifest can tell whether the power and
# drop reports belong to this layout.
$(HANDOFF_DIR)/power_ir.json: $(HANDOFF_SIGNOFF)/report.json | $(HANDOFF_DIR)/logs
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  layout = [value for name, value in report["inputs"].items() if name.endswith(".def")]; \
	  json.dump({"def_sha256": layout, "power": report["checks"]["power"], "ir": report["checks"]["ir"]}, \
	            sys.stdout, indent=1)' $< > $@

# CHECKS AND MANIFEST
$(HANDOFF_DIR)/logs/check.done: $(addprefix $(HANDOFF_DIR)/,frs.lef frs.def frs.v frs_slow.lib frs_fast.lib)
	$(HANDOFF_VIEWS) HANDOFF_STEP=check RUN_LOG_NAME_STEM=check
	touch $@

$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_FILES) $(HANDOFF_DIR)/logs/check.done
	$(file > $@.text,$(HANDOFF_CONTENTS))
	{ while read -r name contents; do \
	    printf '%-22s %11s  %s\n' $$name $$(stat -c %s $(HANDOFF_DIR)/$$name) "$$contents"; \
	  done < $@.text; \
	  if grep -q $$(sha256sum < $(HANDOFF_DIR)/frs.def | cut -c1-64) $(HANDOFF_DIR)/power_ir.json; then \
	    echo "The power and drop reports were signed off on this frs.def."; \
	  else \
	    echo "The power and drop reports were signed off on a DEF other than frs.def."; \
	  fi; } > $@
	rm $@.text
	tail -1 $@
