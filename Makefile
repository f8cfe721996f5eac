# MAUVE-RMW build

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
FLOW := build/flow
export FLOW_DIR = $(FLOW)
CI := build/ci
empty :=
space := $(empty) $(empty)
comma := ,

# Sources and constraints
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_FILES := $(filter-out macros/%,$(RTL_FILES))
SHARED_SDC := constraints/mauve_rmw_clocks.sdc constraints/mauve_rmw_ports.sdc
MODE_SDC := constraints/mauve_rmw_func.sdc constraints/mauve_rmw_shift.sdc
LAYOUT_SDC := constraints/mauve_rmw_layout.sdc $(SHARED_SDC)

# Slow-corner libraries, SRAMs last
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT RVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(foreach sram,fakeram7_64x256 fakeram7_256x32 fakeram7_128x64,$(LIB_DIR)/$(sram).lib)

.PHONY: all synth floorplan place picture checks ci-flow equiv early check-floorplan test signoff versions clean FORCE
.DELETE_ON_ERROR:

all: ci-flow

STAGES := synth floorplan macros pins power scan global_place spares scan_stitch place

# Content stamps: each is rewritten only when the files and config sections behind a step change, so a touch
# alone reruns nothing
config_sections = awk '/^\# /{keep = 0} /^\# ($(subst $(space),|,$(1)))/{keep = 1} keep' flow/config.tcl

HASH_synth := tools/synth.tcl $(SYNTH_FILES) constraints/mauve_rmw_func.sdc $(SHARED_SDC)
HASH_floorplan := flow/floorplan.tcl
HASH_macros := flow/macros.tcl
HASH_pins := flow/pins.tcl flow/pins_frozen.tsv
HASH_power := flow/power.tcl flow/check_supply.tcl
HASH_scan := flow/scan_swap.tcl
HASH_global_place := flow/global_place.tcl
HASH_scan_stitch := flow/scan_stitch.tcl
HASH_spares := flow/spares.tcl
HASH_place := flow/place.tcl
SECTIONS_floorplan := Platform Floorplan Scan
SECTIONS_macros := Platform Macros
SECTIONS_pins := Platform Pins
SECTIONS_power := Platform Macros Power
SECTIONS_scan := Platform Scan
SECTIONS_global_place := Platform Routing Placement
SECTIONS_scan_stitch := Platform Routing Scan
SECTIONS_spares := Platform Macros Spares
SECTIONS_place := Platform Routing Placement

$(FLOW)/hash/synth.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(HASH_synth) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW)/hash/%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(HASH_$*) flow/open.tcl $(LAYOUT_SDC); $(call config_sections,$(SECTIONS_$*)); } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Run one layout stage in its own session, with its log and time
define run_stage
	@mkdir -p $(FLOW)/$(1)
	@echo "stage $(1): started"
	@start=$$(date +%s); \
	$(2) $(PNR_SESSION) flow/$(3).tcl > $(FLOW)/$(1)/$(1).log 2>&1 || { tail -40 $(FLOW)/$(1)/$(1).log; echo "stage $(1): failed"; exit 1; }; \
	echo "stage $(1): done in $$(( $$(date +%s) - start )) s" | tee $(FLOW)/$(1)/time.txt
endef

# Synthesis, from a copy of the RTL that the equivalence check reads again
synth: $(FLOW)/synth/mauve_rmw.v

$(FLOW)/synth/mauve_rmw.v: $(FLOW)/hash/synth.sha
	@test -n "$(SYNTH_FILES)" || { echo "synth: design.json lists no RTL files"; exit 1; }
	@rm -rf $(@D) && mkdir -p $(@D)/rtl
	@cp --parents $(SYNTH_FILES) $(@D)/rtl/ && echo $(addprefix $(@D)/rtl/,$(SYNTH_FILES)) > $(@D)/rtl/files.txt
	@echo "stage synth: started"
	@start=$$(date +%s); \
	$(SYNTHESIZE) $(@D) $$(cat $(@D)/rtl/files.txt) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; echo "stage synth: failed"; exit 1; }; \
	echo "stage synth: done in $$(( $$(date +%s) - start )) s" | tee $(@D)/time.txt
	@grep -h "^cells\|^registers\|^area" $(@D)/synth.log

