# Functional ECO 1 (release 1.1) on the routed route-7 database

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_START := $(FLOW)/final/mauve_rmw.odb
ECO1_PATCHES = $(sort $(wildcard eco/*.patch))
ECO1_COPIED := rtl macros constraints tb model tests/cases doc design.json
ECO1_ROUTE_THREADS := 8
ECO1_THREADS := 4
eco1_env = FLOW_DIR=$(FLOW) BACKEND_DIR=$(ECO1_DIR) ECO1_DIR=$(ECO1_DIR) ECO1_START=$(ECO1_START)

.PHONY: eco1 eco1-src eco1-synth eco1-patch eco1-equiv eco1-picture

eco1: $(ECO1_DIR)/final/mauve_rmw.gds $(ECO1_DIR)/report/records.txt

# Content stamps: sources and patches, synthesis inputs, patch finder, layout scripts and settings
eco1_stamp = mkdir -p $(@D) && { $(1); } > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

$(ECO1_DIR)/hash/src.sha: FORCE
	@$(call eco1_stamp,find $(ECO1_COPIED) -type f | LC_ALL=C sort | xargs sha256sum; sha256sum $(ECO1_PATCHES))

$(ECO1_DIR)/hash/synth.sha: $(ECO1_DIR)/design.json FORCE
	@$(call eco1_stamp,sha256sum tools/synth.tcl constraints/mauve_rmw_func.sdc $(SHARED_SDC) \
	  $$(python3 scripts/eco/design_files.py $(ECO1_DIR)/design.json --synth))

$(ECO1_DIR)/hash/patch.sha: $(ECO1_DIR)/synth/mauve_rmw.v FORCE
	@$(call eco1_stamp,sha256sum scripts/eco/netlist.py scripts/eco/find_patch.py scripts/eco/patch_tcl.py \
	  $(FLOW)/synth/mauve_rmw.v $(ECO1_DIR)/synth/mauve_rmw.v)

# The start database and the patch are stamped by content too, since only their content matters to the edit
eco1_layout_common := flow/backend_open.tcl flow/config.tcl flow/backend_config.tcl flow/eco1/common.tcl $(LAYOUT_SDC)
HASH_eco1_edit := $(ECO1_START) $(ECO1_DIR)/patch/patch.tcl
HASH_eco1_repair := tools/eco_hooks.tcl
$(ECO1_DIR)/hash/edit.sha: $(ECO1_DIR)/patch/patch.tcl
$(ECO1_DIR)/hash/%.sha: FORCE
	@test -f $(ECO1_START) || { echo "eco1: $(ECO1_START) is missing; build the frozen layout first"; exit 1; }
	@$(call eco1_stamp,sha256sum flow/eco1/$*.tcl $(eco1_layout_common) $(HASH_eco1_$*))

# Run one layout step of the ECO in its own session, with its log and time
define eco1_stage
	@mkdir -p $(ECO1_DIR)/$(1)
	@echo "eco1 $(1): started"
	@start=$$(date +%s); \
	$(eco1_env) THREADS=$(2) $(PNR_SESSION) flow/eco1/$(1).tcl > $(ECO1_DIR)/$(1)/$(1).log 2>&1 \
	  || { tail -40 $(ECO1_DIR)/$(1)/$(1).log; echo "eco1 $(1): failed"; exit 1; }; \
	echo "eco1 $(1): done in $$(( $$(date +%s) - start )) s" | tee $(ECO1_DIR)/$(1)/time.txt
endef

# Copy the sources and apply the ECO's patches in name order; a reject stops the stage
eco1-src: $(ECO1_DIR)/design.json

$(ECO1_DIR)/design.json: $(ECO1_DIR)/hash/src.sha
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r --parents $(ECO1_COPIED) $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco1 src: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || { echo "eco1 src: $$patch does not apply"; exit 1; }; \
	done
	@if find $(ECO1_SRC) -name '*.rej' | grep -q .; then echo "eco1 src: rejected hunks"; exit 1; fi
	python3 scripts/eco/design_files.py $(ECO1_SRC)/design.json --relocate $(ECO1_SRC) > $@

# Synthesize the patched RTL with the frozen script, from the project root
eco1-synth: $(ECO1_DIR)/synth/mauve_rmw.v

$(ECO1_DIR)/synth/mauve_rmw.v: $(ECO1_DIR)/hash/synth.sha
	@rm -rf $(@D) && mkdir -p $(@D)/rtl
	@files="$$(python3 scripts/eco/design_files.py $(ECO1_SRC)/design.json --synth)"; \
	test -n "$$files" || { echo "eco1 synth: design.json lists no RTL files"; exit 1; }; \
	(cd $(ECO1_SRC) && cp --parents $$files $(CURDIR)/$(@D)/rtl/) && echo $$(printf '$(@D)/rtl/%s ' $$files) > $(@D)/rtl/files.txt
	@echo "eco1 synth: started"
	@start=$$(date +%s); \
	$(SYNTHESIZE) $(@D) $$(cat $(@D)/rtl/files.txt) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; echo "eco1 synth: failed"; exit 1; }; \
	echo "eco1 synth: done in $$(( $$(date +%s) - start )) s" | tee $(@D)/time.txt
	@grep -h "^cells\|^registers\|^area" $(@D)/synth.log

# Compare the new netlist with the frozen one endpoint by endpoint, and write the patch for the layout
eco1-patch: $(ECO1_DIR)/patch/patch.tcl

$(ECO1_DIR)/patch/patch.tcl: $(ECO1_DIR)/hash/patch.sha
	@rm -rf $(@D) && mkdir -p $(@D)
	@start=$$(date +%s); \
	python3 scripts/eco/find_patch.py --old $(FLOW)/synth/mauve_rmw.v --new $(ECO1_DIR)/synth/mauve_rmw.v \
	  $(addprefix --lib ,$(SLOW_LIBS)) --out $(@D) > $(@D)/patch.log 2>&1 || { cat $(@D)/patch.log; exit 1; }; \
	python3 scripts/eco/patch_tcl.py $(@D)/patch.json $@ >> $(@D)/patch.log || { cat $(@D)/patch.log; exit 1; }; \
	echo "eco1 patch: done in $$(( $$(date +%s) - start )) s" | tee $(@D)/time.txt
	@sed -n '/^Endpoints changed/,/^  total *flip-flops/p' $(@D)/patch.txt

# Edit the routed database: new cones, dead gates swept, new cells placed, clocks and scan linked
$(ECO1_DIR)/edit/edit.odb: $(ECO1_DIR)/hash/edit.sha
	$(call eco1_stage,edit,$(ECO1_THREADS))
	@grep -h "^patch\|^endpoints\|^dead gates\|^nets to route\|^chain\|^flip-flops on" $(ECO1_DIR)/edit/edit.log

# Route the touched nets again
$(ECO1_DIR)/route/route.odb: $(ECO1_DIR)/edit/edit.odb $(ECO1_DIR)/hash/route.sha
	$(call eco1_stage,route,$(ECO1_ROUTE_THREADS))
	@grep -h "violations\|WNS" $(ECO1_DIR)/route/route.log

# Repair setup, hold and slew on the touched paths and route what the repair changed
$(ECO1_DIR)/repair/repair.odb: $(ECO1_DIR)/route/route.odb $(ECO1_DIR)/hash/repair.sha
	$(call eco1_stage,repair,$(ECO1_ROUTE_THREADS))
	@grep -h "violations\|WNS\|cells," $(ECO1_DIR)/repair/repair.log

# Fill, final database, netlists and parasitics for each corner
$(ECO1_DIR)/final/mauve_rmw.odb: $(ECO1_DIR)/repair/repair.odb $(ECO1_DIR)/hash/finish.sha
	$(call eco1_stage,finish,$(ECO1_THREADS))
	@grep -h "WNS\|cells," $(ECO1_DIR)/finish/finish.log

# GDS from the final DEF, merged as the flow's gds rule does
$(ECO1_DIR)/hash/gds.sha: FORCE
	@$(call eco1_stamp,sha256sum flow/gds.py)

$(ECO1_DIR)/final/mauve_rmw.gds: $(ECO1_DIR)/final/mauve_rmw.odb $(ECO1_DIR)/hash/gds.sha
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/gds.py --def $(ECO1_DIR)/final/mauve_rmw.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach sram,fakeram7_64x256 fakeram7_256x32 fakeram7_128x64,--lef $(PLATFORM_DIR)/lef/$(sram).lef) \
	  $(foreach vt,R L SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --allow-empty 'fakeram7_*' --top mauve_rmw --out $@ > $(ECO1_DIR)/final/gds.log 2>&1 \
	  || { tail -20 $(ECO1_DIR)/final/gds.log; exit 1; }; \
	echo "eco1 gds: done in $$(( $$(date +%s) - start )) s" | tee $(ECO1_DIR)/final/gds_time.txt
	@tail -1 $(ECO1_DIR)/final/gds.log

# Records: each mode's worst slack before and after, cells and wires against the start, chains, times
$(ECO1_DIR)/hash/report.sha: FORCE
	@$(call eco1_stamp,sha256sum flow/eco1/timing.tcl scripts/eco/records.py $(eco1_layout_common) $(MODE_SDC))

$(ECO1_DIR)/report/records.txt: $(ECO1_DIR)/final/mauve_rmw.odb $(ECO1_DIR)/hash/report.sha
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	for side in start eco1; do for mode in func shift; do \
	  database=$$(test $$side = start && echo $(ECO1_START) || echo $(ECO1_DIR)/final/mauve_rmw.odb); \
	  chains=$$(test $$side$$mode = startfunc && echo TIMING_CHAINS=$(@D)/chains_start.txt); \
	  env $(eco1_env) THREADS=$(ECO1_THREADS) TIMING_LABEL=$${side}_$$mode TIMING_DB=$$database \
	    TIMING_SDC=constraints/mauve_rmw_$$mode.sdc TIMING_REPORT=$(@D)/timing_$${side}_$$mode.txt $$chains \
	    $(PNR_SESSION) flow/eco1/timing.tcl > $(@D)/timing_$${side}_$$mode.log 2>&1 \
	    || { tail -20 $(@D)/timing_$${side}_$$mode.log; exit 1; }; \
	  cat $(@D)/timing_$${side}_$$mode.txt; \
	done; done; \
	rm -f $(@D)/time.txt; \
	python3 scripts/eco/records.py --start $(FLOW)/final/mauve_rmw.def --final $(ECO1_DIR)/final/mauve_rmw.def \
	  --eco $(ECO1_DIR) --out $(@D) > $(@D)/records.log 2>&1 || { tail -20 $(@D)/records.log; exit 1; }; \
	echo "eco1 report: done in $$(( $$(date +%s) - start )) s" | tee $(@D)/time.txt
	@cat $@

# Picture of the ECO's cells and rerouted nets on the final layout
eco1-picture: runs/eco1_layout.png

$(ECO1_DIR)/hash/picture.sha: FORCE
	@$(call eco1_stamp,sha256sum flow/eco1/picture.tcl flow/config.tcl)

runs/eco1_layout.png: $(ECO1_DIR)/report/records.txt $(ECO1_DIR)/hash/picture.sha
	ECO1_DIR=$(ECO1_DIR) PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 4 -exit flow/eco1/picture.tcl \
	  > $(ECO1_DIR)/report/picture.log 2>&1 || { tail -20 $(ECO1_DIR)/report/picture.log; exit 1; }
	@test -s $@ || { echo "eco1-picture: no picture written"; exit 1; }
	@test $$(stat -c %s $@) -lt 409600 || { echo "eco1-picture: $@ is over 400 KB"; exit 1; }
	@echo "picture: $@ ($$(( $$(stat -c %s $@) / 1024 )) KB)"

# Equivalence of the ECO's final netlist with the resynthesized patched netlist
eco1-equiv: $(ECO1_DIR)/final/mauve_rmw.odb $(ECO1_DIR)/synth/mauve_rmw.v
	$(EQUIV_ECO1_RUN)

# Write the frozen table's exceptions of the ECO level from its layout, for the sign-off configuration
.PHONY: eco1-frozen-except
eco1-frozen-except: $(ECO1_DIR)/final/mauve_rmw.def
	python3 scripts/eco/frozen_except.py --start $(FLOW)/final/mauve_rmw.def --final $< \
	  --patch $(ECO1_DIR)/patch/patch.json --toml signoff/mauve_rmw_eco1.toml

# The patched bench on the frozen RTL, where it must fail: at the ID read and in every clear case
ECO1_FROZEN_BENCH := $(ECO1_DIR)/frozen_bench
ECO1_FROZEN_RTL ?= rtl
ECO1_FROZEN_DESIGN ?= design.json
.PHONY: eco1-bench-frozen
eco1-bench-frozen: $(ECO1_DIR)/design.json
	@rm -rf $(ECO1_FROZEN_BENCH) && mkdir -p $(ECO1_FROZEN_BENCH)
	@cp -r $(ECO1_SRC) $(ECO1_FROZEN_BENCH)/src && rm -rf $(ECO1_FROZEN_BENCH)/src/rtl && cp -r $(ECO1_FROZEN_RTL) $(ECO1_FROZEN_BENCH)/src/rtl
	python3 scripts/eco/design_files.py $(ECO1_SRC)/design.json --rtl-from $(ECO1_FROZEN_DESIGN) \
	  --relocate $(ECO1_FROZEN_BENCH)/src > $(ECO1_FROZEN_BENCH)/design.json
	@sed -e 's#^eco = .*#eco = "$(ECO1_FROZEN_BENCH)"#' -e 's#^include = .*#include = "signoff/mauve_rmw.limits.toml"#' \
	  signoff/mauve_rmw_eco1.toml > $(ECO1_FROZEN_BENCH)/frozen_bench.toml
	@echo "eco1-bench-frozen: the revision-2 bench on the revision-1 RTL, which must fail"
	@signoff run $(ECO1_FROZEN_BENCH)/frozen_bench.toml --only design,bench --out $(ECO1_FROZEN_BENCH)/out -j 6 \
	  > $(ECO1_FROZEN_BENCH)/run.log 2>&1; status=$$?; grep "^PASS\|^FAIL\|fail run" $(ECO1_FROZEN_BENCH)/run.log | cut -c1-160; \
	if [ $$status -eq 0 ]; then echo "eco1-bench-frozen: FAIL the bench passed on the frozen RTL"; exit 1; fi; \
	for case in clear_id clear_traffic clear_repeat clear_fill clear_in_reset clear_resets clear_first_access clear_bist; do \
	  grep -q "fail run/test=.*$$case" $(ECO1_FROZEN_BENCH)/run.log \
	    || { echo "eco1-bench-frozen: FAIL no failing run holds $$case"; exit 1; }; \
	done; \
	grep -q "fail run/test=ahb.*ID at 000 reads 524d5701" $(ECO1_FROZEN_BENCH)/run.log \
	  || { echo "eco1-bench-frozen: FAIL the ID read did not fail"; exit 1; }; \
	echo "eco1-bench-frozen: PASS the bench fails on the frozen RTL at the ID read and in every clear case"
