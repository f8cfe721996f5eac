# Testbench runs on the simulator

BENCH_SIM_DIR := build/bench_sim
BENCH_SIM_JOBS ?= 4
BENCH_SIM_TIMEOUT_S ?= 900

.PHONY: bench-sim

# Write the file list and one command file per plusargs entry of design.json. The bench and the RTL carry
# no time unit, so the list starts with the bench's own (1ns/1ps unless design.json names another). The
# simulator's seed is the run's +seed, else 1, and +period_ns of the first clock goes last, as in sign-off.
define BENCH_SIM_SETUP
import json, os, shlex, sys
simulator, folder, timeout = sys.argv[1:4]
design = json.load(open("design.json"))
bench = design["bench"]
with open(f"{folder}/timescale.sv", "w") as out:
    out.write(f"`timescale {bench.get('timescale') or '1ns/1ps'}\n")
macros = sorted(f"macros/{name}" for name in os.listdir("macros") if name.endswith(".sv"))
with open(f"{folder}/files.f", "w") as out:
    out.write("\n".join([f"{folder}/timescale.sv"] + macros + design["files"] + bench["files"]) + "\n")
period = design["clocks"][0]["period_ns"]
for number, plusargs in enumerate(bench["plusargs"], 1):
    words = plusargs.split()
    seed = next((word.split("=", 1)[1] for word in words if word.startswith("+seed=")), "1")
    name = ",".join(word.lstrip("+") for word in words)
    command = (f"timeout {timeout} {simulator} -f {folder}/files.f --top {bench['top']} --seed {seed} "
               f"{plusargs} +period_ns={period}")
    with open(f"{folder}/runs/{number:02d}.cmd", "w") as out:
        out.write(f"# {name}\n{command}\n")
    print(f"{folder}/runs/{number:02d}.cmd")
endef
export BENCH_SIM_SETUP

# Run one command file and print its verdict. A run passes when the simulator exits 0 and the log ends
# with BENCH PASS and holds no BENCH FAIL.
define BENCH_SIM_RUN
run=$${1%.cmd}; name=$$(head -1 $$1 | cut -c3-); start=$$(date +%s)
sh $$1 > $$run.log 2>&1; status=$$?
seconds=$$(( $$(date +%s) - start ))
last=$$(grep -v '^\s*$$' $$run.log | tail -1)
if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$run.log; then
  echo "PASS $$name ($$seconds s)" | tee $$run.verdict
else
  case $$status in 0) why="$$last";; 124) why="time-out after $$seconds s";; *) why="exit $$status: $$last";; esac
  echo "FAIL $$name ($$seconds s) $$why" | tee $$run.verdict
fi
endef
export BENCH_SIM_RUN

# Every run of the bench, four at a time, failing if any run fails or does not run
bench-sim:
	@test -n "$(SIM)" || { echo "bench-sim: FAIL no simulator (SIM is not set)"; exit 1; }
	@rm -rf $(BENCH_SIM_DIR) && mkdir -p $(BENCH_SIM_DIR)/runs
	@python3 -c "$$BENCH_SIM_SETUP" '$(SIM)' $(BENCH_SIM_DIR) $(BENCH_SIM_TIMEOUT_S) > $(BENCH_SIM_DIR)/runs.txt \
	  || { echo "bench-sim: FAIL cannot read the bench of design.json"; exit 1; }
	@echo "bench-sim: $$(wc -l < $(BENCH_SIM_DIR)/runs.txt) runs, logs in $(BENCH_SIM_DIR)/runs"
	@xargs -P $(BENCH_SIM_JOBS) -n 1 sh -c "$$BENCH_SIM_RUN" run < $(BENCH_SIM_DIR)/runs.txt
	@runs=$$(wc -l < $(BENCH_SIM_DIR)/runs.txt); \
	passed=$$(cat $(BENCH_SIM_DIR)/runs/*.verdict 2>/dev/null | grep -c "^PASS"); \
	echo "bench-sim: $$passed passed, $$(( runs - passed )) failed"; \
	for verdict in $(BENCH_SIM_DIR)/runs/*.verdict; do grep "^FAIL" $$verdict; done; \
	test "$$runs" -gt 0 && test "$$passed" -eq "$$runs"