# Floorplan: outline, SRAMs, pins, taps and power grid
floorplan: $(FLOW)/power/power.odb

$(FLOW)/floorplan/floorplan.odb: $(FLOW)/synth/mauve_rmw.v $(FLOW)/hash/floorplan.sha
	$(call run_stage,floorplan,NETLIST=$<,floorplan)
	@cat $(FLOW)/floorplan/die_size.txt

$(FLOW)/macros/macros.odb: $(FLOW)/floorplan/floorplan.odb $(FLOW)/hash/macros.sha
	$(call run_stage,macros,,macros)

$(FLOW)/pins/pins.odb: $(FLOW)/macros/macros.odb $(FLOW)/hash/pins.sha
	$(call run_stage,pins,,pins)

$(FLOW)/power/power.odb: $(FLOW)/pins/pins.odb $(FLOW)/hash/power.sha
	$(call run_stage,power,,power)

# Placement: scan swap, global placement, spares, chains, detailed placement
place: $(FLOW)/place/place.odb

$(FLOW)/scan/scan.odb: $(FLOW)/power/power.odb $(FLOW)/hash/scan.sha
	$(call run_stage,scan,,scan_swap)

$(FLOW)/global_place/global_place.odb: $(FLOW)/scan/scan.odb $(FLOW)/hash/global_place.sha
	$(call run_stage,global_place,,global_place)

# Spare cells in clusters over the logic, tied off, for later changes in metal
$(FLOW)/spares/spares.odb: $(FLOW)/global_place/global_place.odb $(FLOW)/hash/spares.sha
	$(call run_stage,spares,,spares)
	@grep -h "^spare cells\|^clusters" $(FLOW)/spares/spares.log

$(FLOW)/scan_stitch/scan_stitch.odb: $(FLOW)/spares/spares.odb $(FLOW)/hash/scan_stitch.sha
	$(call run_stage,scan_stitch,,scan_stitch)

$(FLOW)/place/place.odb: $(FLOW)/scan_stitch/scan_stitch.odb $(FLOW)/hash/place.sha
	$(call run_stage,place,,place)
	@grep -h "^worst slack\|^tns\|^Design area" $(FLOW)/place/place.log

# Picture of the placed design
picture: runs/mauve_rmw_place.jpg

runs/mauve_rmw_place.jpg: $(FLOW)/place/place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(FLOW)/place/picture.log 2>&1 \
	  || { tail -20 $(FLOW)/place/picture.log; exit 1; }
	@echo "picture: $@"

# Checks that fail the flow: unconstrained ends and unmatched names in each mode, illegal macros or cells,
# unconnected supplies
checks: $(FLOW)/place/place.odb
	@mkdir -p $(FLOW)/checks
	@for sdc in $(MODE_SDC); do \
	  echo "check: constraints $$sdc"; \
	  MODE_SDC=$$sdc $(PNR_SESSION) flow/check_constraints.tcl > $(FLOW)/checks/$$(basename $$sdc .sdc).log 2>&1 \
	    || { tail -40 $(FLOW)/checks/$$(basename $$sdc .sdc).log; exit 1; }; \
	done
	@echo "check: layout"
	@$(PNR_SESSION) flow/check_layout.tcl > $(FLOW)/checks/layout.log 2>&1 || { tail -40 $(FLOW)/checks/layout.log; exit 1; }
	@echo "checks passed"

ci-flow: place picture checks
	@for stage in $(STAGES); do cat $(FLOW)/$$stage/time.txt 2>/dev/null || true; done

# Equivalence of the placed netlist with the RTL
equiv: $(FLOW)/place/place.odb
	$(EQUIV_RUN)

# Constraints and taps on the placed design, by the sign-off command
early: $(FLOW)/place/place.odb
	signoff run signoff/mauve_rmw.toml --early $(FLOW)/place/place.def --out $(CI)/early -j 8

