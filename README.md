# MAUVE-RMW

MAUVE-RMW is the compressed-tile read-modify-write unit of a GPU L2 slice. It takes partial writes into
losslessly compressed 8x8 RGBA8 framebuffer tiles, decodes the old tile, merges the write, encodes the
result and sends it to the data array with the tile's new compression state, one tile every 4 cycles.
It keeps the compression state of 8,192 tiles, replays jobs after a poisoned read return or a
data-array abort from its own journal, and has an AHB-Lite port for configuration and status. It is
one flat block, `mauve_rmw`, in ASAP7 at 1.1 GHz, with 17 SRAM macros.

<img src="runs/mauve_rmw_route.png" alt="Routed layout" width="320">

**Status: signed off.** The whole sign-off run on route-6 gave `SIGNOFF PASS` (28 checks passed,
the rest not applicable) and the project's own checks passed; `runs/signoff_route6.rst` has the report
lines and `runs/signoff.csv` the recorded figures. `signoff/pending` is empty. RTL is frozen (see below).

## Targets and results

Figures come from run route-6 (layout of commit `7c5e3c9`, bench of `222a80f`, built and judged by
`make signoff`), measured by the whole sign-off run and by the project's own checks (`make own-checks`).
Timing is at SS 0.63 V 100 C with 5% OCV for setup and at FF for hold. See `runs/runs.rst` for every run.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock | 1.1 GHz (0.909 ns) | setup slack +43.2 ps at SS | route-6, sign-off slack (36 of 36) |
| Hold, both corners | met | +9.3 ps at FF, both modes | route-6, sign-off slack |
| Power in the workload | | 153.7 mW at TT (estimate) | route-6, sign-off power |
| Throughput | 1 tile every 4 cycles | 4.0 cycles per tile | sign-off bench, `test=workload` |
| Latency, later west beat 0 to east beat 0 | at most 16 cycles | 16 cycles | sign-off bench, `test=workload` |
| Core clock insertion delay | at most 350 ps | 313 ps at SS, 210 ps at FF (latest sink) | route-6, own clock report |
| Skew, core flip-flops and 17 SRAM clock pins | at most 80 ps | 62 ps at SS, 55 ps at FF | route-6, own clock report |
| Hold buffers | at most 10% of cell area | 3.5% | route-6, own check |
| SLVT cells | at most 25% | 3.0% | route-6, own check |
| Utilization, as floorplanned | 48% | 48.05% | own check |
| Outline | 4:3 rectangle | 318.546 x 238.950 um | frozen in `flow/config.tcl` |
| Cells | plan 50,000, ceiling 100,000 logic cells | 83,017 after synthesis (22,033 registers) | sign-off `size` |
| Static IR drop | 3% per rail | 1.78% VDD, 1.36% VSS (estimate) | route-6, sign-off ir |
| Routing | M1 to M7 signals | 0 router violations | route-6, sign-off routing |
| LVS, DRC | no class beyond a stock block's | passed | route-6, sign-off lvs and drc |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 (27 of 30 with the bench of `c40ea43`) | sign-off mutants |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.3% of branches | sign-off coverage |

Macro power in the IR-drop and power figures comes from the fakeram Liberty views plus the
specification's per-macro figures, so those figures are estimates.

RTL freeze is declared at commit `bb2ea1a`: the RTL, the outline (318.546 x 238.950 um, 48.0% by the
plan's definition) and the pin placement are fixed. Later RTL changes need a reason from a report, a
review or a failing test. One change has been made since: `7f8bdce` writes the tag word's nibble by
constant indexes, because the mutant check's flattened netlist turned the run-time part-select into a
select that its simulator evaluates wrongly; synthesis gives the same cell count and layout.

## Using it

The specification is `doc/interface.rst`, the design plan `doc/plan.rst`. Also in `doc/`: the review
table, the protocol models, the verification plan and the project's own sign-off checks.

| Command | What it does |
|---|---|
| `make test` | what CI runs (about 14 minutes): sign-off of lock, design, bench, coverage and mutants; synthesis through placement with its checks; equivalence of the placed netlist with the RTL; early sign-off of the constraints; floorplan and scan targets |
| `make place` | synthesis, floorplan, SRAMs, pins, power grid, scan, placement |
| `make gds views` | clock tree, routing, ECO rounds, finish, GDS and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) in `build/flow/views/` |
| `make signoff` | every stage to GDS, then `signoff run signoff/mauve_rmw.toml` (options in `SIGNOFF_ARGS`), then the own checks |
| `make own-checks` | clock insertion and skew, clock slew, hold-buffer area, SLVT share, utilization, scan shift and the four-state reset run |
| `make model` | the Murphi protocol and pipeline models (outside CI; needs the rumur package) |

Tools: the project needs the `signoff` command, which is the sign-off. Synthesis, place and route,
simulation and equivalence run on the tools named in `tools/README.rst`, which also lists their versions
and which step each runs. OpenROAD draws the pictures and KLayout merges the GDS. `.ci/run` installs
what CI needs from Debian's packages.

Layout: `constraints/` (one SDC per mode, shared clock and port files), `flow/` (stage scripts and
settings), `rtl/`, `macros/` (behavioural SRAM and clock-gate models for simulation), `tb/`, `model/`
(reference model and Murphi models), `tests/`, `scripts/`, `signoff/`, `runs/`.
