# Own sign-off checks

OPENROAD ?= openroad
YOSYS ?= yosys
VERILATOR ?= verilator
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

LEVEL ?= mauve_rmw
LAYOUT_DIR ?= build/flow
VIEW_DIR ?= $(LAYOUT_DIR)/views
CHECK_DIR ?= build/checks/$(LEVEL)
CHECK_MODES ?= func shift
CHECK_CORNERS ?= SS TT FF

# Layout and netlist of the level, and the parasitics of its views. These take the place of the flow's final
# files, which the main makefile names. Every level is judged placed on route-7's floorplan.
CHECK_PLACED_DEF ?= build/flow/scan/scan.def
CHECK_LAYOUT := $(LAYOUT_DIR)/final/mauve_rmw.odb
CHECK_FINAL_DEF := $(LAYOUT_DIR)/final/mauve_rmw.def
CHECK_NETLIST := $(LAYOUT_DIR)/final/mauve_rmw.v
CHECK_VIEW_SPEF := $(foreach corner,slow typical fast,$(VIEW_DIR)/mauve_rmw_$(corner).spef)
CHECK_SPEF_SS := $(VIEW_DIR)/mauve_rmw_slow.spef
CHECK_SPEF_TT := $(VIEW_DIR)/mauve_rmw_typical.spef
CHECK_SPEF_FF := $(VIEW_DIR)/mauve_rmw_fast.spef
CHECK_SDC_func ?= constraints/mauve_rmw_func.sdc
CHECK_SDC_shift ?= constraints/mauve_rmw_shift.sdc

