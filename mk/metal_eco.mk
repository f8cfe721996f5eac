# Metal-only ECO on a routed database, from its spare cells

ECO_START_NETLIST = $(ECO_START:.odb=.v)
SPARE_CELLS := INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R \
  OAI21x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R
METAL_LIBS = $(SLOW_LIBS) $(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_SLVT_SS_nldm_*.lib*))
METAL_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,fakeram7_64x256 fakeram7_256x32 fakeram7_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(sram).lef)
SPARE_REACH_UM = $(shell sed -n 's/^set spare_reach \([0-9.]*\).*/\1/p' flow/config.tcl)
METAL_ROUTE_THREADS := 8

# The ECO starts from route-8's final layout as release 1.2 signed it off, and stops on any other
ECO_START_MD5 ?= 4db0f194f2c24e3d7b62846a925c4f00
check_start = test "$$(md5sum < $(ECO_START_DEF) | cut -d' ' -f1)" = "$(ECO_START_MD5)" \
  || { echo "$(ECO_NAME): $(ECO_START_DEF) is not route-8's final layout (md5 $(ECO_START_MD5))"; exit 1; }

ifeq ($(ECO_KIND),metal)

.PHONY: functional-eco metal-eco-assign metal-eco-paths

functional-eco: $(ECO_DIR)/final/mauve_rmw.gds $(ECO_DIR)/report/paths_eco.txt

# Content stamps of each step's scripts and inputs
$(ECO_DIR)/hash/cone.sha: $(ECO_DIR)/patch/patch.tcl FORCE
	@$(call eco_stamp,sha256sum scripts/eco/spare_patch.py scripts/eco/find_patch.py scripts/eco/netlist.py \
	  $(ECO_DIR)/patch/patch.json $(ECO_DIR)/synth/mauve_rmw.v $(ECO_START_NETLIST))
$(ECO_DIR)/hash/map.sha: FORCE
	@$(call eco_stamp,sha256sum tools/patch_map.tcl; echo $(SPARE_CELLS))
$(ECO_DIR)/hash/assign.sha: FORCE
	@$(call eco_stamp,sha256sum scripts/eco/assign_spares.py scripts/spares/list_spares.py $(ECO_START_DEF); \
	  echo $(SPARE_REACH_UM))
$(ECO_DIR)/hash/rewire.sha: FORCE
	@$(call eco_stamp,sha256sum flow/metal_eco/rewire.tcl flow/backend_open.tcl flow/functional_eco/common.tcl $(ECO_START))
$(ECO_DIR)/hash/held.sha: FORCE
	@$(call eco_stamp,sha256sum scripts/eco/route_def.py)
$(ECO_DIR)/hash/metal_route.sha: FORCE
	@$(call eco_stamp,sha256sum flow/metal_eco/route.tcl; $(call config_sections,Platform Routing))
$(ECO_DIR)/hash/metal_finish.sha: FORCE
	@$(call eco_stamp,sha256sum flow/metal_eco/finish.tcl flow/backend_open.tcl flow/clock_arrivals.tcl $(LAYOUT_SDC))

# Run one layout step of the ECO in its own session, with its log and time
define metal_stage
	@mkdir -p $(ECO_DIR)/$(1)
	@echo "$(ECO_NAME) $(1): started"
	@start=$$(date +%s); \
	$(eco_env) THREADS=$(2) $(PNR_SESSION) flow/metal_eco/$(1).tcl > $(ECO_DIR)/$(1)/$(1).log 2>&1 \
	  || { tail -40 $(ECO_DIR)/$(1)/$(1).log; echo "$(ECO_NAME) $(1): failed"; exit 1; }; \
	echo "$(ECO_NAME) $(1): done in $$(( $$(date +%s) - start )) s" | tee $(ECO_DIR)/$(1)/time.txt
endef

# Cut the changed cones at nets of the routed netlist and write the patch as a module
$(ECO_DIR)/spare/cone.v: $(ECO_DIR)/hash/cone.sha
	@mkdir -p $(@D)
	@$(check_start)
	python3 scripts/eco/spare_patch.py --patch $(ECO_DIR)/patch/patch.json --new $(ECO_DIR)/synth/mauve_rmw.v \
	  --layout $(ECO_START_NETLIST) $(addprefix --lib ,$(METAL_LIBS)) --out $(@D) > $(@D)/cone.log 2>&1 \
	  || { tail -20 $(@D)/cone.log; exit 1; }
	@grep -h "^spare_patch: .*:" $(@D)/cone.log | grep -v "read \|simulated\|distinct" | cut -c1-200

