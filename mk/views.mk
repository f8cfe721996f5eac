# Hand-off views of the routed block

# Layout level: the flow's build by default, or an ECO of it in its own folder. FLOW stays the flow's build,
# whose rules would otherwise build inside the ECO folder.
LEVEL ?= mauve_rmw
LAYOUT_DIR ?= $(FLOW)
LAYOUT_FINAL = $(LAYOUT_DIR)/final
LEVEL_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

VIEW_DIR := $(LAYOUT_DIR)/views
VIEW_WORK := $(VIEW_DIR)/work
VIEW_MODES := func shift
VIEW_CORNERS := slow typical fast
VIEW_THREADS ?= 4
VIEW_INPUTS := $(LAYOUT_FINAL)/mauve_rmw.odb flow/views.tcl flow/config.tcl flow/backend_config.tcl
VIEW_SDC := $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/mauve_rmw_$(mode).sdc)
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/mauve_rmw_$(mode)_$(corner).lib))
VIEW_SPEF := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/mauve_rmw_$(corner).spef)
VIEW_FILES := $(VIEW_DIR)/mauve_rmw.lef $(VIEW_DIR)/mauve_rmw.v $(VIEW_DIR)/mauve_rmw.gds $(VIEW_SDC) $(VIEW_LIBS) $(VIEW_SPEF)
VIEW_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/$(notdir $(shell sed -n 's/^set tech_lef //p' flow/config.tcl))

.PHONY: views check-models check-abstract-access

# Cap the router's sessions at the views' thread count, since other runs share the machine
VIEW_SESSION = $(shell echo '$(PNR_SESSION)' | sed -E 's/-threads [0-9]+/-threads $(VIEW_THREADS)/')
view_env = FLOW_DIR=$(LAYOUT_DIR) BACKEND_DIR=$(LAYOUT_DIR) THREADS=$(VIEW_THREADS)

# One session a view, with its log and time
define view_session
	@mkdir -p $(VIEW_WORK)
	@echo "views: $(1) started"
	@start=$$(date +%s); \
	$(view_env) VIEW=$(1) $(VIEW_SESSION) flow/views.tcl > $(VIEW_WORK)/$(1).log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/$(1).log; echo "views: $(1) failed"; exit 1; }; \
	echo "views: $(1) done in $$(( $$(date +%s) - start )) s" | tee $(VIEW_WORK)/$(1).time
endef

# Every view written and not empty, then the folder
views: $(VIEW_FILES)
	@missing=0; for file in $(VIEW_FILES); do \
	  test -s $$file || { echo "views: FAIL $$file is missing or empty"; missing=1; }; \
	done; test $$missing -eq 0
	@ls -l $(VIEW_DIR)
	@echo "views: $(words $(VIEW_FILES)) files written"

# Abstract: the writer's pins and blocks, then the supply pins and grid shapes on M8 to M9
$(VIEW_WORK)/occupied.lef $(VIEW_WORK)/grid_shapes.txt &: $(VIEW_INPUTS)
	$(call view_session,abstract)

# The abstract is checked against the final DEF before it replaces the last one
$(VIEW_DIR)/mauve_rmw.lef: $(VIEW_WORK)/occupied.lef $(VIEW_WORK)/grid_shapes.txt scripts/views/abstract_lef.py \
  scripts/views/check_abstract.py
	$(PYTHON_EXE) scripts/views/abstract_lef.py --occupied $(VIEW_WORK)/occupied.lef --grid $(VIEW_WORK)/grid_shapes.txt \
	  --def $(LAYOUT_FINAL)/mauve_rmw.def --tech-lef $(VIEW_TECH_LEF) --out $(VIEW_WORK)/mauve_rmw.lef
	$(PYTHON_EXE) scripts/views/check_abstract.py --lef $(VIEW_WORK)/mauve_rmw.lef --def $(LAYOUT_FINAL)/mauve_rmw.def \
	  --tech-lef $(VIEW_TECH_LEF)
	mv $(VIEW_WORK)/mauve_rmw.lef $@

# Constraints of each mode as written by the session, and its timing model at each corner on the views' parasitics
$(VIEW_SDC): $(VIEW_DIR)/mauve_rmw_%.sdc: $(VIEW_INPUTS) $(VIEW_DIR)/mauve_rmw_slow.spef $(MODE_SDC) $(SHARED_SDC)
	$(call view_session,$*)

$(VIEW_LIBS): $(VIEW_DIR)/mauve_rmw_%.lib: $(VIEW_INPUTS) $(VIEW_SPEF) $(MODE_SDC) $(SHARED_SDC)
	$(call view_session,$*)

# Parasitics as sign-off extracts them, from the final DEF with OpenROAD. The flow's own SPEF in the final
# folder is the router's extraction and is not handed off.
$(VIEW_SPEF) &: $(LAYOUT_FINAL)/mauve_rmw.odb scripts/views/write_spef.tcl flow/config.tcl flow/backend_config.tcl
	@mkdir -p $(VIEW_WORK)/spef
	@echo "views: parasitics started"
	@start=$$(date +%s); \
	LAYOUT_DEF=$(LAYOUT_FINAL)/mauve_rmw.def SPEF_DIR=$(VIEW_WORK)/spef \
	  $(OPENROAD) -no_init -no_splash -threads $(VIEW_THREADS) -exit scripts/views/write_spef.tcl > $(VIEW_WORK)/spef.log 2>&1 \
	  || { tail -20 $(VIEW_WORK)/spef.log; echo "views: parasitics failed"; exit 1; }; \
	echo "views: parasitics done in $$(( $$(date +%s) - start )) s" | tee $(VIEW_WORK)/spef.time
	@for corner in $(VIEW_CORNERS); do mv $(VIEW_WORK)/spef/mauve_rmw_$$corner.spef $(VIEW_DIR)/; done

