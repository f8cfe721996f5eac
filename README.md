# MAUVE-RMW

MAUVE-RMW is the compressed-tile read-modify-write unit of a GPU L2 slice. It takes partial writes into
losslessly compressed 8x8 RGBA8 framebuffer tiles, decodes the old tile, merges the write, encodes the
result and sends it to the data array with the tile's new compression state, one tile every 4 cycles.
It keeps the compression state of 8,192 tiles, replays jobs after a poisoned read return or a
data-array abort from its own journal, and has an AHB-Lite port for configuration and status. It is
one flat block, `mauve_rmw`, in ASAP7 at 1.1 GHz, with 17 SRAM macros.

<img src="runs/mauve_rmw_route.png" alt="Routed layout" width="360">

Routed layout of route-7: the SRAMs (green) in a north and a south row, the datapath band of standard
cells (grey) running west to east between them, the pin markers on the west, east and south edges with
the port nets, and the clock trunk from the `clk` pin at the middle of the south edge (wires on M4 to M7). Release 1.1 changes about 700 cells of it
in the south, east of the middle, which `runs/eco1_layout.png` shows with the ECO's rerouted nets.

**Release 1.1.** The released design is revision 2 (ID 0x524D5702), the counter-clear ECO of route-7:
COMMAND bit 1 CNT_CLEAR clears the four event counters without a core reset, and STATUS bit 7
CLEAR_BUSY says when the counters read from the clear (`doc/interface.rst`, Counter clear). The RTL of
1.0.1 stays frozen, and the change is a scripted ECO on route-7's routed database (`make eco1`), with
its RTL, bench and model changes as patches in `eco/`. One `make signoff SIGNOFF_ARGS="--record"` from a clean checkout of commit `4153cab` rebuilt both levels and gave `SIGNOFF PASS` for `mauve_rmw` (route-7, 28 checks passed) and for `mauve_rmw_eco1` (the ECO, 29 passed, frozen included), and own checks PASS on both layouts, in 3 h 3 min (`runs/signoff_eco1.rst`). The rebuilt route-7 has the final DEF and netlist of 1.0.1 byte for byte. `signoff/pending` is empty.

## Targets and results