# Map the module onto the spare types alone
$(ECO_DIR)/spare/mapped.v: $(ECO_DIR)/spare/cone.v $(ECO_DIR)/hash/map.sha
	@cd $(@D) && $(MAP_PATCH) mapped.v cone.v $(SPARE_CELLS) > map.log 2>&1 || { tail -20 map.log; exit 1; }
	@grep -A12 "^=== mauve_rmw_patch" $(@D)/map.log | grep "ASAP7\|cells$$"

# Give each gate and flip-flop of the patch a spare, and write the edit
metal-eco-assign: $(ECO_DIR)/spare/edit.txt

$(ECO_DIR)/spare/edit.txt: $(ECO_DIR)/spare/mapped.v $(ECO_DIR)/hash/assign.sha
	python3 scripts/spares/list_spares.py $(ECO_START_DEF) --config flow/config.tcl --out $(@D)/spares.tsv \
	  > $(@D)/list.log 2>&1 || { tail -20 $(@D)/list.log; exit 1; }
	python3 scripts/eco/assign_spares.py --mapped $(@D)/mapped.v --cone $(@D)/cone.json --values $(@D)/cone_values.json \
	  --patch $(ECO_DIR)/patch/patch.json \
	  --layout $(ECO_START_NETLIST) --def $(ECO_START_DEF) --spares $(@D)/spares.tsv $(addprefix --lib ,$(METAL_LIBS)) \
	  $(addprefix --lef ,$(METAL_LEFS)) --reach $(SPARE_REACH_UM) --prefix $(ECO_NAME) --out $(@D) > $(@D)/assign.log 2>&1 \
	  || { tail -20 $(@D)/assign.log; exit 1; }
	@grep -v "over the reach:" $(@D)/assign.log

# Rewire the spares on the start database and take the wires off the nets to route
$(ECO_DIR)/rewire/rewire.def: $(ECO_DIR)/spare/edit.txt $(ECO_DIR)/hash/rewire.sha
	@$(check_start)
	$(call metal_stage,rewire,4)
	@grep -h "^edit:\|^connected\|^wires taken" $(ECO_DIR)/rewire/rewire.log

# Hold every other net as special wiring, route the changed nets, and splice their wires into the layout
$(ECO_DIR)/route/held.def: $(ECO_DIR)/rewire/rewire.def $(ECO_DIR)/hash/held.sha
	@mkdir -p $(@D)
	python3 scripts/eco/route_def.py hold --def $< --nets $(ECO_DIR)/rewire/route_nets.txt --out $@

$(ECO_DIR)/route/routed.def: $(ECO_DIR)/route/held.def $(ECO_DIR)/hash/metal_route.sha
	$(call metal_stage,route,$(METAL_ROUTE_THREADS))
	@grep -h "^nets to route\|^detailed route" $(ECO_DIR)/route/route.log
	python3 scripts/eco/route_def.py drc --report $(ECO_DIR)/route/drc.rpt --nets $(ECO_DIR)/rewire/route_nets.txt \
	  || { rm -f $@; exit 1; }

$(ECO_DIR)/splice/mauve_rmw.def: $(ECO_DIR)/route/routed.def $(ECO_DIR)/hash/held.sha
	@mkdir -p $(@D)
	python3 scripts/eco/route_def.py splice --def $(ECO_DIR)/rewire/rewire.def --routed $< \
	  --nets $(ECO_DIR)/rewire/route_nets.txt --out $@

# Final database, netlists and parasitics, and the final layout held to the start: the same cells and special
# wiring, no net rerouted beyond the edit's list, new wires clear of the clock's non-default rule
$(ECO_DIR)/final/mauve_rmw.odb: $(ECO_DIR)/splice/mauve_rmw.def $(ECO_DIR)/hash/metal_finish.sha
	$(call metal_stage,finish,4)
	@grep -h "WNS\|cells,\|^spares:" $(ECO_DIR)/finish/finish.log
	python3 scripts/eco/route_def.py verify --start $(ECO_START_DEF) --final $(ECO_DIR)/final/mauve_rmw.def \
	  --nets $(ECO_DIR)/rewire/route_nets.txt || { rm -f $@; exit 1; }