# RTL of the level from its design description, with the SRAM models of its sources
LEVEL_DESIGN ?= design.json
LEVEL_SOURCE ?= .
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
CHECK_RTL ?= $(filter-out %macros/%,$(call design_files,$(LEVEL_DESIGN))) $(wildcard $(LEVEL_SOURCE)/macros/*.sv)

# Cell models for netlist simulation, from the typical Liberty
CHECK_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
CHECK_MODEL_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT,\
  $(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*)))
CHECK_CELL_LEFS = $(foreach vt,R L SL,$(CHECK_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_MACRO_MODELS = macros/fakeram7_64x256.sv macros/fakeram7_256x32.sv macros/fakeram7_128x64.sv
CHECK_VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --x-initial unique --x-assign unique

.PHONY: own-checks checks-selftest-spare-used check-clock check-clock-slew check-hold-area check-vt check-util check-spares spare-slack check-scan \
  check-reset check-macro-clock macro-report checks-selftest

own-checks: check-clock check-clock-slew check-hold-area check-vt check-util check-spares check-scan check-reset \
  macro-report check-abstract-access
	@open=$$(grep -v '^\s*#' signoff/pending 2>/dev/null | awk 'NF && $$1 !~ /:/ {print $$1}' | tr '\n' ' '); \
	if [ -n "$$open" ]; then echo "own-checks: OPEN $(LEVEL), open items in signoff/pending: $$open"; \
	else echo "own-checks: PASS $(LEVEL)"; fi

# Clock reports and clock slew, one run a mode and corner
define check_timing_run
check-clock-$(1)-$(2): $(CHECK_VIEW_SPEF)
	@mkdir -p $$(CHECK_DIR)
	CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_DEF=$$(CHECK_FINAL_DEF) CHECK_SDC=$$(CHECK_SDC_$(1)) \
	  CHECK_SPEF=$$(CHECK_SPEF_$(2)) CHECK_REPORT=$$(CHECK_DIR)/clock_$(1)_$(2).rpt \
	  $$(OPENROAD) -no_init -threads 4 -exit scripts/signoff/clock_report.tcl

check-clock-slew-$(1)-$(2): $(CHECK_VIEW_SPEF)
	@mkdir -p $$(CHECK_DIR)
	CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_DEF=$$(CHECK_FINAL_DEF) CHECK_SDC=$$(CHECK_SDC_$(1)) \
	  CHECK_SPEF=$$(CHECK_SPEF_$(2)) CHECK_REPORT=$$(CHECK_DIR)/clock_slew_$(1)_$(2).rpt \
	  $$(OPENROAD) -no_init -exit scripts/signoff/clock_slew.tcl

.PHONY: check-clock-$(1)-$(2) check-clock-slew-$(1)-$(2)
endef
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
  $(eval $(call check_timing_run,$(mode),$(corner)))))

check-clock: $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),check-clock-$(mode)-$(corner)))
check-clock-slew: $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),check-clock-slew-$(mode)-$(corner)))

# Macro clock arrival, lead and hold, one run a mode and corner
MACRO_CORNERS ?= SS FF
MACRO_CLOCK_DIR ?= $(CHECK_DIR)
MACRO_REPORT_DIR ?= $(VIEW_DIR)
MACRO_REPORTS = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(MACRO_CORNERS),\
  $(MACRO_REPORT_DIR)/mauve_rmw_macro_clock_$(mode)_$(corner).rpt))

define macro_clock_run
check-macro-clock-$(1)-$(2): $(CHECK_VIEW_SPEF)
	@mkdir -p $$(MACRO_CLOCK_DIR)
	CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_DEF=$$(CHECK_FINAL_DEF) CHECK_SDC=$$(CHECK_SDC_$(1)) \
	  CHECK_SPEF=$$(CHECK_SPEF_$(2)) CHECK_REPORT=$$(MACRO_CLOCK_DIR)/mauve_rmw_macro_clock_$(1)_$(2).rpt \
	  $$(OPENROAD) -no_init -threads 4 -exit scripts/signoff/macro_clock.tcl

.PHONY: check-macro-clock-$(1)-$(2)
endef
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(MACRO_CORNERS),\
  $(eval $(call macro_clock_run,$(mode),$(corner)))))

check-macro-clock: $(foreach mode,$(CHECK_MODES),$(foreach corner,$(MACRO_CORNERS),check-macro-clock-$(mode)-$(corner)))

# Write the four reports into the hand-off folder and join them, also when one of them fails
macro-report:
	@mkdir -p $(MACRO_REPORT_DIR)
	@rm -f $(MACRO_REPORTS) $(MACRO_REPORTS:.rpt=.csv) $(MACRO_REPORT_DIR)/mauve_rmw_macro_clock.rpt
	@status=0; $(CHECK_MAKE) -k check-macro-clock MACRO_CLOCK_DIR=$(MACRO_REPORT_DIR) || status=1; \
	for report in $(MACRO_REPORTS); do \
	  test -r $$report || { echo "macro-report: FAIL cannot read $$report"; exit 1; }; \
	done; \
	{ echo "Macro clock arrival and hold, mauve_rmw"; \
	  echo "Joined by make macro-report from the reports of scripts/signoff/macro_clock.tcl"; echo; \
	  grep -h -e '^SUMMARY' -e '^WARN' -e '^PASS' -e '^FAIL' $(MACRO_REPORTS); \
	  for report in $(MACRO_REPORTS); do echo; echo; cat $$report; done; \
	} > $(MACRO_REPORT_DIR)/mauve_rmw_macro_clock.rpt; \
	grep -h -e '^SUMMARY' -e '^WARN' -e '^PASS' -e '^FAIL' $(MACRO_REPORTS); \
	echo "macro-report: $(MACRO_REPORT_DIR)/mauve_rmw_macro_clock.rpt"; \
	if [ $$status -ne 0 ]; then echo "macro-report: FAIL a macro clock check failed"; fi; \
	exit $$status

# Layout shares and utilization
check-hold-area: $(CHECK_LAYOUT)
	CHECK_DEF=$(CHECK_FINAL_DEF) $(OPENROAD) -no_init -exit scripts/signoff/hold_buffers.tcl

check-vt: $(CHECK_LAYOUT)
	CHECK_DEF=$(CHECK_FINAL_DEF) $(OPENROAD) -no_init -exit scripts/signoff/vt_share.tcl

check-util: $(CHECK_LAYOUT)
	CHECK_DEF=$(CHECK_PLACED_DEF) CHECK_STAGE=placed $(OPENROAD) -no_init -exit scripts/signoff/utilization.tcl
	CHECK_DEF=$(CHECK_FINAL_DEF) CHECK_STAGE=routed $(OPENROAD) -no_init -exit scripts/signoff/utilization.tcl

# Spare cells of the final layout against the listing of the spares stage
SPARE_LISTING ?= $(LAYOUT_DIR)/spares/spares.tsv
SPARE_REACH := $(shell sed -n 's/^set spare_reach \([0-9.]*\).*/\1/p' flow/config.tcl)

# A metal-only ECO level sets its start's listing, its spare assignment and edit, and its start DEF
SPARE_USED ?=
SPARE_EDIT ?=
SPARE_START ?=
SPARE_ECO = $(if $(SPARE_USED)$(SPARE_EDIT)$(SPARE_START),--used "$(SPARE_USED)" --edit "$(SPARE_EDIT)" \
  --start "$(SPARE_START)")

# The listing is written also when the check fails, to look into the failure
check-spares: $(CHECK_LAYOUT)
	@mkdir -p $(CHECK_DIR)
	status=0; \
	$(PYTHON) scripts/signoff/spare_check.py --def $(CHECK_FINAL_DEF) --expected $(SPARE_LISTING) \
	  --reach "$(SPARE_REACH)" $(SPARE_ECO) || status=1; \
	$(PYTHON) scripts/spares/list_spares.py $(CHECK_FINAL_DEF) --config flow/config.tcl --out $(CHECK_DIR)/spares.tsv \
	  || status=1; \
	exit $$status

# Setup slack that a spare would spend, counted over the endpoints at SS (reported only)
spare-slack: $(CHECK_VIEW_SPEF)
	@mkdir -p $(CHECK_DIR)
	CHECK_MODE=func CHECK_CORNER=SS CHECK_DEF=$(CHECK_FINAL_DEF) CHECK_SDC=$(CHECK_SDC_func) CHECK_SPEF=$(CHECK_SPEF_SS) \
	  $(OPENROAD) -no_init -threads 4 -exit scripts/spares/setup_slack.tcl | tee $(CHECK_DIR)/spare_slack.txt

# Cell models, generated at run time and never committed
$(CHECK_DIR)/models/cells.v: $(CHECK_MODEL_LIBS)
	@mkdir -p $(@D)
	@test -n "$(CHECK_MODEL_LIBS)" || { echo "check-models: FAIL no Liberty in $(CHECK_LIB_DIR)"; exit 1; }
	@echo "check-models: cell models from $(words $(CHECK_MODEL_LIBS)) Liberty files into $@"
	@$(YOSYS) -q -p "read_liberty -ignore_miss_func $(CHECK_MODEL_LIBS); write_verilog -noattr $@"

$(CHECK_DIR)/models/extra.v: tests/scan/extra_cell_models.py $(CHECK_MODEL_LIBS)
	@mkdir -p $(@D)
	@$(PYTHON) tests/scan/extra_cell_models.py --liberty $(filter %.lib %.gz,$^) --lef $(CHECK_CELL_LEFS) --output $@

CHECK_MODELS = $(CHECK_DIR)/models/cells.v $(CHECK_DIR)/models/extra.v

# Scan shift through every chain of a netlist: $(call run_scan,NETLIST,FOLDER)
define run_scan
	@mkdir -p $(2)
	$(PYTHON) tests/scan/trace_chains.py $(1) --list $(2)/chains.txt --include $(2)/chains.svh
	@echo "check-scan: building $(1) in $(2)/obj"
	@$(VERILATOR) $(CHECK_VERILATOR_FLAGS) --top-module scan_tb -I$(2) -Mdir $(2)/obj \
	  $(CHECK_MODELS) $(CHECK_MACRO_MODELS) $(1) tests/scan/scan_tb.sv > $(2)/verilate.log 2>&1 \
	  || { tail -20 $(2)/verilate.log; echo "check-scan: FAIL the netlist does not build"; exit 1; }
	$(2)/obj/Vscan_tb +verilator+rand+reset+2
endef

check-scan: $(CHECK_MODELS) $(CHECK_LAYOUT)
	$(call run_scan,$(CHECK_NETLIST),$(CHECK_DIR)/scan)

# Four-state reset run on the RTL and on the netlist: $(call run_reset,FILES,FOLDER)
define run_reset
	@mkdir -p $(2)
	@test -n "$(SIM)" || { echo "check-reset: FAIL no simulator (SIM is not set)"; exit 1; }
	@printf '%s\n' $(1) $(abspath tests/reset/reset_tb.sv) > $(2)/files.f
	cd $(2) && $(SIM) -f files.f --top reset_tb
endef

check-reset: $(CHECK_MODELS) $(CHECK_LAYOUT) $(LEVEL_DESIGN)
	@test -n "$(filter-out %macros/%,$(CHECK_RTL))" || { echo "check-reset: FAIL no RTL files in $(LEVEL_DESIGN)"; exit 1; }
	@for file in $(CHECK_RTL) $(CHECK_NETLIST); do test -r $$file || { echo "check-reset: FAIL cannot read $$file"; exit 1; }; done
	$(call run_reset,$(abspath $(CHECK_RTL)),$(CHECK_DIR)/reset_rtl)
	$(call run_reset,$(abspath $(CHECK_MODELS) $(CHECK_MACRO_MODELS) $(CHECK_NETLIST)),$(CHECK_DIR)/reset_netlist)

# Each check once on a bad input, where failing is the expected outcome
CHECK_BAD = $(CHECK_DIR)/selftest

# The used-spare cases break the level's own metal-only ECO, so they run only on a level that uses spares
SPARE_CASE_USED = $(SPARE_USED)
SPARE_CASE_EDIT = $(SPARE_EDIT)
SPARE_CASE_START = $(or $(SPARE_START),$(CHECK_FINAL_DEF))
SPARE_CASE_ECO = SPARE_USED=$(SPARE_CASE_USED) SPARE_EDIT=$(SPARE_CASE_EDIT) SPARE_START=$(SPARE_CASE_START)
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) SIM='$(SIM)'
EXPECT_FAIL = scripts/signoff/expect_fail.sh

