# Revision-3 bench on the frozen RTL

# The ECO's patched bench with route-8's RTL and file list, where the sign-off bench check must fail: at the ID
# read and in every revision-3 case. A case reports its own error count, since each stops alone.
ECO_FROZEN_BENCH = $(ECO_DIR)/frozen_bench
ECO_FROZEN_RTL ?= rtl
ECO_FROZEN_DESIGN ?= design.json
ECO_FROZEN_CASES ?= decode_map decode_sticky decode_meets decode_resets
ECO_FROZEN_ID ?= reads 524d5702, expected 524d5703

# Keep the patched design file but take the RTL list of another
define ECO_FROZEN_FILES
import json, sys
design = json.load(open(sys.argv[1]))
design["files"] = json.load(open(sys.argv[2]))["files"]
json.dump(design, open(sys.argv[3], "w"), indent=2)
endef
export ECO_FROZEN_FILES

.PHONY: eco2-bench-frozen

eco2-bench-frozen: $(ECO_DIR)/design.json
	@test -f $(ECO_TOML) || { echo "eco2-bench-frozen: FAIL $(ECO_TOML) is missing"; exit 1; }
	@rm -rf $(ECO_FROZEN_BENCH) && mkdir -p $(ECO_FROZEN_BENCH)
	@cp -r $(ECO_SRC) $(ECO_FROZEN_BENCH)/src && rm -rf $(ECO_FROZEN_BENCH)/src/rtl
	@cp -r $(ECO_FROZEN_RTL) $(ECO_FROZEN_BENCH)/src/rtl
	@python3 -c "$$ECO_FROZEN_FILES" $(ECO_SRC)/design.json $(ECO_FROZEN_DESIGN) $(ECO_FROZEN_BENCH)/src/design.json
	python3 scripts/eco/design_files.py $(ECO_FROZEN_BENCH)/src/design.json --relocate $(ECO_FROZEN_BENCH)/src \
	  > $(ECO_FROZEN_BENCH)/design.json
	@echo "eco2-bench-frozen: the $(ECO_NAME) bench on the RTL of $(ECO_FROZEN_RTL), which must fail"
	@signoff run $(ECO_TOML) -D eco=$(ECO_FROZEN_BENCH) --only design,bench --out $(ECO_FROZEN_BENCH)/out \
	  -j $(ECO_THREADS) > $(ECO_FROZEN_BENCH)/run.log 2>&1; status=$$?; \
	grep "^PASS\|^FAIL\|fail run" $(ECO_FROZEN_BENCH)/run.log | cut -c1-160; \
	logs="$$(ls $(ECO_FROZEN_BENCH)/out/bench/run.*.log 2>/dev/null)"; \
	if [ $$status -eq 0 ]; then echo "eco2-bench-frozen: FAIL the bench passed on the frozen RTL"; exit 1; fi; \
	grep -q "^PASS  design" $(ECO_FROZEN_BENCH)/run.log || { echo "eco2-bench-frozen: FAIL the design check did not pass"; exit 1; }; \
	grep -q "^FAIL  bench" $(ECO_FROZEN_BENCH)/run.log || { echo "eco2-bench-frozen: FAIL the bench check gave no verdict"; exit 1; }; \
	test -n "$$logs" || { echo "eco2-bench-frozen: FAIL no run logs in $(ECO_FROZEN_BENCH)/out/bench"; exit 1; }; \
	for case in $(ECO_FROZEN_CASES); do \
	  found=$$(grep -lE "\] case $$case: [1-9][0-9]* errors" $$logs | head -1); \
	  test -n "$$found" || { echo "eco2-bench-frozen: FAIL $$case does not fail"; exit 1; }; \
	  echo "eco2-bench-frozen: $$case fails in $$(basename $$found .log | cut -c5-)"; \
	done; \
	grep -q "ID.* $(ECO_FROZEN_ID)" $$logs || { echo "eco2-bench-frozen: FAIL the ID read did not fail"; exit 1; }; \
	echo "eco2-bench-frozen: PASS the bench fails on the frozen RTL at the ID read and in every revision-3 case"