# The held-wire check once on a bad input: a list without one of the rerouted nets must fail
.PHONY: metal-eco-selftest
metal-eco-selftest: $(ECO_DIR)/final/mauve_rmw.odb
	@mkdir -p $(ECO_DIR)/selftest
	sed 1d $(ECO_DIR)/rewire/route_nets.txt > $(ECO_DIR)/selftest/short_list.txt
	scripts/signoff/expect_fail.sh route-def-verify "nets rerouted that the edit does not route" \
	  $(ECO_DIR)/selftest/verify.log python3 scripts/eco/route_def.py verify --start $(ECO_START_DEF) \
	  --final $(ECO_DIR)/final/mauve_rmw.def --nets $(ECO_DIR)/selftest/short_list.txt
	@echo "metal-eco-selftest: PASS the held-wire check failed on its bad input"

# Setup and hold of the patch's endpoints on the start and on the ECO
metal-eco-paths: $(ECO_DIR)/report/paths_eco.txt

$(ECO_DIR)/report/paths_eco.txt: $(ECO_DIR)/final/mauve_rmw.odb flow/metal_eco/paths.tcl $(ECO_DIR)/spare/edit.txt
	@mkdir -p $(@D)
	@sed -n 's/^connect \(\S*\) \(\S*\) .*/\1\/\2/p' $(ECO_DIR)/spare/edit.txt | grep -v "^spare_" \
	  | awk '{print "endpoint", $$1}' > $(@D)/endpoints.txt
	@sed -n 's/^connect \(spare_\S*_ff_\S*\) D .*/flip-flop \1\/D/p' $(ECO_DIR)/spare/edit.txt >> $(@D)/endpoints.txt
	@sed -n 's/^connect \S* \S* \(\S*\) old$$/net \1/p' $(ECO_DIR)/spare/edit.txt | sort -u >> $(@D)/endpoints.txt
	@for side in start eco; do \
	  database=$$(test $$side = start && echo $(ECO_START) || echo $(ECO_DIR)/final/mauve_rmw.odb); \
	  env $(eco_env) THREADS=4 TIMING_DB=$$database TIMING_SDC=constraints/mauve_rmw_func.sdc \
	    TIMING_ENDPOINTS=$(@D)/endpoints.txt TIMING_REPORT=$(@D)/paths_$$side.txt \
	    $(PNR_SESSION) flow/metal_eco/paths.tcl > $(@D)/paths_$$side.log 2>&1 || { tail -20 $(@D)/paths_$$side.log; exit 1; }; \
	  echo "$$side:"; cat $(@D)/paths_$$side.txt; \
	done

endif

# The ECO level's own checks, views and model checks, run as the main level's targets on the ECO's folder. The
# spare check takes route-8's listing and the ECO's assignment and edit.
ECO_LEVEL_VARS = LEVEL=mauve_rmw_$(ECO_NAME) LAYOUT_DIR=$(ECO_DIR) LEVEL_DESIGN=$(ECO_DIR)/design.json \
  LEVEL_SOURCE=$(ECO_DIR)/src SPARE_LISTING=$(FLOW)/spares/spares.tsv \
  SPARE_USED=$(ECO_DIR)/spare/assignment.tsv SPARE_EDIT=$(ECO_DIR)/spare/edit.txt SPARE_START=$(ECO_START_DEF)
.PHONY: views-eco check-models-eco check-abstract-access-eco own-checks-eco
views-eco check-models-eco check-abstract-access-eco own-checks-eco:
	+$(LEVEL_MAKE) $(@:-eco=) $(ECO_LEVEL_VARS)

# Picture of the used spares and their new wires on the final layout
ifeq ($(ECO_KIND),metal)
runs/$(ECO_NAME)_spares.png: $(ECO_DIR)/final/mauve_rmw.odb flow/metal_eco/picture.tcl
	ECO_DIR=$(ECO_DIR) PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 4 -exit flow/metal_eco/picture.tcl \
	  > $(ECO_DIR)/finish/picture.log 2>&1 || { tail -20 $(ECO_DIR)/finish/picture.log; exit 1; }
	@test -s $@ || { echo "picture: no picture written"; exit 1; }
	@test $$(stat -c %s $@) -lt 409600 || { echo "picture: $@ is over 400 KB"; exit 1; }
	@echo "picture: $@ ($$(( $$(stat -c %s $@) / 1024 )) KB)"
endif