# Netlist and GDS as the last stages wrote them
$(VIEW_DIR)/mauve_rmw.v: $(LAYOUT_FINAL)/mauve_rmw.odb
	@mkdir -p $(@D)
	cp $(LAYOUT_FINAL)/mauve_rmw.v $@

$(VIEW_DIR)/mauve_rmw.gds: $(LAYOUT_FINAL)/mauve_rmw.gds
	@mkdir -p $(@D)
	cp $< $@

# Timing models against the flat block at the slow and fast corners. An optimistic model hides a miss at
# the chip, so that side is held to 5 ps, which covers the tables' interpolation (under 1 ps on route-6) and
# is far below the 25 to 30 ps that a port driver or a missing derate puts into an arc. A pessimistic model
# only costs the chip margin. The model writer's delay calculator gives some cells' early delays up to
# 21 ps shorter than the sign-off timer does, which makes a hold arc pessimistic by as much, so that side
# is held to 25 ps.
OPENROAD ?= openroad
MODEL_CHECK_CORNERS := slow fast
MODEL_CHECK_THREADS ?= 4
MODEL_TOLERANCE_PS ?= 5
MODEL_PESSIMISTIC_PS ?= 25
MODEL_CHECK_PORTS := wr_data rr_data da_abort hsel hwdata scan_in dw_data tu_state rmw_ready hrdata scan_out
MODEL_FLAT := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(MODEL_CHECK_CORNERS),$(VIEW_WORK)/flat_$(mode)_$(corner).txt))
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))
CORNER_slow := SS
CORNER_fast := FF

$(MODEL_FLAT): $(VIEW_WORK)/flat_%.txt: $(LAYOUT_FINAL)/mauve_rmw.odb $(VIEW_SPEF) scripts/views/flat_ports.tcl \
  scripts/signoff/read_layout.tcl $(MODE_SDC) $(SHARED_SDC)
	@mkdir -p $(@D)
	@echo "check-models: flat timing of $(call flat_mode,$*) at $(call flat_corner,$*)"
	@CHECK_MODE=$(call flat_mode,$*) CHECK_CORNER=$(CORNER_$(call flat_corner,$*)) CHECK_DEF=$(LAYOUT_FINAL)/mauve_rmw.def \
	  CHECK_SDC=constraints/mauve_rmw_$(call flat_mode,$*).sdc CHECK_SPEF=$(VIEW_DIR)/mauve_rmw_$(call flat_corner,$*).spef \
	  FLAT_PORTS="$(MODEL_CHECK_PORTS)" FLAT_PORTS_OUT=$@.new \
	  $(OPENROAD) -no_init -no_splash -threads $(MODEL_CHECK_THREADS) -exit scripts/views/flat_ports.tcl > $(VIEW_WORK)/flat_$*.log 2>&1 \
	  || { grep -v "STA-1010\|STA-1212" $(VIEW_WORK)/flat_$*.log | tail -20; exit 1; }
	@mv $@.new $@

check-models: $(MODEL_FLAT) $(VIEW_SDC) $(VIEW_LIBS) scripts/views/model_check.py scripts/views/liberty.py
	$(PYTHON_EXE) scripts/views/model_check.py --views $(VIEW_DIR) --flat $(VIEW_WORK) --modes $(VIEW_MODES) \
	  --corners $(MODEL_CHECK_CORNERS) --tolerance $(MODEL_TOLERANCE_PS) \
	  --pessimistic-tolerance $(MODEL_PESSIMISTIC_PS) --report $(VIEW_DIR)/model_check.rpt

# A test top reaches every pin of an abstract: a register beside each pin, routed on M2 to M7 by the router,
# whose counts must show every pin with an access point, every net routed and no violation. The router
# lets a wire onto a pin that lies under an obstruction, so the routes are also checked against the
# abstract's obstructions, as a chip router that honours them would see them.
ACCESS_LEF ?= $(VIEW_DIR)/mauve_rmw.lef
ACCESS_DIR ?= $(VIEW_DIR)/access

check-abstract-access: $(ACCESS_LEF) scripts/views/abstract_top.py scripts/views/check_abstract.py flow/abstract_top.tcl
	@mkdir -p $(ACCESS_DIR)
	$(PYTHON_EXE) scripts/views/abstract_top.py verilog --lef $(ACCESS_LEF) --out $(ACCESS_DIR)/abstract_top.v
	@echo "check-abstract-access: routing the test top of $(ACCESS_LEF)"
	@rm -f $(ACCESS_DIR)/abstract_top.def
	@status=0; start=$$(date +%s); \
	ACCESS_LEF=$(ACCESS_LEF) ACCESS_VERILOG=$(ACCESS_DIR)/abstract_top.v ACCESS_DIR=$(ACCESS_DIR) \
	  $(VIEW_SESSION) flow/abstract_top.tcl > $(ACCESS_DIR)/route.log 2>&1 || status=1; \
	grep "^access:" $(ACCESS_DIR)/route.log || tail -20 $(ACCESS_DIR)/route.log; \
	echo "check-abstract-access: routed in $$(( $$(date +%s) - start )) s (log $(ACCESS_DIR)/route.log)"; \
	$(PYTHON_EXE) scripts/views/abstract_top.py check --lef $(ACCESS_LEF) --def $(ACCESS_DIR)/abstract_top.def \
	  --tech-lef $(VIEW_TECH_LEF) || status=1; \
	if [ $$status -ne 0 ]; then echo "check-abstract-access: FAIL $(ACCESS_LEF)"; exit 1; fi; \
	echo "check-abstract-access: PASS $(ACCESS_LEF)"
