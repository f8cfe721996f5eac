# MAUVE-RMW

MAUVE-RMW is the compressed-tile read-modify-write unit of a GPU L2 slice. It takes partial writes into
losslessly compressed 8x8 RGBA8 framebuffer tiles, decodes the old tile, merges the write, encodes the
result and sends it to the data array with the tile's new compression state, one tile every 4 cycles.
It keeps the compression state of 8,192 tiles, replays jobs after a poisoned read return or a
data-array abort from its own journal, and has an AHB-Lite port for configuration and status. It is
one flat block, `mauve_rmw`, in ASAP7 at 1.1 GHz, with 17 SRAM macros.

<img src="runs/mauve_rmw_route.png" alt="Routed layout" width="360">

Routed layout of route-8: the SRAMs (green) in a north and a south row, the datapath band of standard
cells (grey) running west to east between them, the pin markers on the west, east and south edges with
the port nets, and the clock trunk from the `clk` pin at the middle of the south edge (wires on M4 to
M7). `runs/route8_spares.png` shows the spare clusters over the same layout, and
`runs/eco2_spares.png` the spares that release 1.3 uses with their new wires.

**Release 1.3.** The released design is revision 3 (ID 0x524D5703): an access to an unlisted AHB-Lite
offset gets the two-cycle ERROR response and sets STICKY bit 2, DECODE_ERROR (`doc/interface.rst`,
Registers). It is the metal-only ECO `mauve_rmw_eco2` of route-8, built from route-8's spare cells: 23
spares connected by 49 rerouted nets on M1 to M7, with no cell added, removed, moved or resized, so
the change needs new masks for M2 to M7 and V1 to V6 alone (`runs/eco2.rst`). Route-8 (release 1.2,
revision 2) is still built by `make`, byte for byte, and signed off beside it. One `make signoff SIGNOFF_ARGS="--record"` from a clean checkout
of `b905f1b` rebuilt both and gave `SIGNOFF PASS mauve_rmw_eco2: 29 passed` (frozen table whole, every
goal met) and `own-checks: PASS` on both layouts in 139 min. Route-8's level in that run was killed for
lack of memory, and run again alone on the same build it gave `SIGNOFF PASS mauve_rmw: 28 passed`;
`make signoff` now runs the two levels one after the other (`6efb504`), a form not yet run whole.
`1dcb413` fixes a declaration order of the revision-3 bench that only the simulator warned about; the
ECO level's bench, coverage, mutant and gate-level checks passed again on it. `signoff/pending` holds
the two aims of release 1.2 that stay missed (Open items).

## Targets and results

Figures come from the ECO level `mauve_rmw_eco2`, as measured by the whole sign-off run of commit
`b905f1b` from a clean checkout and by the project's own checks in it, which read the parasitics as
sign-off extracts them. Timing is at SS 0.63 V 100 C with 5% OCV for setup and at FF for hold. See
`runs/runs.rst` for every run and `runs/eco2.rst` for this one.

