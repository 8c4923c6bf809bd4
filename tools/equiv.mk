# equivalence of a netlist with the RTL, by eqcheck
# EQ_NETLIST defaults to the synthesized netlist; set EQ_SCAN=1 for a netlist with stitched scan chains

EQ_NETLIST ?= build/synth/mipgen.v
EQ_STAGES ?= build/synth/stages
EQ_RTL ?= $(SYNTH_RTL)
EQ_SCAN ?= 0
EQ_DIR ?= build/eqcheck
EQ_THREADS ?= 8

EQ_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS := $(foreach flavor,LVT SLVT RVT,\
	$(EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib \
	$(EQ_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavor)_SS_nldm_220122.lib.gz \
	$(EQ_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavor)_SS_nldm_211120.lib.gz \
	$(EQ_LIB_DIR)/asap7sc7p5t_AO_$(flavor)_SS_nldm_211120.lib.gz \
	$(EQ_LIB_DIR)/asap7sc7p5t_OA_$(flavor)_SS_nldm_211120.lib.gz) \
	$(EQ_LIB_DIR)/fakeram_256x64.lib $(EQ_LIB_DIR)/fakeram7_64x256.lib

.PHONY: equiv eco-equiv grade-equiv

comma := ,
space := $(subst x, ,x)

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with inputs below it
equiv: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top mipgen $(addprefix --lib ,$(EQ_LIBS)) \
		$(if $(filter 1,$(EQ_SCAN)),--remove-port scan_out) \
		--findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(EQ_RTL) > $(EQ_DIR)/ref.log 2>&1 \
		|| { tail -n 20 $(EQ_DIR)/ref.log; exit 1; }
	$(if $(filter 1,$(EQ_SCAN)),python3 tools/remove_port.py scan_out,cat) < $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: mipgen"; \
	  echo "verilog_design2_top: mipgen"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQ_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_core, pclk]"; \
	  echo "control_rule: off"; \
	  $(if $(filter 1,$(EQ_SCAN)),echo "constants: {scan_en: 0}";) \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQ_THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; } > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
		status=$$?; tail -n 15 eqcheck.log; exit $$status

# ECO 1: its synthesized netlist against the patched RTL, or with
# ECO_EQ_LAYOUT=6_final (or a stage of the ECO flow) that stage's netlist, whose
# scan chains are stitched
ECO_EQ_LAYOUT ?= synth
ECO_EQ_ARGS = $(if $(filter synth,$(ECO_EQ_LAYOUT)),\
	EQ_NETLIST=$(ECO_SYNTH_DIR)/mipgen.v EQ_DIR=$(ECO_DIR)/eqcheck,\
	EQ_NETLIST=$(ECO_RESULTS)/$(ECO_EQ_LAYOUT).v EQ_DIR=$(ECO_DIR)/eqcheck-$(ECO_EQ_LAYOUT) EQ_SCAN=1)

eco-equiv: $(ECO_SYNTH_DIR)/mipgen.v
	$(MAKE) --no-print-directory equiv $(ECO_EQ_ARGS) EQ_STAGES=$(ECO_SYNTH_DIR)/stages EQ_RTL="$(ECO_RTL)"

# the speed grade: its synthesized netlist against its patched RTL, or with
# GRADE_EQ_LAYOUT set to a stage of its flow that stage's netlist, with scan
GRADE_EQ_LAYOUT ?= synth
GRADE_EQ_ARGS = $(if $(filter synth,$(GRADE_EQ_LAYOUT)),\
	EQ_NETLIST=$(GRADE_SYNTH_DIR)/mipgen.v EQ_DIR=$(GRADE_DIR)/eqcheck,\
	EQ_NETLIST=$(GRADE_FLOW_RESULTS)/$(GRADE_EQ_LAYOUT).v EQ_DIR=$(GRADE_DIR)/eqcheck-$(GRADE_EQ_LAYOUT) EQ_SCAN=1)

grade-equiv: $(GRADE_SYNTH_DIR)/mipgen.v
	$(MAKE) --no-print-directory equiv $(GRADE_EQ_ARGS) EQ_STAGES=$(GRADE_SYNTH_DIR)/stages EQ_RTL="$(GRADE_RTL)"