# Floorplan and scan targets on the placed design, and a bad case that must be rejected
check-floorplan: $(FLOW)/place/place.odb
	python3 scripts/check_floorplan.py --def $(FLOW)/place/place.def --floorplan $(FLOW)/scan/scan.def --config flow/config.tcl \
	  --pending signoff/pending
	@echo "check-floorplan: an open item on a check that is met must be rejected"
	@mkdir -p $(CI)
	@echo "aspect  listed although met" > $(CI)/pending_met.txt
	@if python3 scripts/check_floorplan.py --def $(FLOW)/place/place.def --config flow/config.tcl --only aspect \
	    --pending $(CI)/pending_met.txt > $(CI)/bad_pending.txt 2>&1; then \
	  cat $(CI)/bad_pending.txt; echo "check-floorplan: the bad case passed"; exit 1; fi
	@grep "FAIL aspect.*listed as open but met" $(CI)/bad_pending.txt && echo "check-floorplan: bad case rejected as expected"
	@echo "check-floorplan: a west pin on the north edge must be rejected"
	@mkdir -p $(CI)
	@if python3 scripts/check_floorplan.py --def tests/cases/west_pin_north.def --config flow/config.tcl \
	    --only pins > $(CI)/bad_floorplan.txt 2>&1; then \
	  cat $(CI)/bad_floorplan.txt; echo "check-floorplan: the bad case passed"; exit 1; fi
	@grep "FAIL pins" $(CI)/bad_floorplan.txt && echo "check-floorplan: bad case rejected as expected"

# What CI runs
test:
	$(MAKE) strict-read
	signoff run signoff/mauve_rmw.toml --only lock,design,bench,coverage,mutants --out $(CI)/signoff -j 8
	$(MAKE) ci-flow
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) check-floorplan

# The whole sign-off: the layout is built to GDS with its hand-off views, the sign-off command runs on it, and
# the own checks run beside it. Every part runs to its end, and the target fails if any part failed.
# SIGNOFF_ARGS passes options such as --record to the command.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 12
SIGNOFF_LOGS := build/signoff_logs
signoff:
	$(MAKE) gds views
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@{ echo "signoff: mauve_rmw started, log $(SIGNOFF_LOGS)/mauve_rmw.log"; \
	  signoff run signoff/mauve_rmw.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/mauve_rmw.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/mauve_rmw.status; } & \
	echo "signoff: own checks started, log $(SIGNOFF_LOGS)/own_checks.log"; \
	{ $(MAKE) -k check-models own-checks > $(SIGNOFF_LOGS)/own_checks.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/own_checks.status; } & \
	wait
	@status=0; \
	grep -h "^PASS\|^FAIL\|^N/A\|^SIGNOFF" $(SIGNOFF_LOGS)/mauve_rmw.log || tail -5 $(SIGNOFF_LOGS)/mauve_rmw.log; \
	test "$$(cat $(SIGNOFF_LOGS)/mauve_rmw.status)" = 0 || { echo "signoff: mauve_rmw failed"; status=1; }; \
	grep -h "PASS\|FAIL" $(SIGNOFF_LOGS)/own_checks.log | grep -v "^\s*$$" | tail -60; \
	test "$$(cat $(SIGNOFF_LOGS)/own_checks.status)" = 0 || { echo "signoff: own checks failed"; status=1; }; \
	exit $$status

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(FLOW) $(CI)

# Placed layout on which the own sign-off checks judge utilization, at every level. It is judged as
# floorplanned, with the scan flip-flops in and before placement sizes cells. The final layout, netlist and
# parasitics of the level under check are set in mk/checks.mk.
CHECK_PLACED_DEF := $(FLOW)/scan/scan.def

# Models, back end and own sign-off checks
-include mk/model.mk
-include mk/lint.mk
-include mk/bench.mk
-include mk/backend.mk
-include mk/views.mk
-include mk/checks.mk
-include mk/joint.mk