# The model case reads flat timing of the func mode at SS
checks-selftest: $(VIEW_WORK)/flat_func_slow.txt
	@mkdir -p $(CHECK_BAD)
	$(EXPECT_FAIL) check-clock "FAIL mode func corner SS: clk insertion" $(CHECK_BAD)/clock.log \
	  env CLOCK_MAX_INSERTION_PS=1 CLOCK_MAX_SKEW_PS=1 $(CHECK_MAKE) check-clock-func-SS CHECK_DIR=$(CHECK_BAD)
	$(EXPECT_FAIL) write-spef "write_spef: FAIL cannot read LAYOUT_DEF" $(CHECK_BAD)/spef.log \
	  env LAYOUT_DEF=$(CHECK_BAD)/missing.def SPEF_DIR=$(CHECK_BAD)/spef \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/views/write_spef.tcl
	$(EXPECT_FAIL) check-clock "cannot read CHECK_SPEF" $(CHECK_BAD)/clock_spef.log \
	  $(CHECK_MAKE) check-clock-func-SS CHECK_DIR=$(CHECK_BAD) CHECK_SPEF_SS=$(CHECK_BAD)/missing.spef
	cp $(CHECK_SDC_func) $(CHECK_BAD)/tight_clock_slew.sdc
	echo 'set_max_transition 1 -clock_path [all_clocks]' >> $(CHECK_BAD)/tight_clock_slew.sdc
	$(EXPECT_FAIL) check-clock-slew "clock tree pins over their limit" $(CHECK_BAD)/clock_slew.log \
	  $(CHECK_MAKE) check-clock-slew-func-SS CHECK_DIR=$(CHECK_BAD) CHECK_SDC_func=$(CHECK_BAD)/tight_clock_slew.sdc
	$(EXPECT_FAIL) check-macro-clock "FAIL mode func corner FF: hold into" $(CHECK_BAD)/macro_clock.log \
	  env MACRO_HOLD_MIN_PS=1000 $(CHECK_MAKE) check-macro-clock-func-FF CHECK_DIR=$(CHECK_BAD)
	$(EXPECT_FAIL) check-macro-clock "FAIL mode func corner SS: .*macro clock leads outside" $(CHECK_BAD)/macro_lead.log \
	  env MACRO_LEAD_MAX_PS=1 $(CHECK_MAKE) check-macro-clock-func-SS CHECK_DIR=$(CHECK_BAD)
	$(EXPECT_FAIL) check-hold-area "FAIL hold-fix cells" $(CHECK_BAD)/hold.log \
	  env HOLD_MAX_AREA_PCT=0.01 $(CHECK_MAKE) check-hold-area
	sed -e 's/_ASAP7_75t_[RL] /_ASAP7_75t_SL /g' $(CHECK_FINAL_DEF) > $(CHECK_BAD)/all_slvt.def
	$(EXPECT_FAIL) check-vt "FAIL SLVT" $(CHECK_BAD)/vt.log \
	  $(CHECK_MAKE) check-vt CHECK_FINAL_DEF=$(CHECK_BAD)/all_slvt.def
	$(EXPECT_FAIL) check-util "FAIL placed layout utilization" $(CHECK_BAD)/util.log \
	  env UTIL_TARGET_PCT=60 CHECK_PENDING=/dev/null $(CHECK_MAKE) check-util
	echo "utilization  listed although met" > $(CHECK_BAD)/pending_met.txt
	$(EXPECT_FAIL) check-util "listed as open but met" $(CHECK_BAD)/util_pending.log \
	  env UTIL_TOLERANCE_PCT=100 CHECK_PENDING=$(CHECK_BAD)/pending_met.txt $(CHECK_MAKE) check-util
	$(EXPECT_FAIL) check-util "cannot read CHECK_DEF" $(CHECK_BAD)/util_def.log \
	  $(CHECK_MAKE) check-util CHECK_PLACED_DEF=$(CHECK_BAD)/missing.def
	$(PYTHON) tests/cases/break_spares.py $(CHECK_FINAL_DEF) $(CHECK_BAD)/spare_removed.def --case remove
	$(EXPECT_FAIL) check-spares "spare_check: FAIL inventory: 1 expected spares missing" $(CHECK_BAD)/spare_removed.log \
	  $(CHECK_MAKE) check-spares CHECK_DIR=$(CHECK_BAD) CHECK_FINAL_DEF=$(CHECK_BAD)/spare_removed.def
	$(PYTHON) tests/cases/break_spares.py $(CHECK_FINAL_DEF) $(CHECK_BAD)/spare_driving.def --case drive
	$(EXPECT_FAIL) check-spares "spare_check: FAIL outputs: spare_.* drives" $(CHECK_BAD)/spare_driving.log \
	  $(CHECK_MAKE) check-spares CHECK_DIR=$(CHECK_BAD) CHECK_FINAL_DEF=$(CHECK_BAD)/spare_driving.def
	$(PYTHON) tests/cases/break_spares.py $(CHECK_FINAL_DEF) $(CHECK_BAD)/spare_untied.def --case untie
	$(EXPECT_FAIL) check-spares "spare_check: FAIL ties: spare_.* which no spare tie cell drives" \
	  $(CHECK_BAD)/spare_untied.log \
	  $(CHECK_MAKE) check-spares CHECK_DIR=$(CHECK_BAD) CHECK_FINAL_DEF=$(CHECK_BAD)/spare_untied.def
	$(PYTHON) tests/cases/break_spares.py $(CHECK_FINAL_DEF) $(CHECK_BAD)/spare_clock_port.def --case clock-port
	$(EXPECT_FAIL) check-spares "spare_check: FAIL clocks: spare_.* port net itself" $(CHECK_BAD)/spare_clock_port.log \
	  $(CHECK_MAKE) check-spares CHECK_DIR=$(CHECK_BAD) CHECK_FINAL_DEF=$(CHECK_BAD)/spare_clock_port.def
	$(if $(SPARE_USED),$(CHECK_MAKE) checks-selftest-spare-used CHECK_DIR=$(CHECK_DIR),\
	  @echo "checks-selftest: the spare check's used item is not tried here, since this level uses no spare")
	@rm -f $(CHECK_BAD)/spare_removed.def $(CHECK_BAD)/spare_driving.def $(CHECK_BAD)/spare_untied.def \
	  $(CHECK_BAD)/spare_clock_port.def $(CHECK_BAD)/spare_used_tied.def $(CHECK_BAD)/spare_unused_rewired.def
	$(PYTHON) tests/cases/break_netlist.py $(CHECK_NETLIST) $(CHECK_BAD)/scan_enable_low.v --scan-enable-low
	$(EXPECT_FAIL) check-scan "scan: FAIL" $(CHECK_BAD)/scan.log \
	  $(CHECK_MAKE) check-scan CHECK_DIR=$(CHECK_BAD) CHECK_NETLIST=$(abspath $(CHECK_BAD)/scan_enable_low.v)
	$(PYTHON) tests/cases/break_netlist.py $(CHECK_NETLIST) $(CHECK_BAD)/unreset_control.v \
	  --unreset-output dw_valid rmw_ready tu_valid rmw_reread_valid dw_replay bist_done bist_fail
	$(EXPECT_FAIL) check-reset "reset: [a-z_]* is X in clk cycle" $(CHECK_BAD)/reset.log \
	  $(CHECK_MAKE) check-reset CHECK_DIR=$(CHECK_BAD) CHECK_NETLIST=$(abspath $(CHECK_BAD)/unreset_control.v)
	@mkdir -p $(CHECK_BAD)/views
	cp $(VIEW_DIR)/mauve_rmw_func.sdc $(CHECK_BAD)/views/
	$(PYTHON) scripts/views/scale_arc.py $(VIEW_DIR)/mauve_rmw_func_slow.lib $(CHECK_BAD)/views/mauve_rmw_func_slow.lib --pin rmw_ready
	$(EXPECT_FAIL) check-models "model_check: FAIL rmw_ready" $(CHECK_BAD)/models.log \
	  $(PYTHON) scripts/views/model_check.py --views $(CHECK_BAD)/views --flat $(VIEW_WORK) --modes func --corners slow
	$(PYTHON) tests/cases/whole_die_obstruction.py $(VIEW_DIR)/mauve_rmw.lef $(CHECK_BAD)/whole_die_obstruction.lef
	$(EXPECT_FAIL) check-abstract "check_abstract: FAIL .*pin windows obstructed" $(CHECK_BAD)/abstract.log \
	  $(PYTHON) scripts/views/check_abstract.py --lef $(CHECK_BAD)/whole_die_obstruction.lef --def $(CHECK_FINAL_DEF) \
	  --tech-lef $(VIEW_TECH_LEF)
	$(EXPECT_FAIL) check-abstract-access "abstract_top: FAIL" $(CHECK_BAD)/abstract_access.log \
	  $(CHECK_MAKE) check-abstract-access ACCESS_LEF=$(CHECK_BAD)/whole_die_obstruction.lef ACCESS_DIR=$(CHECK_BAD)/access
	@echo "checks-selftest: PASS every check failed on its bad input"

