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
# The reference is synthesis's flat word-level reading of the RTL, whose registers carry the names of
# the netlist's flip-flops, so the proof pairs them one to one. Scan flip-flops hold the complement
# (SDFH has only QN), hence polarity: either. The checker refuses paths through links and inputs in its
# own folder, so it runs in the real folder with the inputs one folder below. The spare flip-flops have no
# partner in the RTL, so the netlist's copy runs each chain past them: with scan held off nothing reads
# them.
EQUIV_DIR = $(FLOW)/equiv
EQUIV_LIBS = $(SLOW_LIBS)
define EQUIV_RUN
	@echo "equiv: word-level reference of the RTL and the placed netlist, scan outputs left out of both and spare flip-flops out of the chains"
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@python3 scripts/drop_ports.py $(FLOW)/synth/words.v $(EQUIV_DIR)/in/ref.v scan_out
	@python3 scripts/drop_ports.py $(FLOW)/place/mauve_rmw.v $(EQUIV_DIR)/in/net.v scan_out
	@python3 scripts/bypass_spares.py $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/in/net.v
	@cp -r $(FLOW)/synth/stages $(EQUIV_DIR)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v']"; \
	  echo "  - ['in/net.v']"; \
	  echo "verilog_design1_top: 'mauve_rmw'"; \
	  echo "verilog_design2_top: 'mauve_rmw'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "registers: paired"; \
	  echo "polarity: either"; \
	  echo "controls: plain"; \
	  echo "coarse_cells: words"; \
	  echo "golden_x: free"; \
	  echo "clock: ['clk', 'hclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 8"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(EQUIV_DIR)/job.yaml
	@echo "equiv: proving $(FLOW)/place/mauve_rmw.v against the RTL"
	@cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep "Verdict" run.log || tail -20 run.log; exit $$status
endef

# Versions, for tools/README.rst
TOOL_VERSIONS = for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do $$tool --version 2>&1 | head -1; done

# Equivalence of the ECO's final netlist with the resynthesized patched netlist, register by register, scan
# held off and its outputs left out of both
EQUIV_ECO_DIR = $(ECO_DIR)/equiv
EQUIV_ECO_LIBS = $(EQUIV_LIBS) $(wildcard $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_*.lib*)
define EQUIV_ECO_RUN
	@echo "equiv: resynthesized patched netlist against the ECO's final netlist, scan outputs left out of both"
	@rm -rf $(EQUIV_ECO_DIR) && mkdir -p $(EQUIV_ECO_DIR)/in
	@python3 scripts/drop_ports.py $(ECO_DIR)/synth/mauve_rmw.v $(EQUIV_ECO_DIR)/in/ref.v scan_out
	@python3 scripts/drop_ports.py $(ECO_DIR)/final/mauve_rmw.v $(EQUIV_ECO_DIR)/in/net.v scan_out
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v']"; \
	  echo "  - ['in/net.v']"; \
	  echo "verilog_design1_top: 'mauve_rmw'"; \
	  echo "verilog_design2_top: 'mauve_rmw'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_ECO_LIBS),'$(lib)'))]"; \
	  echo "registers: paired"; \
	  echo "polarity: either"; \
	  echo "controls: plain"; \
	  echo "clock: ['clk', 'hclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(EQUIV_ECO_DIR)/job.yaml
	@echo "equiv: proving $(ECO_DIR)/final/mauve_rmw.v against $(ECO_DIR)/synth/mauve_rmw.v"
	@cd $$(realpath $(EQUIV_ECO_DIR)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep "Verdict" run.log || tail -20 run.log; exit $$status
endef

# Mapping of a metal-only ECO's patch onto the spare cell types: output, input, allowed cells
MAP_PATCH = FLOW_HOME=$(FLOW_HOME) $(SYNTH_TOOL) $(CURDIR)/tools/patch_map.tcl
