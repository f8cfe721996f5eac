# Joint input switching

# Layout, parasitics of the slow and fast corners, and the output folder. With SIGNOFF_RUN set to a sign-off
# run folder, the parasitics default to that run's own, and the summary compares the slacks with its timing.
LAYOUT_DEF ?= $(FLOW)/final/mauve_rmw.def
SIGNOFF_RUN ?=
SPEF_SLOW ?= $(if $(SIGNOFF_RUN),$(SIGNOFF_RUN)/parasitics/SS.spef)
SPEF_FAST ?= $(if $(SIGNOFF_RUN),$(SIGNOFF_RUN)/parasitics/FF.spef)
OUT ?= build/joint

JOINT_CASES := FF_func FF_shift SS_func SS_shift
JOINT_TABLES := $(foreach case,$(JOINT_CASES),$(OUT)/$(case).tsv)
JOINT_SPEF_SS = $(SPEF_SLOW)
JOINT_SPEF_FF = $(SPEF_FAST)

.PHONY: joint-switching joint-switching-inputs

# Two sessions at a time, each on four threads
joint-switching: joint-switching-inputs
	@mkdir -p $(OUT)
	@echo "joint-switching: $(LAYOUT_DEF) into $(OUT)"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 2 $(JOINT_TABLES) || exit 1; \
	echo "joint-switching: four sessions done in $$(( $$(date +%s) - start )) s"
	python3 scripts/joint_summary.py --dir $(OUT) $(if $(SIGNOFF_RUN),--signoff-timing $(SIGNOFF_RUN)/timing)

joint-switching-inputs:
	@for file in "$(LAYOUT_DEF)" "$(SPEF_SLOW)" "$(SPEF_FAST)"; do \
	  test -n "$$file" || { echo "joint-switching: FAIL set LAYOUT_DEF, and SPEF_SLOW and SPEF_FAST or SIGNOFF_RUN"; exit 1; }; \
	  test -r "$$file" || { echo "joint-switching: FAIL cannot read $$file"; exit 1; }; \
	done

# One corner and mode a session, one input at a time and joint. The sessions always run again, because the
# layout and parasitics may be targets of the flow, which must not be rebuilt from here.
define joint_case
$(OUT)/$(1)_$(2).tsv: FORCE
	@mkdir -p $$(@D) && rm -f $$@
	@echo "joint-switching: $(1) $(2) started"
	@start=$$$$(date +%s); \
	JOINT_CORNER=$(1) JOINT_MODE=$(2) JOINT_DEF=$(LAYOUT_DEF) JOINT_SDC=constraints/mauve_rmw_$(2).sdc \
	  JOINT_SPEF=$$(JOINT_SPEF_$(1)) JOINT_OUT=$$@ JOINT_THREADS=4 \
	  $$(PNR_SESSION) tools/joint_switching.tcl > $(OUT)/$(1)_$(2).log 2>&1 \
	  || { tail -20 $(OUT)/$(1)_$(2).log; echo "joint-switching: $(1) $(2) failed"; exit 1; }; \
	echo "joint-switching: $(1) $(2) done in $$$$(( $$$$(date +%s) - start )) s"
endef
$(foreach case,$(JOINT_CASES),$(eval $(call joint_case,$(word 1,$(subst _, ,$(case))),$(word 2,$(subst _, ,$(case))))))
