# Mask comparison of the ECO's GDS with the start's

MASK_START ?= $(FLOW)/final/mauve_rmw.gds
MASK_ECO ?= $(ECO_DIR)/final/mauve_rmw.gds
MASK_DIR ?= $(ECO_DIR)/masks
MASK_JOBS ?= 4
MASK_KLAYOUT := $(FLOW_HOME)/platforms/asap7/KLayout
MASK_DIFF = $(PYTHON_EXE) scripts/eco/mask_diff.py --lyp $(MASK_KLAYOUT)/asap7.lyp --lyt $(MASK_KLAYOUT)/asap7.lyt \
  --jobs $(MASK_JOBS)

.PHONY: eco-masks eco-masks-selftest

# Neither GDS is a prerequisite, so a missing one fails the comparison instead of starting a build
eco-masks:
	$(MASK_DIFF) $(MASK_START) $(MASK_ECO) --out $(MASK_DIR)

# A moved cell and an unchanged copy must fail; the copy passes once it is allowed
MASK_BAD = $(MASK_DIR)/selftest

eco-masks-selftest:
	@mkdir -p $(MASK_BAD)
	$(PYTHON_EXE) tests/cases/move_cell.py $(MASK_START) $(MASK_BAD)/moved_cell.gds
	scripts/signoff/expect_fail.sh eco-masks "mask_diff: FAIL base layers differ" $(MASK_BAD)/moved_cell.log \
	  $(MASK_DIFF) $(MASK_START) $(MASK_BAD)/moved_cell.gds --out $(MASK_BAD)/moved_cell
	@rm -f $(MASK_BAD)/moved_cell.gds
	scripts/signoff/expect_fail.sh eco-masks "mask_diff: FAIL the files are identical" $(MASK_BAD)/identical.log \
	  $(MASK_DIFF) $(MASK_START) $(MASK_START) --out $(MASK_BAD)/identical
	@echo "eco-masks-selftest: an unchanged copy with --allow-identical, expected to pass"
	@$(MASK_DIFF) $(MASK_START) $(MASK_START) --allow-identical --out $(MASK_BAD)/allowed > $(MASK_BAD)/allowed.log 2>&1 \
	  || { tail -20 $(MASK_BAD)/allowed.log; echo "eco-masks-selftest: FAIL an allowed unchanged copy failed"; exit 1; }
	@grep "^mask_diff: PASS" $(MASK_BAD)/allowed.log
	@echo "eco-masks-selftest: PASS the comparison failed on each bad input and passed the allowed copy"
