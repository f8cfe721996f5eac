# Functional ECO on a routed database

# ECO settings
ECO_NAME ?= eco2
# The ECO's kind: metal (spares only, mk/metal_eco.mk) or all (new cells on every layer, release 1.1's flow)
ECO_KIND ?= metal
ECO_DIR ?= build/$(ECO_NAME)
ECO_START ?= $(FLOW)/final/mauve_rmw.odb
ECO_START_DEF = $(ECO_START:.odb=.def)
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_TOML ?= signoff/mauve_rmw_$(ECO_NAME).toml

# The patch finder compares the new synthesis with the one behind the start database
ECO_BASE_NETLIST ?= $(FLOW)/synth/mauve_rmw.v

ECO_SRC := $(ECO_DIR)/src
ECO_COPIED := rtl macros constraints tb model tests/cases doc design.json
ECO_ROUTE_THREADS := 8
ECO_THREADS := 4
eco_env = FLOW_DIR=$(FLOW) BACKEND_DIR=$(ECO_DIR) ECO_DIR=$(ECO_DIR) ECO_START=$(ECO_START)

.PHONY: functional-eco functional-eco-src functional-eco-synth functional-eco-patch functional-eco-equiv \
  functional-eco-picture functional-eco-frozen-except

ifneq ($(ECO_KIND),metal)
functional-eco: $(ECO_DIR)/final/mauve_rmw.gds $(ECO_DIR)/report/records.txt
endif

# Content stamps: sources and patches, synthesis inputs, patch finder, layout scripts and settings
eco_stamp = mkdir -p $(@D) && { $(1); } > $@.$$$$$$$$ && { cmp -s $@.$$$$$$$$ $@ && rm $@.$$$$$$$$ || mv $@.$$$$$$$$ $@; }

$(ECO_DIR)/hash/src.sha: FORCE
	@$(call eco_stamp,find $(ECO_COPIED) -type f | LC_ALL=C sort | xargs sha256sum$(if $(ECO_PATCHES),; sha256sum $(ECO_PATCHES)))

$(ECO_DIR)/hash/synth.sha: $(ECO_DIR)/design.json FORCE
	@$(call eco_stamp,sha256sum tools/synth.tcl constraints/mauve_rmw_func.sdc $(SHARED_SDC) \
	  $$(python3 scripts/eco/design_files.py $(ECO_DIR)/design.json --synth))

$(ECO_DIR)/hash/patch.sha: $(ECO_DIR)/synth/mauve_rmw.v FORCE
	@$(call eco_stamp,echo $(ECO_NAME); sha256sum scripts/eco/netlist.py scripts/eco/find_patch.py \
	  scripts/eco/patch_tcl.py $(ECO_BASE_NETLIST) $(ECO_DIR)/synth/mauve_rmw.v)

# The start database and the patch are stamped by content too, since only their content matters to the edit
eco_layout_common := flow/backend_open.tcl flow/config.tcl flow/backend_config.tcl flow/functional_eco/common.tcl \
  $(LAYOUT_SDC)
ECO_HASH_edit := $(ECO_START) $(ECO_DIR)/patch/patch.tcl
ECO_HASH_repair := tools/eco_hooks.tcl
$(ECO_DIR)/hash/edit.sha: $(ECO_DIR)/patch/patch.tcl
$(ECO_DIR)/hash/%.sha: FORCE
	@test -f $(ECO_START) || { echo "$(ECO_NAME): $(ECO_START) is missing; build the start layout first"; exit 1; }
	@$(call eco_stamp,sha256sum flow/functional_eco/$*.tcl $(eco_layout_common) $(ECO_HASH_$*))

# Run one layout step of the ECO in its own session, with its log and time
define eco_stage
	@mkdir -p $(ECO_DIR)/$(1)
	@echo "$(ECO_NAME) $(1): started"
	@start=$$(date +%s); \
	$(eco_env) THREADS=$(2) $(PNR_SESSION) flow/functional_eco/$(1).tcl > $(ECO_DIR)/$(1)/$(1).log 2>&1 \
	  || { tail -40 $(ECO_DIR)/$(1)/$(1).log; echo "$(ECO_NAME) $(1): failed"; exit 1; }; \
	echo "$(ECO_NAME) $(1): done in $$(( $$(date +%s) - start )) s" | tee $(ECO_DIR)/$(1)/time.txt
endef