| Target | Limit | Result (ECO level) | Source |
|---|---|---|---|
| Core clock | 1.1 GHz (0.909 ns) | setup slack +36.9 ps at SS (`wr_valid` into the tag-store SRAMs' address pins); route-8 +36.3 ps | sign-off slack |
| Hold, both corners | met | +10.2 ps at FF, both modes (a spare flip-flop into the next scan input) | sign-off slack |
| Changed paths (AHB-Lite, `hclk`) | met | setup +538.5 ps or more at SS, hold +22.6 ps or more at FF through every touched net (flow's parasitics) | `make metal-eco-paths` |
| Throughput | 1 tile every 4 cycles | 4.0 cycles per tile | sign-off bench, `test=workload` |
| Latency, later west beat 0 to east beat 0 | at most 16 cycles | 16 cycles | sign-off bench, `test=workload` |
| Core clock insertion delay | at most 350 ps | 325.8 ps at SS, 211.5 ps at FF (latest sink, late arrival, with the port driver that the constraints assume) | own clock report |
| Skew, core flip-flops and 17 SRAM clock pins | at most 80 ps | 68.0 ps at SS, 43.8 ps at FF | own clock report |
| Clock-path transition | 80 ps (derived in the plan) | 64.8 ps at SS, both modes | own clock-slew check |
| SRAM clock lead over its flip-flops | 0 to 30 ps at SS (plan) | 4.5 to 19.5 ps at SS, all 17 inside; 1.0 to 12.5 ps at FF; hold into every SRAM +27.8 ps or more at FF | `make macro-report` |
| Hold buffers | at most 10% of cell area | 3.05% | own check |
| SLVT cells | at most 25% | 3.07% | own check |
| Utilization, as floorplanned | 48% | 48.09%; 50.54% routed (route-8's cells, unchanged) | own check |
| Metal-only change | no cell added, removed, moved or resized; M8, V8, M9 and base layers frozen | 0, 0, 0, 0; frozen table passed whole; 49 nets rerouted against a goal of 49 | sign-off frozen and goals |
| Masks | layers below M1 unchanged | 12 layers differ: M2 to M7, V1 to V6 | `make eco-masks` |
| Spare cells | used as the edit says, the rest tied | 23 used in 6 clusters, 927 tied off; longest new wire 44.3 um (nine over the reach of 24 um, all on `hclk`) | own spare check, `runs/eco2.rst` |
| Static IR drop | 3% per rail | 2.77% (estimate), checkerboard bump map | sign-off ir |
| Power in the workload | | 154.5 mW at TT (estimate) | sign-off power |
| Cells | plan 50,000, ceiling 100,000 logic cells | 83,434 logic cells (sign-off's count) | sign-off size |
| Routing | M1 to M7 signals | sign-off: no open, short or rule violation; 0 DRC violations | sign-off routing and drc |
| LVS, DRC | no class beyond a stock block's | passed | sign-off lvs and drc |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | sign-off mutants |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches | sign-off coverage |
| Timing models against flat timing, every bit | own bound: 5 ps optimistic, 25 ps pessimistic | largest 16.70 ps, pessimistic (`hwdata[20]` hold at SS) | `make check-models-eco` |
| Abstract pin access | every signal pin reachable on its layer | 1,812 of 1,812 pins | `make views-eco`, `make check-abstract-access-eco` |

Power, IR drop and every SRAM path rest on the fakeram Liberty views, which hold one typical corner,
so those figures are estimates.

## Release notes, 1.3

- Revision 3 of the interface: the decode error, STICKY bit 2 DECODE_ERROR (set wins over a
  write-1-to-clear, as for bits 0 and 1; cleared by `hresetn`, kept through `rst_n`) and ID
  0x524D5703, with the outcome of every new meeting point (`doc/interface.rst`, Where requests meet).
- The ECO is a script on route-8's routed database (`make functional-eco`, `mk/metal_eco.mk`): the
  patch finder's cone is cut at nets of the routed netlist (4 endpoints and a flip-flop, 8 gates),
  mapped onto the spare types by synthesis (22 gates), assigned to free spares (23 in 6 clusters,
  `build/eco2/spare/assignment.tsv`), rewired, and routed with every other net held as fixed shapes.
  The RTL, bench and model changes are patches in `eco/`. The ECO starts only from route-8's final
  DEF as released.
- Its own level, `signoff/mauve_rmw_eco2.toml`: the same locked limits, a frozen table against
  route-8 with ports, pins, pin order, outline, placement, clock tree and base layers, M8, V8 and M9 as
  frozen layers, and goals of no cell change and at most the 49 nets that the assignment routes.
- `make eco-masks` compares the GDS with route-8's layer by layer: 12 layers differ (M2 to M7, V1
  to V6). The spare check knows the used spares, and the finish step holds every other wire to
  route-8's. Each new check fails on a bad input (`doc/signoff_checks.rst`).
- The bench gains four revision-3 cases and fails on route-8's RTL (`make eco2-bench-frozen`); the
  reference model follows revision 3. The reset check reads STICKY after `hresetn`.
- Joint input switching is measured by `make joint-switching` on route-8 and on the ECO layout
  (`runs/joint_switching.rst`).
- A review of revision 3 and the metal-only plan found nine faults before the first layout trial (R38
  to R46 in `doc/design_review.rst`); each has its fix or reason.

## Release notes, 1.2

- Route-8, a new base layout of revision 2, built from synthesis. Outline, pins, pin order, macro
  placement, power grid and channels are route-7's; no report showed a cause to change them. The pins
  come from a table frozen from route-7's final DEF, since the pin placer had moved them within their
  groups on the new netlist.
- Spare cells: 950 spares and 81 ties in 81 clusters on a 22 um grid over the logic, out of the SRAM
  halos and channels, with a mix derived from the 1.1 patch (inverters, buffers, NAND2, NOR2, AOI21,
  OAI21, XOR2, AO22 as the multiplexer, and scan flip-flops on `clk`, and on `hclk` near the fabric
  logic). The gates are tied off, fixed and dont_touch; the flip-flops take ungated clock leaves and
  sit on the scan chains. `make check-spares` lists every spare and checks them on the final layout
  (`doc/plan.rst`, Spare cells).
- The SRAM clock trim reads the judged arrival (late, SS, 5% OCV) and aims at the middle of the window,
  and a scripted trim on the extracted routes corrects the leads that routing moves near an edge. All
  17 leads lie inside the window at SS, and the own SRAM clock check now fails on a lead outside it.
- The layers beside each port pin are kept free of other nets' vias behind the pin, so no other net
  reaches into the window that the abstract opens for the top's wire.
- Revision 2's bench and model are in the tree: `make bench-sim` runs the 12 runs on the simulator,
  and all pass, `resets`, `protocol` and `abort +seed=2` included. Two more bench races were fixed, and
  coverage is 100% of lines and branches. The seven hand-made survivors of the clear logic have their
  reasons in `doc/verification.rst`.
- The ECO level `mauve_rmw_eco1` is retired; the ECO stages stay, generic, as `make functional-eco`
  with the ECO's name, start database and patches as settings.
- A review of the spares and the trim found nine faults (R29 to R37 in `doc/design_review.rst`); each
  has its fix or reason.

Items of 1.1 closed in 1.2:

- The four SRAM clock leads over the window are inside it (route-7's 30.9 to 35.2 ps become 8.5 to
  12.6 ps on the same SRAMs).
- The ECO's thin margins: setup is +36.3 ps (release 1.1: +23.3 ps) and hold +10.2 ps (+6.0 ps).
  Setup stays 4.2 ps under route-7's, which is listed as open.
- The simulator runs of the bench pass.
- The ECO's whole-cone copy no longer sits in the released layout.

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

Two aims of release 1.2 were missed and stand in `signoff/pending` under keys of the project's own. The
ECO changes neither, since it leaves every cell and the clock tree as they were:

- `setup_margin`: setup at SS is +36.3 ps on route-8, 4.2 ps under route-7's +40.5 ps. The port paths
  limit it: `wr_valid` into the four tag-store SRAMs' address pins and `da_abort_seq[0]` into the abort
  register, with the pins frozen at route-7's places (`runs/route8.rst`, Timing).
- `hclk_skew`: the `hclk` tree's skew is 12.6 ps at SS on route-8 (12.2 ps on the ECO layout), down
  from release 1.1's 20.2 ps but not back to route-7's 5.2 ps; a skew bound of its own for `hclk` was
  not tried. The specification sets no limit on it.

Also open:

- Nine new wires of the ECO are longer than the plan's reach of 24 um (up to 44.3 um). All lie on
  `hclk` paths with more than 538 ps of setup slack, but a change on a `clk` path could not afford
  them, and the spare sets hold one AOI21, OAI21, NAND2 and NOR2 each (R43).
- The ECO's route counts 1,198 router violations between held shapes, which the widening of the clock
  nets by their non-default rule makes overlap; they lie in no routed net and are left aside, and
  sign-off's DRC of the final GDS is the judge. Route-8 itself has 68 places where its own wires come
  nearer a clock net than that rule's spacing.
- The ECO's patch finder and the check of the mapped patch rest on 32,768 random patterns; the
  sign-off equivalence of the ECO's netlist with the resynthesized patched RTL is the proof.
- The lowest SRAM clock lead at SS is 4.5 ps (`u_mb_ram[0]`), inside the window but far from its
  middle, and at the tree stage the north merge-buffer SRAMs' chains could not keep the FF lead inside
  with every buffer bypassed; hanging them higher in the tree was not tried. Hold into every SRAM is met
  at FF by 27.8 ps or more.
- A spare and its wires need 85 to 112 ps of setup slack at SS on a `clk` path; 383 register and SRAM
  inputs have less than 90 ps and 545 less than 107 ps, mostly in the range unit, the egress and the
  header table. A change the size of the counter clear does not fit the spares in reach of one place
  (R31) and takes the all-layer ECO flow.
- Five mutants of the RTL survive, and six hand-made mutants of the clear logic survive the bench, each
  with a reason why the ports cannot show it (`doc/verification.rst`).
- The timing models are pessimistic against flat timing, up to 16.65 ps (`hwdata[20]` hold at SS); the
  largest arcs were not traced cell by cell.
- Flat timing takes every gate one input at a time. With two inputs on one net switching together,
  6,915 endpoints of route-8 lose more than 1 ps of hold at FF, up to 19.1 ps, and the worst hold stays
  +10.2 ps (`runs/joint_switching.rst`); this was not checked against a circuit simulation.
- No router at hand refuses a pin under an obstruction, so the test top's wires are checked against
  the obstructions by the project's own script.
- The insertion delay counts from the driver that the constraints assume at the `clk` port, which the
  timing models leave out.
- ASAP7 here has no LVS deck and no antenna rules; the SRAMs are black boxes without layout, so their
  masks are not compared by the ECO's mask check.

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
| `make test` | what CI runs (about 25 minutes): sign-off of lock, design, bench, coverage and mutants; synthesis through placement with its checks; equivalence of the placed netlist with the RTL; early sign-off of the constraints; floorplan and scan targets; the ECO level's synthesis, design, bench and early checks |
| `make place` | synthesis, floorplan, SRAMs, pins, power grid, scan, spares, placement |
| `make gds views` | clock tree, routing, ECO rounds with the SRAM clock trim, finish, GDS and the hand-off views of both modes (LEF, Liberty per mode and corner, netlist, SPEF, SDC) in `build/flow/views/` |
| `make macro-report check-models` | the SRAM clock arrival and hold report beside the views, and the timing models against flat timing |
| `make check-abstract-access` | a test top routed to every pin of the abstract, its wires checked against the obstructions |
| `make check-spares spare-slack` | every spare of the final layout listed and checked, and the setup slack that a spare would spend |
| `make checks-selftest` | each own check run once on a bad input, where it must fail |
| `make route-picture spares-picture` | the layout picture above, and the spare clusters over the layout |
| `make bench-sim` | the 12 runs of the testbench on the simulator |
| `make functional-eco` | the ECO of route-8 (`ECO_NAME`, `ECO_KIND`, `ECO_START`, `ECO_PATCHES` in `mk/eco.mk`): patched sources, synthesis, patch, and for the metal-only kind the cone on layout nets, spare mapping and assignment, rewire, held-wire route, finish, GDS and the changed paths; `ECO_KIND=all` gives release 1.1's all-layer flow |
| `make views-eco own-checks-eco eco-masks` | the ECO level's views and own checks, and its GDS against route-8's, layer by layer |
| `make eco2-bench-frozen joint-switching` | the revision-3 bench on route-8's RTL, where it must fail, and hold with joint input switching |
| `make signoff` | route-8 and its ECO to GDS with their views, then `signoff run` on `signoff/mauve_rmw.toml` and `signoff/mauve_rmw_eco2.toml` side by side (options in `SIGNOFF_ARGS`), with the model checks and own checks of both beside them |
| `make own-checks` | clock insertion and skew, clock slew, hold-buffer area, SLVT share, utilization, spares, scan shift, the four-state reset run, the SRAM clock report and the abstract's pin access |
| `make model` | the Murphi protocol and pipeline models (outside CI; needs the rumur package) |

To rebuild release 1.1, check out commit `27cb99a` and run its own `make signoff`, which builds route-7
and its ECO level and signs off both.

Tools: the project needs the `signoff` command, which is the sign-off. Synthesis, place and route,
simulation and equivalence run on the tools named in `tools/README.rst`, which also lists their versions
and which step each runs. OpenROAD draws the pictures and KLayout merges the GDS. `.ci/run` installs
what CI needs from Debian's packages.

Layout: `eco/` (revision 3's RTL, bench and model patches), `constraints/` (one SDC per mode, shared clock and port files), `flow/` (stage scripts and
settings), `rtl/`, `macros/` (behavioural SRAM and clock-gate models for simulation), `tb/`, `model/`
(reference model and Murphi models), `tests/`, `scripts/`, `signoff/`, `runs/`.
