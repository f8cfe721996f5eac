# Tool commands

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Synthesis: script, output folder, sources
SYNTHESIZE = $(SYNTH_TOOL) tools/synth.tcl

# Place and route: one session per stage script
PNR_SESSION = $(PNR_TOOL) -exit -no_splash -threads 8

# Simulation: file list, top, seed
SIMULATE = $(SIM_TOOL) sim
SIM = $(SIMULATE)

# Equivalence of the last netlist of the flow with the RTL, scan held off and its outputs left out.
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder
# with the inputs one folder below.
EQUIV_DIR = $(FLOW)/equiv
EQUIV_LIBS = $(SLOW_LIBS)
define EQUIV_RUN
	@echo "equiv: reference of the RTL, netlist without scan outputs, job"
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@$(SYNTH_TOOL) ref --top mauve_rmw $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $$(cat $(FLOW)/synth/rtl/files.txt) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@python3 scripts/drop_ports.py $(FLOW)/place/mauve_rmw.v $(EQUIV_DIR)/in/net.v scan_out
	@cp -r $(FLOW)/synth/stages $(EQUIV_DIR)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'mauve_rmw'"; \
	  echo "verilog_design2_top: 'mauve_rmw'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'hclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_n: 0, hresetn: 0}"; \
	  echo "reset_cycles: 2"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 8"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(EQUIV_DIR)/job.yaml
	@echo "equiv: proving build/flow/place/mauve_rmw.v against the RTL"
	@cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep "Verdict" run.log || tail -20 run.log; exit $$status
endef

# Versions, for tools/README.rst
TOOL_VERSIONS = for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do $$tool --version 2>&1 | head -1; done
