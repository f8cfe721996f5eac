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
the port nets, and the clock trunk from the `clk` pin at the middle of the south edge (wires on M4 to M7).

**Release 1.0.1, signed off.** The layout, the bench and the sign-off configuration are those of
release 1.0, so its verdict stands: one `make signoff SIGNOFF_ARGS="--record -j 8"` from a clean
checkout of commit `97daac2` gave `SIGNOFF PASS` (28 checks passed, the rest not applicable) and own
checks PASS (`runs/signoff_route7.rst`). A rebuild of the clock-tree, routing, ECO and finish stages
with the 1.0.1 scripts gave the same final DEF, netlist and SPEF, and `make own-checks` passed on it
with the 1.0.1 scripts. The sign-off command's slack and electrical checks on it passed, with setup
and hold reports identical to route-7's whole run; its clocks check was stopped unfinished there
(`runs/runs.rst`). `signoff/pending` is empty. Release
1.0.1 changes the hand-off abstract, the model check and the clock reports, and traces the figures
that 1.0 left open.

## Targets and results

Figures come from route-7, the layout of `97daac2`, measured by that whole sign-off run and by the
project's own checks (`make own-checks`) in it. The clock, SRAM lead, model and abstract rows were
measured again by `make own-checks` and `make check-models` with the scripts of commit `6b535da`, on
route-7 rebuilt from its placement with those scripts (the same DEF, netlist and SPEF). Timing is at SS 0.63 V 100 C with 5% OCV for setup and
at FF for hold. See `runs/runs.rst` for every run.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock | 1.1 GHz (0.909 ns) | setup slack +40.5 ps at SS | route-7, sign-off slack (36 of 36) |
| Hold, both corners | met | +10.0 ps at FF, both modes | route-7, sign-off slack |
| Throughput | 1 tile every 4 cycles | 4.0 cycles per tile | sign-off bench, `test=workload` |
| Latency, later west beat 0 to east beat 0 | at most 16 cycles | 16 cycles | sign-off bench, `test=workload` |
| Core clock insertion delay | at most 350 ps | 330.1 ps at SS, 217.6 ps at FF (latest sink, late arrival, with 16.2 ps at SS of the port driver that the constraints assume) | route-7, own clock report |
| Skew, core flip-flops and 17 SRAM clock pins | at most 80 ps | 67.9 ps at SS, 44.9 ps at FF (late arrival) | route-7, own clock report |
| Clock-path transition | 80 ps (derived in the plan) | 65.5 ps at SS, both modes | route-7, own clock-slew check |
| SRAM clock lead over its flip-flops | 0 to 30 ps at SS (plan) | 18.6 to 35.2 ps at SS, five over (`u_jd_ram[1]` 30.1, `u_mb_ram[1]` 32.0, `[3]` 32.9, `[5]` 32.6, `[6]` 35.2); 15.2 to 23.6 ps at FF | route-7, `make macro-report` |
| Hold buffers | at most 10% of cell area | 3.08% | route-7, own check |
| SLVT cells | at most 25% | 2.43% | route-7, own check |
| Utilization, as floorplanned | 48% | 48.05% | route-7, own check |
| Outline | 4:3 rectangle, frozen | 318.546 x 238.950 um (76,117 um2) | sign-off goals |
| Static IR drop | 3% per rail | 2.52% VDD, 2.38% VSS (estimate), checkerboard bump map | route-7, sign-off ir |
| Power in the workload | | 153.9 mW at TT (estimate) | route-7, sign-off power |
| Cells | plan 50,000, ceiling 100,000 logic cells | 83,017 after synthesis (22,033 registers) | sign-off size |
| Routing | M1 to M7 signals | 0 router violations | route-7, sign-off routing |
| LVS, DRC | no class beyond a stock block's | passed | route-7, sign-off lvs and drc |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 17 of 20 | route-7, sign-off mutants |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.3% of branches | route-7, sign-off coverage |
| Timing models against flat timing, every bit | own bound: 5 ps optimistic, 25 ps pessimistic | largest 20.2 ps, pessimistic (`hsel` hold at SS); every bit within both bounds | route-7, `make check-models` |
| Abstract pin access | every signal pin reachable on its layer | 1,812 of 1,812 pins reached by a test top, no wire in an obstruction | route-7, `make views`, `make check-abstract-access` |