Figures come from the ECO level `mauve_rmw_eco1`, the layout that `make eco1` builds from route-7, as
measured by that whole sign-off run (`mauve_rmw_eco1`, commit `4153cab`) and by the project's own checks in it. Timing is at SS 0.63 V 100 C with 5% OCV for
setup and at FF for hold. The own checks read the parasitics as sign-off extracts them. See
`runs/runs.rst` for every run and `runs/eco1.rst` for the ECO.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock | 1.1 GHz (0.909 ns) | setup slack +23.3 ps at SS (counter carry path of the ECO) | eco1, sign-off slack |
| Hold, both corners | met | +6.0 ps at FF, both modes (`hresetn` into the new acknowledge synchronizer) | eco1, sign-off slack |
| Throughput | 1 tile every 4 cycles | 4.0 cycles per tile | sign-off bench, `test=workload` |
| Latency, later west beat 0 to east beat 0 | at most 16 cycles | 16 cycles | sign-off bench, `test=workload` |
| Core clock insertion delay | at most 350 ps | 331.2 ps at SS, 223.6 ps at FF (latest sink, late arrival, with the port driver that the constraints assume) | eco1, own clock report |
| Skew, core flip-flops and 17 SRAM clock pins | at most 80 ps | 64.5 ps at SS, 47.0 ps at FF | eco1, own clock report |
| Clock-path transition | 80 ps (derived in the plan) | 68.5 ps at SS, both modes | eco1, own clock-slew check |
| SRAM clock lead over its flip-flops | 0 to 30 ps at SS (plan) | 18.6 to 35.2 ps at SS, four over (`u_jd_ram[1]` 30.9, `u_mb_ram[1]` 34.1, `[5]` 32.8, `[6]` 35.2); 12.9 to 23.2 ps at FF; hold into every SRAM +15.4 ps or more at FF | eco1, `make macro-report` |
| Hold buffers | at most 10% of cell area | 3.07% | eco1, own check |
| SLVT cells | at most 25% | 2.43% | eco1, own check |
| Utilization, as floorplanned | 48% | 48.05% (route-7's floorplan, which the ECO keeps) | own check |
| Outline | 4:3 rectangle, frozen | 318.546 x 238.950 um (76,117 um2) | sign-off goals and frozen |
| ECO: cells added, removed, moved | at most 800, 520, 15 (derived from the patch) | 705, 457, 1 | eco1, sign-off frozen |
| ECO: nets rerouted | at most 1,800 (derived from the patch) | 1,623 | eco1, sign-off frozen |
| Static IR drop | 3% per rail | 2.52% VDD, 2.38% VSS (estimate), checkerboard bump map | eco1, sign-off ir |
| Power in the workload | | 154.0 mW at TT (estimate) | eco1, sign-off power |
| Cells | plan 50,000, ceiling 100,000 logic cells | 83,978 after synthesis of the patched RTL | sign-off size |
| Routing | M1 to M7 signals | 0 router violations, M8 and M9 unchanged | eco1, sign-off routing and frozen |
| LVS, DRC | no class beyond a stock block's | passed | eco1, sign-off lvs and drc |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | eco1, sign-off mutants |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.3% of branches | eco1, sign-off coverage |
| Timing models against flat timing, every bit | own bound: 5 ps optimistic, 25 ps pessimistic | largest 22.6 ps, pessimistic (`hsel` hold at SS) | eco1, `make check-models-eco1` |
| Abstract pin access | every signal pin reachable on its layer | 1,812 of 1,812 pins | eco1, `make views-eco1`, `make check-abstract-access-eco1` |

Power, IR drop and every SRAM path rest on the fakeram Liberty views, which hold one typical corner,
so those figures are estimates.

## Release notes, 1.1

- Revision 2 of the interface: CNT_CLEAR, CLEAR_BUSY and ID 0x524D5702, with the outcome wherever the
  clear meets an event, another command, a reset or BIST. A review of the change and its ECO plan found
  seven faults, each fixed in the specification, the plan or the patch before layout (R22 to R28 in
  `doc/design_review.rst`).
- The ECO: `make eco1` applies `eco/*.patch` to a copy of the sources, synthesizes it with the frozen
  script, finds the 131 changed endpoints against the frozen netlist, copies their cones (695 gates, 9
  flip-flops) into route-7's routed database, removes 457 dead gates, places the new cells with every
  other cell locked, joins the new flip-flops to ungated clock leaves and to scan chains of their own
  clock, routes the changed nets and repairs the touched paths. Chains 9, 10 and 15 grow to 1,456, 1,453
  and 257 flip-flops (`runs/eco1.rst`).
- Its own sign-off level, `signoff/mauve_rmw_eco1.toml`, with the same locked limits, a frozen table
  against route-7 and the ECO's targets as goals. `make signoff` builds and signs off both levels, and
  CI runs the ECO level's design, bench and early checks.
- The patched bench adds eight cases; it fails on the frozen RTL at the ID read and in every clear case,
  and passes on the patched RTL (`doc/verification.rst`, Revision 2).
- The hand-off views' SPEF is sign-off's own extraction (OpenROAD from the final DEF), and the Liberty
  models, the model check and every own timing check read it. On route-7 this moves the clock figures
  by up to 4 ps (`runs/eco1.rst`).
- `make` still rebuilds route-7: a clean build gave the final DEF and netlist of 1.0.1 byte for byte.

Items of 1.0.1 closed in 1.1:

- The views and the own checks use sign-off's parasitics.

## Release notes, 1.0.1

- The abstract LEF opens a window in the M4, M5 and M7 obstructions at every signal pin: the pin, the
  layer's spacing beside it and 0.072 um behind it. `make views` checks the written LEF against the
  final DEF, and `make check-abstract-access` routes a test top to every pin. Both pass on 1.0.1 and
  fail on the 1.0 abstract, whose obstructions covered the pins (`runs/abstract_access.rst`).
- Insertion delay, skew and the SRAM clock lead are judged on one arrival, the late arrival at SS with
  5% OCV, in the clock report, the SRAM report and the flow's own report (`doc/plan.rst`, Clock tree).
  1.0's SRAM report and the flow's report read the midpoint of the early and late arrival, which lies
  below the nominal one. On that one arrival five SRAM clock pins lead their flip-flops by 30.1 to
  35.2 ps at SS; the cause of each is traced (`runs/clock_arrival.rst`).
- The model check compares every bit and names the bit with the largest difference. The `hwdata` and
  `hsel` hold arcs are pessimistic because the model writer times two gate inputs on one net as
  switching together (`runs/model_hwdata.rst`).
- `make checks-selftest` was run whole, with new cases for the abstract check and the test top
  (`runs/checks_selftest.rst`).

Items of 1.0 closed in 1.0.1:

- The abstract's obstructions no longer cover the edge pins.
- The lead of `u_mb_ram[6]` is traced, with the four other leads that the judged arrival puts over
  the window.
- The `hwdata` model difference is traced.
- The clock reports agree.
- The model check no longer compares the two sides' worst bits, which could be different bits.
- `make checks-selftest` has been run whole.

## Release notes, 1.0

- Layout route-7 on the RTL frozen at `bb2ea1a` (with the tag-nibble change `7f8bdce`), outline and pins
  unchanged.
- The clock paths of both modes carry an 80 ps transition limit, and the SRAM clock chains are built
  to it (worst 65.5 ps at SS).
- The power grid is analysed with a bump map that can be built: a 40 um checkerboard with 16 um pads
  24 um apart.
- Hand-off views for `func` and `shift`: SDC, Liberty at slow, typical and fast, abstract LEF with the
  M9 straps as supply pins, netlist, SPEF per corner and GDS (`make views`), with the SRAM clock and
  hold report (`make macro-report`) and the model check (`make check-models`). `doc/integration.rst`
  is the integrator's guide.

## Open items

- Five SRAM clock pins of route-7 led their flip-flops by more than the plan's 30 ps at SS with the
  flow's parasitics; with sign-off's parasitics four do on eco1: `u_jd_ram[1]` 30.9 ps, `u_mb_ram[1]` 34.1, `u_mb_ram[5]` 32.8 and `u_mb_ram[6]` 35.2 ps. The window is the plan's, not a
  specification target, and hold into every SRAM is met at FF. The fix is a new clock tree trimmed on
  the late arrival at SS (`runs/clock_arrival.rst`), which an ECO that freezes the tree cannot give, so
  these leads wait for the next layout.
- Six mutants of the frozen RTL survive (`doc/verification.rst`), and seven hand-made mutants of the
  clear logic survive the new cases, one of them a counter cleared to 0 instead of loading the event
  of the clearing cycle, which looks at the ports like a clear one cycle later.
- The ECO copies each changed endpoint's whole cone, so it removes and adds about 450 cells that a finer
  patch, reusing equal nets inside the cones, would keep. The patch finder compares endpoints by random
  simulation; the equivalence proof of the whole netlist stands behind it.
- The ECO leaves thin margins: setup +23.3 ps on the counter carry path and hold +6.0 ps from
  `hresetn` into the new acknowledge synchronizer, both met at sign-off.
- On the simulator, the frozen bench's runs `resets`, `protocol` and `abort +seed=2` fail through a
  race in the bench's configuration task, which can let the next command be sampled early. The sign-off
  bench runs in Verilator and passes; the revision-2 bench patch fixes the race.
- The timing models are pessimistic against flat timing by up to 22.6 ps on the `hsel` hold arc and
  15.0 ps on the `hrdata` early outputs. The `hsel` and `hrdata` paths were not traced cell by cell.
- Flat timing takes every gate one input at a time. If two inputs on one net switch together, about
  7,200 endpoints of route-7 lose up to 18 ps of hold at FF (`runs/joint_switching.rst`). This was not
  measured on the ECO and not checked against a circuit simulation.
- No router at hand refuses a pin under an obstruction, so the test top's wires are checked against
  the obstructions by the project's own script.
- The insertion delay counts from the driver that the constraints assume at the `clk` port, which the
  timing models leave out.
- ASAP7 here has no LVS deck and no antenna rules; the SRAMs are black boxes without layout.

RTL freeze is declared at commit `bb2ea1a`: the RTL, the outline (318.546 x 238.950 um, 48.0% by the
plan's definition) and the pin placement are fixed. One change has been made since: `7f8bdce` writes
the tag word's nibble by constant indexes, because the mutant check's flattened netlist turned the
run-time part-select into a select that its simulator evaluates wrongly; synthesis gives the same cell
count and layout.

## Using it

The specification is `doc/interface.rst`, the design plan `doc/plan.rst`, and the integrator's guide
`doc/integration.rst`. Also in `doc/`: the review table, the protocol models, the verification plan and
the project's own sign-off checks.

| Command | What it does |
|---|---|
| `make test` | what CI runs (about 25 minutes): sign-off of lock, design, bench, coverage and mutants; synthesis through placement with its checks; equivalence of the placed netlist with the RTL; early sign-off of the constraints; floorplan and scan targets; and for the ECO level the patched sources' synthesis, lock, design and bench, and its early check |
| `make place` | synthesis, floorplan, SRAMs, pins, power grid, scan, placement |
| `make gds views` | clock tree, routing, ECO rounds, finish, GDS and the hand-off views of both modes (LEF, Liberty per mode and corner, netlist, SPEF, SDC) in `build/flow/views/` |
| `make macro-report check-models` | the SRAM clock arrival and hold report beside the views, and the timing models against flat timing |
| `make check-abstract-access` | a test top routed to every pin of the abstract, its wires checked against the obstructions |
| `make checks-selftest` | each own check run once on a bad input, where it must fail |
| `make route-picture` | the layout picture above |
| `make eco1` | the counter-clear ECO of route-7 in `build/eco1`: patched sources, synthesis, patch, edit, route, repair, fill, GDS and its records; `make eco1-equiv` proves it against its synthesis |
| `make eco1-bench-frozen` | the revision-2 bench on the frozen RTL, which must fail at the ID read and in every clear case |
| `make views-eco1 check-models-eco1 own-checks-eco1` | the hand-off views, model check and own checks of the ECO level |
| `make signoff` | both levels to GDS with their views, then `signoff run` on `signoff/mauve_rmw.toml` and `signoff/mauve_rmw_eco1.toml` side by side (options in `SIGNOFF_ARGS`), with the model checks and own checks of both layouts beside them |
| `make own-checks` | clock insertion and skew, clock slew, hold-buffer area, SLVT share, utilization, scan shift, the four-state reset run, the SRAM clock report and the abstract's pin access |
| `make model` | the Murphi protocol and pipeline models (outside CI; needs the rumur package) |

Tools: the project needs the `signoff` command, which is the sign-off. Synthesis, place and route,
simulation and equivalence run on the tools named in `tools/README.rst`, which also lists their versions
and which step each runs. OpenROAD draws the pictures and KLayout merges the GDS. `.ci/run` installs
what CI needs from Debian's packages.

Layout: `eco/` (the ECO's RTL, bench and model patches), `constraints/` (one SDC per mode, shared clock and port files), `flow/` (stage scripts and
settings), `rtl/`, `macros/` (behavioural SRAM and clock-gate models for simulation), `tb/`, `model/`
(reference model and Murphi models), `tests/`, `scripts/`, `signoff/`, `runs/`.
