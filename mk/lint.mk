# Strict read of the RTL
#
# The RTL is read by a strict SystemVerilog front end (slang, inside Yosys) against the Liberty views of the
# SRAMs and the clock-gate cell, so that an identifier used before its declaration, an implicit net or any
# other construct that the standard does not allow stops the read. Synthesis accepts some of them, so this
# read stands beside it. The check is run on a small bad case first, which must be rejected.

LINT_DIR := build/lint
LINT_YOSYS ?= yosys
LINT_LIBS := $(foreach sram,fakeram7_64x256 fakeram7_256x32 fakeram7_128x64,$(LIB_DIR)/$(sram).lib) \
  $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib*))

.PHONY: strict-read

strict-read:
	@mkdir -p $(LINT_DIR)
	@command -v $(LINT_YOSYS) > /dev/null || { echo "strict-read: FAIL, $(LINT_YOSYS) not found"; exit 1; }
	@test -n "$(word 4,$(LINT_LIBS))" || { echo "strict-read: FAIL, Liberty views missing"; exit 1; }
	@if $(LINT_YOSYS) -p "read_slang tests/cases/used_before_declared.sv --top used_before_declared" \
	    > $(LINT_DIR)/bad_case.log 2>&1; then \
	  echo "strict-read: FAIL, the bad case (a net used before its declaration) was accepted"; exit 1; fi
	@grep -q "used before its declaration" $(LINT_DIR)/bad_case.log || \
	  { echo "strict-read: FAIL, the bad case was rejected for another reason"; tail -5 $(LINT_DIR)/bad_case.log; exit 1; }
	@echo "strict-read: bad case rejected as expected"
	@$(LINT_YOSYS) -p "$(foreach lib,$(LINT_LIBS),read_liberty -lib $(lib); ) read_slang $(SYNTH_FILES) --top mauve_rmw" \
	    > $(LINT_DIR)/rtl.log 2>&1 || { grep -i "error" $(LINT_DIR)/rtl.log | head -20; echo "strict-read: FAIL"; exit 1; }
	@grep "Build succeeded: 0 errors, 0 warnings" $(LINT_DIR)/rtl.log > /dev/null || \
	  { grep -i "warning\|error" $(LINT_DIR)/rtl.log | head -20; echo "strict-read: FAIL, warnings or no verdict"; exit 1; }
	@echo "strict-read: PASS, $(words $(SYNTH_FILES)) RTL files read with 0 errors and 0 warnings"