# Copy the sources and apply the ECO's patches in name order; a reject stops the stage
functional-eco-src: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json: $(ECO_DIR)/hash/src.sha
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r --parents $(ECO_COPIED) $(ECO_SRC)/
	@echo "$(ECO_NAME) src: $(words $(ECO_PATCHES)) patches"
	@for patch in $(ECO_PATCHES); do \
	  echo "$(ECO_NAME) src: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { echo "$(ECO_NAME) src: $$patch does not apply"; exit 1; }; \
	done
	@if find $(ECO_SRC) -name '*.rej' | grep -q .; then echo "$(ECO_NAME) src: rejected hunks"; exit 1; fi
	python3 scripts/eco/design_files.py $(ECO_SRC)/design.json --relocate $(ECO_SRC) > $@

# Synthesize the patched RTL with the flow's script, from the project root
functional-eco-synth: $(ECO_DIR)/synth/mauve_rmw.v

$(ECO_DIR)/synth/mauve_rmw.v: $(ECO_DIR)/hash/synth.sha
	@rm -rf $(@D) && mkdir -p $(@D)/rtl
	@files="$$(python3 scripts/eco/design_files.py $(ECO_SRC)/design.json --synth)"; \
	test -n "$$files" || { echo "$(ECO_NAME) synth: design.json lists no RTL files"; exit 1; }; \
	(cd $(ECO_SRC) && cp --parents $$files $(CURDIR)/$(@D)/rtl/) && echo $$(printf '$(@D)/rtl/%s ' $$files) > $(@D)/rtl/files.txt
	@echo "$(ECO_NAME) synth: started"
	@start=$$(date +%s); \
	$(SYNTHESIZE) $(@D) $$(cat $(@D)/rtl/files.txt) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; echo "$(ECO_NAME) synth: failed"; exit 1; }; \
	echo "$(ECO_NAME) synth: done in $$(( $$(date +%s) - start )) s" | tee $(@D)/time.txt
	@grep -h "^cells\|^registers\|^area" $(@D)/synth.log

# Compare the new netlist with the start's endpoint by endpoint, and write the patch for the layout
functional-eco-patch: $(ECO_DIR)/patch/patch.tcl

$(ECO_DIR)/patch/patch.tcl: $(ECO_DIR)/hash/patch.sha
	@rm -rf $(@D) && mkdir -p $(@D)
	@start=$$(date +%s); \
	python3 scripts/eco/find_patch.py --old $(ECO_BASE_NETLIST) --new $(ECO_DIR)/synth/mauve_rmw.v \
	  $(addprefix --lib ,$(SLOW_LIBS)) --out $(@D) > $(@D)/patch.log 2>&1 || { cat $(@D)/patch.log; exit 1; }; \
	python3 scripts/eco/patch_tcl.py $(@D)/patch.json $@ --prefix $(ECO_NAME) >> $(@D)/patch.log || { cat $(@D)/patch.log; exit 1; }; \
	echo "$(ECO_NAME) patch: done in $$(( $$(date +%s) - start )) s" | tee $(@D)/time.txt
	@sed -n '/^Endpoints changed/,/^  total *flip-flops/p' $(@D)/patch.txt

# The all-layer ECO's steps; the metal-only steps are in mk/metal_eco.mk
ifneq ($(ECO_KIND),metal)

# Edit the routed database: new cones, dead gates swept, new cells placed, clocks and scan linked
$(ECO_DIR)/edit/edit.odb: $(ECO_DIR)/hash/edit.sha
	$(call eco_stage,edit,$(ECO_THREADS))
	@grep -h "^patch\|^endpoints\|^dead gates\|^nets to route\|^chain\|^flip-flops on" $(ECO_DIR)/edit/edit.log

# Route the touched nets again
$(ECO_DIR)/route/route.odb: $(ECO_DIR)/edit/edit.odb $(ECO_DIR)/hash/route.sha
	$(call eco_stage,route,$(ECO_ROUTE_THREADS))
	@grep -h "violations\|WNS" $(ECO_DIR)/route/route.log

# Repair setup, hold and slew on the touched paths and route what the repair changed
$(ECO_DIR)/repair/repair.odb: $(ECO_DIR)/route/route.odb $(ECO_DIR)/hash/repair.sha
	$(call eco_stage,repair,$(ECO_ROUTE_THREADS))
	@grep -h "violations\|WNS\|cells," $(ECO_DIR)/repair/repair.log

# Fill, final database, netlists and parasitics for each corner
$(ECO_DIR)/final/mauve_rmw.odb: $(ECO_DIR)/repair/repair.odb $(ECO_DIR)/hash/finish.sha
	$(call eco_stage,finish,$(ECO_THREADS))
	@grep -h "WNS\|cells," $(ECO_DIR)/finish/finish.log

endif

# GDS from the final DEF, merged as the flow's gds rule does
$(ECO_DIR)/hash/gds.sha: FORCE
	@$(call eco_stamp,sha256sum flow/gds.py)

