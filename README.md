# MAUVE-RMW

MAUVE-RMW is the compressed-tile read-modify-write unit of a GPU L2 slice. It takes partial writes into
losslessly compressed 8x8 RGBA8 framebuffer tiles, decodes the old tile, merges the write, encodes the
result and sends it to the data array with the tile's new compression state, one tile every 4 cycles.
It keeps the compression state of 8,192 tiles, replays jobs after a poisoned read return or a
data-array abort from its own journal, and has an AHB-Lite port for configuration and status. It is
one flat block, `mauve_rmw`, in ASAP7 at 1.1 GHz, with 17 SRAM macros.

<img src="runs/mauve_rmw_route.png" alt="Routed layout" width="320">

**Status: not signed off.** RTL is frozen (see below). No whole sign-off run has yet passed on one
layout; the open items are listed in `signoff/pending` and under Results.

## Targets and results

Figures come from run route-3 (the frozen RTL, commit `bb2ea1a`, `make place` then the back-end stages),
measured by the flow's reports, and from the sign-off bench. Timing is at SS 0.63 V
100 C with 5% OCV for setup and at FF for hold. See `runs/runs.rst` for every run.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock | 1.1 GHz (0.909 ns) | setup slack +31.0 ps at SS | route-3, sign-off slack (passed 36 of 36) |
| Hold, both corners | met | +10.4 ps at FF, both modes | route-3, sign-off slack |
| Throughput | 1 tile every 4 cycles | 4.0 cycles per tile | sign-off bench, `test=workload` |
| Latency, later west beat 0 to east beat 0 | at most 16 cycles | 16 cycles | sign-off bench, `test=workload` |
| Core clock insertion delay | at most 350 ps | 269 ps at SS, 181 ps at FF (mean) | route-3, flow report |
| Skew, core flip-flops and 17 SRAM clock pins | at most 80 ps | 62 ps at SS, 44 ps at FF | route-3, flow report |
| Hold buffers | at most 10% of cell area | 3.1% | route-3, flow report |
| SLVT cells | at most 25% | 1.0% | route-3, flow report |
| Utilization, as floorplanned | 48% | 48.0% | own check on the scan netlist |
| Outline | 4:3 rectangle | 318.546 x 238.950 um | frozen in `flow/config.tcl` |
| Cells | plan 50,000, ceiling 100,000 logic cells | 82,537 after synthesis | sign-off `size` passed |
| Routing | M1 to M7 signals | 0 router violations | route-3 |
| Static IR drop | 3% per rail | not yet measured | open |
| LVS | no class beyond a stock block's | passed | route-3, sign-off lvs (partial run) |
| DRC | no class beyond a stock block's | 297 M6.W.2 markers from the power grid; fix in, not yet re-run | sign-off drc, whole run |

The whole sign-off run read a layout that a second flow run rewrote while it read it, so its layout
checks are void; it passed lock, design, size, placement, equivalence, bench, coverage, RTL comparison,
gate-level simulation, grid, parasitics, slack and corners. Its crossing list and the unread AHB-Lite
address bits have since been entered in `signoff/mauve_rmw.toml`. A partial run on route-3 alone
passed routing, LVS, slack and electrical. The mutant check fails because the bench's workload run
fails on the RTL as Yosys reads it, and the equivalence proof of the placed netlist in CI ends
undecided; both stand in `signoff/pending`. `runs/signoff_first.rst` has the report lines.

RTL freeze is declared at commit `bb2ea1a`: the RTL, the outline (318.546 x 238.950 um, 48.0% by the
plan's definition) and the pin placement are fixed. Later RTL changes need a reason from a report, a
review or a failing test.

## Using it

The specification is `doc/interface.rst`, the design plan `doc/plan.rst`. Also in `doc/`: the review
table, the protocol models, the verification plan and the project's own sign-off checks.

| Command | What it does |
|---|---|
| `make test` | what CI runs: sign-off of lock, design, bench, coverage and mutants; synthesis through placement with its checks; equivalence of the placed netlist; early sign-off of the constraints; floorplan and scan targets |
| `make place` | synthesis, floorplan, SRAMs, pins, power grid, scan, placement |
| `make gds views` | clock tree, routing, ECO rounds, finish, GDS and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) in `build/flow/views/` |
| `make signoff` | every stage to GDS, then `signoff run signoff/mauve_rmw.toml`, then the own checks |
| `make own-checks` | clock insertion and skew, clock slew, hold-buffer area, SLVT share, utilization, scan shift and the four-state reset run |
| `make model` | the Murphi protocol and pipeline models (outside CI; needs the rumur package) |

Tools: the project needs the `signoff` command, which is the sign-off. Synthesis, place and route,
simulation and equivalence run on the tools named in `tools/README.rst`, which also lists their versions
and which step each runs. OpenROAD draws the pictures and KLayout merges the GDS. `.ci/run` installs
what CI needs from Debian's packages.

Layout: `constraints/` (one SDC per mode, shared clock and port files), `flow/` (stage scripts and
settings), `rtl/`, `macros/` (behavioural SRAM and clock-gate models for simulation), `tb/`, `model/`
(reference model and Murphi models), `tests/`, `scripts/`, `signoff/`, `runs/`.