Power, IR drop and every SRAM path rest on the fakeram Liberty views, which hold one typical corner,
so those figures are estimates.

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

- Five SRAM clock pins lead their flip-flops by more than the plan's 30 ps at SS: `u_jd_ram[1]`
  30.1 ps, `u_mb_ram[1]` 32.0, `u_mb_ram[3]` 32.9, `u_mb_ram[5]` 32.6 and `u_mb_ram[6]` 35.2 ps. The
  window is the plan's, not a specification target, and hold into them is +46.5 ps or more at FF. The
  clock-tree stage trims these chains on the midpoint of its placement estimates; the next layout
  trims on the late arrival at SS toward 15 ps and allows for the routed branches coming out up to
  11 ps faster (`runs/clock_arrival.rst`).
- Six mutants survive. The bench may not reach inside the design (the sign-off design check rejects
  it), so the retry count and the forwarding-read slots, which leave no trace at the ports, cannot be
  checked directly; `doc/verification.rst` gives each survivor's reason.
- The timing models are pessimistic against flat timing by up to 20.2 ps on AHB-Lite hold arcs and
  15.1 ps on the `hrdata` early outputs. The `hsel` and `hrdata` paths were not traced cell by cell.
- Flat timing takes every gate one input at a time. If two inputs on one net switch together, about
  7,200 endpoints lose up to 18 ps of hold at FF; the worst hold slack stays +10.0 ps and the lowest
  of those endpoints keeps +23.6 ps (`runs/joint_switching.rst`). This was not checked against a
  circuit simulation.
- No router at hand refuses a pin under an obstruction, so the test top's wires are checked against
  the obstructions by the project's own script.
- The SPEF views, and the own checks, use the flow's extraction, while the sign-off command extracts
  its own. On route-7 the worst hold slacks of the two agree within 0.1 ps at FF, but only about half
  of the register endpoints agree within 1 ps, and single paths move by up to 10.8 ps. The cause is
  the capacitance model (the flow's gives 6.5% more in total); the next release writes the views'
  parasitics as sign-off extracts them (`runs/spef_extraction.rst`).
- The insertion delay counts from the driver that the constraints assume at the `clk` port (16.2 ps
  at SS), which the timing models leave out.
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
| `make test` | what CI runs (about 14 minutes): sign-off of lock, design, bench, coverage and mutants; synthesis through placement with its checks; equivalence of the placed netlist with the RTL; early sign-off of the constraints; floorplan and scan targets |
| `make place` | synthesis, floorplan, SRAMs, pins, power grid, scan, placement |
| `make gds views` | clock tree, routing, ECO rounds, finish, GDS and the hand-off views of both modes (LEF, Liberty per mode and corner, netlist, SPEF, SDC) in `build/flow/views/` |
| `make macro-report check-models` | the SRAM clock arrival and hold report beside the views, and the timing models against flat timing |
| `make check-abstract-access` | a test top routed to every pin of the abstract, its wires checked against the obstructions |
| `make checks-selftest` | each own check run once on a bad input, where it must fail |
| `make route-picture` | the layout picture above |
| `make signoff` | every stage to GDS, then `signoff run signoff/mauve_rmw.toml` (options in `SIGNOFF_ARGS`), then the own checks |
| `make own-checks` | clock insertion and skew, clock slew, hold-buffer area, SLVT share, utilization, scan shift, the four-state reset run, the SRAM clock report and the abstract's pin access |
| `make model` | the Murphi protocol and pipeline models (outside CI; needs the rumur package) |

Tools: the project needs the `signoff` command, which is the sign-off. Synthesis, place and route,
simulation and equivalence run on the tools named in `tools/README.rst`, which also lists their versions
and which step each runs. OpenROAD draws the pictures and KLayout merges the GDS. `.ci/run` installs
what CI needs from Debian's packages.

Layout: `constraints/` (one SDC per mode, shared clock and port files), `flow/` (stage scripts and
settings), `rtl/`, `macros/` (behavioural SRAM and clock-gate models for simulation), `tb/`, `model/`
(reference model and Murphi models), `tests/`, `scripts/`, `signoff/`, `runs/`.
