# SYNTHESIS SETTINGS
SYNTH_DIR ?= build/synth
SYNTH_RTL ?= rtl/frs_pkg.sv $(filter-out rtl/frs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_SDC ?= constraints/frs_func.sdc
SYNTH_THREADS ?= 8

ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS = RVT LVT SLVT
SYNTH_CELL_LIBS = $(foreach vt,$(SYNTH_VTS), \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SYNTH_MACRO_LIBS = $(ASAP7_LIB_DIR)/fakeram7_256x256.lib $(ASAP7_LIB_DIR)/fakeram_256x64.lib
SYNTH_LIBS = $(strip $(SYNTH_CELL_LIBS)) $(SYNTH_MACRO_LIBS)

# The platform's bar on fractional-drive cells, plus flops without a scan twin. Scan flops come in at layout.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQNx1*

# SYNTHESIS
.PHONY: synth
synth: $(SYNTH_DIR)/frs.v

$(eval $(call content_sum_rule,$(SYNTH_DIR)/inputs.sum,$(SYNTH_RTL) $(sort $(wildcard constraints/*.sdc) $(SYNTH_SDC)) tools/synth.tcl tools/synth.mk))

$(SYNTH_DIR)/frs.v: $(SYNTH_DIR)/inputs.sum
	rm -rf $(SYNTH_DIR)/hints
	mkdir -p $(SYNTH_DIR)
	SYNTH_OUT=$(abspath $(SYNTH_DIR)) \
	SYNTH_RTL="$(SYNTH_RTL)" \
	SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -e FLOW-040 -e PROOF-001 -e SEQ-011 $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/units.txt

# EQUIVALENCE
# The checker refuses paths through symbolic links and inputs in its working folder, so the job runs in the
# resolved folder with its inputs one level below.
EQ_NETLIST ?= $(SYNTH_DIR)/frs.v
EQ_DIR = $(shell realpath -m $(SYNTH_DIR))/equivalence
EQ_BUDGET_S ?= 3600
EQ_THREADS ?= 4
comma = ,
empty =
space = $(empty) $(empty)

.PHONY: equivalence
equivalence: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top frs $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(SYNTH_RTL) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -n 20 $(EQ_DIR)/ref.log; exit 1; }
	perl -0pe 's{^(module frs\s*\(.*?\);)}{my $$h = $$1; $$h =~ s/\s*\bscan_out\b\s*,?//; $$h =~ s/,(\s*\))/$$1/; $$h}mse; s/\boutput (\[7:0\] )?scan_out;/wire $$1scan_out;/' \
	  $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/hints $(EQ_DIR)/in/hints
	{ \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'frs'"; \
	  echo "verilog_design2_top: 'frs'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(SYNTH_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/hints']"; \
	  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	  echo "threads: $(EQ_THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	  sed -n 's/^# the job needs //p' $(EQ_DIR)/in/hints/hints.lec; \
	} > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml
