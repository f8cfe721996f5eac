# Back-end stages: clock tree, routing, timing repair on the routes, fill and GDS

PYTHON_EXE ?= python3
BACKEND_THREADS ?= 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
backend_env = FLOW_DIR=$(FLOW) BACKEND_DIR=$(FLOW) THREADS=$(BACKEND_THREADS)

.PHONY: cts route eco finish gds route-picture spares-picture

# Final files for the project's own sign-off checks
CHECK_FINAL_DEF := $(FLOW)/final/mauve_rmw.def
CHECK_NETLIST := $(FLOW)/final/mauve_rmw.v
CHECK_SPEF_SS := $(FLOW)/final/mauve_rmw_slow.spef
CHECK_SPEF_TT := $(FLOW)/final/mauve_rmw_typical.spef
CHECK_SPEF_FF := $(FLOW)/final/mauve_rmw_fast.spef

# Content stamps of each stage's scripts and of its sections of the settings
backend_sections = awk '/^\# /{keep = 0} /^\# ($(subst $(space),|,$(1)))/{keep = 1} keep' flow/backend_config.tcl
BACKEND_COMMON := flow/backend_open.tcl tools/backend_hooks.tcl $(LAYOUT_SDC)
HASH_cts := flow/cts.tcl flow/clock_arrivals.tcl
HASH_route := flow/route.tcl
HASH_eco := flow/eco.tcl flow/clock_arrivals.tcl
HASH_finish := flow/finish.tcl flow/clock_arrivals.tcl
BACKEND_SECTIONS_cts := Ports Clocks Repair
BACKEND_SECTIONS_route := Repair Routing
BACKEND_SECTIONS_eco := Clocks Repair Routing Eco Finish
BACKEND_SECTIONS_finish := Finish

define backend_stamp
$(FLOW)/hash/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(HASH_$(1)) $(BACKEND_COMMON); $$(call config_sections,Platform Routing Placement); \
	  $$(call backend_sections,Corners $(BACKEND_SECTIONS_$(1))); } > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef
$(foreach stage,cts route eco finish,$(eval $(call backend_stamp,$(stage))))

# Clock tree and timing repair on the placement
cts: $(FLOW)/cts/cts.odb

$(FLOW)/cts/cts.odb: $(FLOW)/place/place.odb $(FLOW)/hash/cts.sha
	$(call run_stage,cts,$(backend_env) PLACE_DB=$<,cts)
	@grep -h "^clk \|WNS\|cells," $(FLOW)/cts/cts.log

# Global route, repair on its wires, detailed route
route: $(FLOW)/route/route.odb

$(FLOW)/route/route.odb: $(FLOW)/cts/cts.odb $(FLOW)/hash/route.sha
	$(call run_stage,route,$(backend_env),route)
	@grep -h "WNS\|violations\|cells," $(FLOW)/route/route.log

# Repair of the last misses on extracted wires
eco: $(FLOW)/eco/eco.odb

$(FLOW)/eco/eco.odb: $(FLOW)/route/route.odb $(FLOW)/hash/eco.sha
	$(call run_stage,eco,$(backend_env),eco)
	@grep -h "WNS\|violations\|cells," $(FLOW)/eco/eco.log

# Fill, final database, netlist and parasitics for each corner
finish: $(FLOW)/final/mauve_rmw.odb

$(FLOW)/final/mauve_rmw.odb: $(FLOW)/eco/eco.odb $(FLOW)/hash/finish.sha
	$(call run_stage,final,$(backend_env),finish)
	@grep -h "^clk \|WNS\|cells," $(FLOW)/final/final.log

# GDS from the final DEF and the cells' layouts; the SRAMs have no layout in the kit and stay black boxes
gds: $(FLOW)/final/mauve_rmw.gds

$(FLOW)/final/mauve_rmw.gds: $(FLOW)/final/mauve_rmw.odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(FLOW)/final/mauve_rmw.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach sram,fakeram7_64x256 fakeram7_256x32 fakeram7_128x64,--lef $(PLATFORM_DIR)/lef/$(sram).lef) \
	  $(foreach vt,R L SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --allow-empty 'fakeram7_*' --top mauve_rmw --out $@ > $(FLOW)/final/gds.log 2>&1 \
	  || { tail -20 $(FLOW)/final/gds.log; exit 1; }
	@tail -1 $(FLOW)/final/gds.log

# Picture of the routed design
route-picture: runs/mauve_rmw_route.png

runs/mauve_rmw_route.png: $(FLOW)/final/mauve_rmw.odb flow/route_picture.tcl
	BACKEND_DIR=$(FLOW) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/route_picture.tcl > $(FLOW)/final/picture.log 2>&1 \
	  || { tail -20 $(FLOW)/final/picture.log; exit 1; }
	@echo "picture: $@"

# Picture of the spare clusters on the routed design
spares-picture: runs/mauve_rmw_spares.png

runs/mauve_rmw_spares.png: $(FLOW)/final/mauve_rmw.odb scripts/spares/picture.py
	$(PYTHON_EXE) scripts/spares/picture.py $(FLOW)/final/mauve_rmw.def $@