$(ECO_DIR)/final/mauve_rmw.gds: $(ECO_DIR)/final/mauve_rmw.odb $(ECO_DIR)/hash/gds.sha
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/gds.py --def $(ECO_DIR)/final/mauve_rmw.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach sram,fakeram7_64x256 fakeram7_256x32 fakeram7_128x64,--lef $(PLATFORM_DIR)/lef/$(sram).lef) \
	  $(foreach vt,R L SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --allow-empty 'fakeram7_*' --top mauve_rmw --out $@ > $(ECO_DIR)/final/gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/final/gds.log; exit 1; }; \
	echo "$(ECO_NAME) gds: done in $$(( $$(date +%s) - start )) s" | tee $(ECO_DIR)/final/gds_time.txt
	@tail -1 $(ECO_DIR)/final/gds.log

ifneq ($(ECO_KIND),metal)
# Records: each mode's worst slack before and after, cells and wires against the start, chains, times
$(ECO_DIR)/hash/report.sha: FORCE
	@$(call eco_stamp,sha256sum flow/functional_eco/timing.tcl scripts/eco/records.py $(eco_layout_common) $(MODE_SDC))

$(ECO_DIR)/report/records.txt: $(ECO_DIR)/final/mauve_rmw.odb $(ECO_DIR)/hash/report.sha
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	for side in start eco; do for mode in func shift; do \
	  database=$$(test $$side = start && echo $(ECO_START) || echo $(ECO_DIR)/final/mauve_rmw.odb); \
	  chains=$$(test $$side$$mode = startfunc && echo TIMING_CHAINS=$(@D)/chains_start.txt); \
	  env $(eco_env) THREADS=$(ECO_THREADS) TIMING_LABEL=$${side}_$$mode TIMING_DB=$$database \
	    TIMING_SDC=constraints/mauve_rmw_$$mode.sdc TIMING_REPORT=$(@D)/timing_$${side}_$$mode.txt $$chains \
	    $(PNR_SESSION) flow/functional_eco/timing.tcl > $(@D)/timing_$${side}_$$mode.log 2>&1 \
	    || { tail -20 $(@D)/timing_$${side}_$$mode.log; exit 1; }; \
	  cat $(@D)/timing_$${side}_$$mode.txt; \
	done; done; \
	rm -f $(@D)/time.txt; \
	python3 scripts/eco/records.py --start $(ECO_START_DEF) --final $(ECO_DIR)/final/mauve_rmw.def \
	  --eco $(ECO_DIR) --name $(ECO_NAME) --out $(@D) > $(@D)/records.log 2>&1 || { tail -20 $(@D)/records.log; exit 1; }; \
	echo "$(ECO_NAME) report: done in $$(( $$(date +%s) - start )) s" | tee $(@D)/time.txt
	@cat $@

endif

# Picture of the ECO's cells and rerouted nets on the final layout
functional-eco-picture: runs/$(ECO_NAME)_layout.png

$(ECO_DIR)/hash/picture.sha: FORCE
	@$(call eco_stamp,sha256sum flow/functional_eco/picture.tcl flow/config.tcl)

runs/$(ECO_NAME)_layout.png: $(ECO_DIR)/report/records.txt $(ECO_DIR)/hash/picture.sha
	ECO_DIR=$(ECO_DIR) PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 4 -exit flow/functional_eco/picture.tcl \
	  > $(ECO_DIR)/report/picture.log 2>&1 || { tail -20 $(ECO_DIR)/report/picture.log; exit 1; }
	@test -s $@ || { echo "functional-eco-picture: no picture written"; exit 1; }
	@test $$(stat -c %s $@) -lt 409600 || { echo "functional-eco-picture: $@ is over 400 KB"; exit 1; }
	@echo "picture: $@ ($$(( $$(stat -c %s $@) / 1024 )) KB)"

# Equivalence of the ECO's final netlist with the resynthesized patched netlist
functional-eco-equiv: $(ECO_DIR)/final/mauve_rmw.odb $(ECO_DIR)/synth/mauve_rmw.v
	$(EQUIV_ECO_RUN)

# Write the frozen table's exceptions of the ECO level from its layout into the level's sign-off configuration
functional-eco-frozen-except: $(ECO_DIR)/final/mauve_rmw.odb
	@test -f $(ECO_TOML) || { echo "functional-eco-frozen-except: $(ECO_TOML) is missing"; exit 1; }
	python3 scripts/eco/frozen_except.py --start $(ECO_START_DEF) --final $(ECO_DIR)/final/mauve_rmw.def \
	  --patch $(ECO_DIR)/patch/patch.json --toml $(ECO_TOML)