checks-selftest-spare-used:
	@mkdir -p $(CHECK_BAD)
	$(PYTHON) tests/cases/break_spares.py $(CHECK_FINAL_DEF) $(CHECK_BAD)/spare_used_tied.def --case used-tie \
	  --used $(SPARE_CASE_USED) --edit $(SPARE_CASE_EDIT)
	$(EXPECT_FAIL) check-spares "spare_check: FAIL used: spare_.* is on its tie net .*, but the edit connects it to" \
	  $(CHECK_BAD)/spare_used_tied.log \
	  $(CHECK_MAKE) check-spares CHECK_DIR=$(CHECK_BAD) CHECK_FINAL_DEF=$(CHECK_BAD)/spare_used_tied.def $(SPARE_CASE_ECO)
	$(PYTHON) tests/cases/break_spares.py $(CHECK_FINAL_DEF) $(CHECK_BAD)/spare_unused_rewired.def --case unused-rewired \
	  --used $(SPARE_CASE_USED) --edit $(SPARE_CASE_EDIT)
	$(EXPECT_FAIL) check-spares "spare_check: FAIL ties: spare_.* no spare tie cell drives, and the ECO does not use" \
	  $(CHECK_BAD)/spare_unused_rewired.log \
	  $(CHECK_MAKE) check-spares CHECK_DIR=$(CHECK_BAD) CHECK_FINAL_DEF=$(CHECK_BAD)/spare_unused_rewired.def \
	  $(SPARE_CASE_ECO)
	@rm -f $(CHECK_BAD)/spare_used_tied.def $(CHECK_BAD)/spare_unused_rewired.def
