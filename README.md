# MAUVE-RMW

MAUVE-RMW is the compressed-tile read-modify-write unit of a GPU L2 slice. It takes partial writes into
losslessly compressed 8x8 RGBA8 framebuffer tiles, decodes the old tile, merges the write, encodes the
result and sends it to the data array with the tile's new compression state, one tile every 4 cycles.
It keeps the compression state of 8,192 tiles, replays jobs after a poisoned read return or a
data-array abort from its own journal, and has an AHB-Lite port for configuration and status. It is
one flat block, `mauve_rmw`, in ASAP7 at 1.1 GHz, with 17 SRAM macros.

<img src="runs/mauve_rmw_route.png" alt="Routed layout" width="360">

Routed layout of route-11: the SRAMs (green) in a north and a south row, the datapath band of standard
cells (grey) running west to east between them, the pin markers on the west, east and south edges with
the port nets, and the clock trunk from the `clk` pin at the middle of the south edge (wires on M4 to
M7). `runs/mauve_rmw_spares.png` shows the spare clusters over the same layout.

**Released: 1.4, at commit `fd3c1a7`.** Release 1.4 is revision 3 (ID 0x524D5703) laid out as route-9,
signed off by one `make signoff SIGNOFF_ARGS="--record"` from a clean checkout of `a4eb674`
(`SIGNOFF PASS mauve_rmw: 28 passed`, `own-checks: PASS`; `runs/route9.rst`).

**This tree: route-11, not signed off.** The tree finishes the recovery from lone channel starts
(release notes 1.5 below) and `make` builds route-11 from it, on route-8's outline, pins and floorplan
(`runs/route11.rst`). Its whole sign-off from a clean checkout of `1668a68` ended `SIGNOFF FAIL`
on one item: static IR drop on VSS is 3.50% against 3%, on one rail below the north SRAMs that the
power grid leaves without vias to its straps. Utilization as floorplanned is 49.73% against the 48%
that the fixed outline was sized for, because the read skew buffer doubled, and setup at SS is
+38.2 ps, below route-7's +40.5 ps. All three stand in `signoff/pending`, and release 1.5 is not made
(Open items).

## Targets and results

Figures come from route-11's whole sign-off run, from a clean checkout of `1668a68`, and from the
project's own checks in the same run, which read the parasitics as sign-off extracts them. Timing is at
SS 0.63 V 100 C with 5% OCV for setup and at FF for hold. See `runs/runs.rst` for every run and
`runs/route11.rst` for these.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock | 1.1 GHz (0.909 ns) | setup slack +38.2 ps at SS (`wr_valid` into the tag SRAM `u_tag_ram[1]`, an estimate on the typical-only SRAM view) | sign-off slack |
| Hold, both corners | met | +10.0 ps at FF, both modes (a read skew buffer entry into the decompressor) | sign-off slack |
| Port buffers and electrical limits | a buffer at each switching port; Liberty and SDC limits | 13 of 13 items | sign-off electrical |
| Throughput | 1 tile every 4 cycles | 4.0 cycles per tile | sign-off bench, `test=workload` |
| Latency, later west beat 0 to east beat 0 | at most 16 cycles | 16 cycles | sign-off bench, `test=workload` |
| Core clock insertion delay | at most 350 ps | 304.1 ps at SS, 202.4 ps at FF (latest sink, late arrival, with the port driver that the constraints assume) | own clock report |
| Skew, core flip-flops and 17 SRAM clock pins | at most 80 ps | 52.5 ps at SS, 43.3 ps at FF | own clock report |
| Clock-path transition | 80 ps (derived in the plan) | 67.3 ps at SS, both modes | own clock-slew check |
| SRAM clock lead over its flip-flops | 0 to 30 ps at SS (plan) | 9.3 to 25.5 ps at SS, all 17 inside | own SRAM clock check |
| Hold buffers | at most 10% of cell area | 3.67% | own check |
| SLVT cells | at most 25% | 3.76% | own check |
| Utilization, as floorplanned | 48% | **49.73%** (open item); 52.66% routed | own check |
| Spare cells | tied off, on their clock trees and chains | 1,020 spares in 84 clusters, every flip-flop within 24 um of a cluster | own spare check |
| Static IR drop | 3% per rail | 2.51% on VDD, **3.50% on VSS** (estimate, open item), checkerboard bump map | sign-off ir |
| Power in the workload | | 156.5 mW at TT (estimate) | sign-off power |
| Cells | plan 50,000, ceiling 100,000 logic cells | 89,257 logic cells (sign-off's count) | sign-off size |
| Routing | M1 to M7 signals | 0 opens of 119,807 nets, 0 shorts, 0 rule violations (6 of 6 items) | sign-off routing |
| LVS, DRC | no class beyond a stock block's | passed (LVS 7 of 7 items, DRC 3 of 3) | sign-off lvs and drc |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | sign-off mutants |
| Coverage | 90% of lines and branches | 99.87% of lines (1,594 of 1,596), 99.46% of branches (734 of 738) | sign-off coverage |
| Timing models against flat timing, every bit | own bound: 5 ps optimistic, 25 ps pessimistic | largest 20.62 ps, pessimistic (`hsel` setup at SS) | `make check-models` |
| Abstract pin access | every signal pin reachable on its layer | 1,812 of 1,812 pins | `make views`, `make check-abstract-access` |

Power, IR drop and every SRAM path rest on the fakeram Liberty views, which hold one typical corner,
so those figures are estimates.

## Release notes, 1.5 (candidate, not released: route-11's whole sign-off failed on IR drop)

- Route-11, a new base layout of revision 3, built from synthesis on route-8's outline, frozen pins,
  pin order, macro placement, power grid, channels and spare-cell plan, as route-9 and route-10 were.
- The recovery from lone channel starts is finished (R56 to R64 in `doc/design_review.rst`):
  - a lone `rr_` start given up while its return still arrives no longer leaves beats behind: a
    return start ages from its arrival, and the drop takes exactly its beats back from the read skew
    buffer's tail and refuses the rest;
  - the merge buffer's ping-pong group is taken by successive passes in turn and kept for each
    sequence number, so two jobs around a dropped number no longer share macro pairs, and a job that
    forwards from a retired job reads the source's own group;
  - any run of numbers without a job (lone `rr_` starts, jobs cut before `wr_` beat 0, numbers that a
    sequence error skips) is stepped over by the window and egress, and a job retires across them;
  - the read skew buffer holds eight beats, so the passes of lone `wr_` starts in a row no longer let
    the next return overwrite a waiting one, and a lone `wr_` start that waits for a re-read goes once
    the next `wr_` beat 0 comes, so no pass runs later than the write skew buffer allows;
  - an abort or a cancelled pack read marks only numbers that have a job, so `dw_replay` falls when no
    job is unretired.
- `rmw_core.sv` declares two nets before the instance that uses them; `make strict-read`, now the first
  step of `make test`, reads the RTL with a strict SystemVerilog front end and fails on any error or
  warning.
- The bench gains `lone_return_tail`, `lone_return_parity` and `missing_run` (each failing on release
  1.4's RTL) and `lone_write_burst`, `forward_after_hole`, `late_mark_hole` and `lone_write_reread`
  (each failing on route-10's RTL), inside the 12 runs.
- The interface says that a job whose number skips ahead is taken and leaves, with the numbers it
  skips stepped over (Protocol errors).
- The flow puts a port buffer at every switching input that meets a flip-flop; the step had counted
  flip-flops as buffers, and a sign-off run of route-10's first build found two data inputs bare.
- The floorplan check and the own utilization check print a miss listed in `signoff/pending` as open
  and fail on a listed check that is met.

## Release notes, 1.4

- Route-9, a new base layout of revision 3, built from synthesis with the decode error in the RTL. The
  outline, frozen pins, pin order, macro placement, power grid, channels and spare-cell plan are
  route-8's.
- The ingress pairs the two channels by sequence number and gives up a lone start: a lone write start
  (or a job cut after its `wr_` beat 0) runs its pass with an unreadable old line and leaves late and
  in order, and the number of a lone return (a job cut before its `wr_` beat 0) is stepped over by the
  window and egress. Write beats carry their beat number, so a cut job leaves none behind. A pass that
  starts after its job's issue slot leaves late with `dw_replay` high, and a re-sent return kept out
  next to a lone start is requested again.
- `rr_` beats are taken while any job waits for its re-sent return, whatever `rmw_ready` is, and each
  beat of a first return taken while not ready counts as a protocol error.
- The decompressor holds the clear colour for the whole pass.
- The interface gains these rules and closes two false statements and thirteen gaps (late writes
  under full-rate traffic, the CNT_REPLAY event, RETRY_LIMIT per return, TAG_FILL merges, the reset
  edge for valid outputs, REPLAY states, COMMAND reads, a bound on a faulted job's send, `hreadyout`
  outside a data phase, and more).
- The bench gains `cut_job_reset`, `fault_in_reset`, `clear_color_change` and `lone_starts`, each
  failing on release 1.3's RTL, inside the 12 runs. The tag pipeline sends requested re-sent returns
  whatever `rmw_ready` is.
- The faults of revision 3 and the six that a review of the first mend found are R47 to R55 in
  `doc/design_review.rst`.
- The metal-only ECO of release 1.3 (`eco/`, `mk/eco.mk`, `mk/metal_eco.mk`, `mk/eco_bench.mk`,
  `mk/masks.mk`, `scripts/eco/`, `flow/functional_eco/`, `flow/metal_eco/`, `eco/mauve_rmw_eco2.toml`)
  stays in the tree outside the build and CI. It runs at commit `bb73eca`, where route-8 is its start.

## Release notes, 1.3

The make targets named here run at `bb73eca`.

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

- Release 1.5 is not made: route-11's whole sign-off failed one item, and two own figures miss their
  aims. Each stands in `signoff/pending` with its figure:
  - `mauve_rmw:ir:drop/VSS`: 3.50% at SS against 3%, on the VSS rail at y = 185.76 um below
    `u_jd_ram[0]` and `u_jd_ram[1]`. The power grid's SRAM halo leaves the rails at y = 185.76 and
    47.52 um without vias to the M5 straps under each pair of SRAMs, so they are fed from their ends,
    and route-11 placed a clock leaf buffer on one. The grid is route-8's. A trial layout with the
    grid's SRAM halo half a row smaller connected the rails and gave 2.33% and 2.36%, but it was not
    signed off as a whole, so it is not in this tree (`runs/route11.rst`).
  - `utilization`: 49.73% as floorplanned against the 48% that the outline, fixed at RTL freeze, was
    sized for. The read skew buffer's four new entries (2,052 flip-flops) need it, and synthesis for
    area takes back under 0.2% of the cell area.
  - `setup_margin`: +38.2 ps at SS against route-7's +40.5 ps, which release 1.2 aimed to keep; the
    worst paths are not in the logic that route-11 changed. `hclk_skew` is met at 5.2 ps against
    route-7's 5.2 ps (own clock report).
- Released 1.4 (route-9) has the faults that route-10 and route-11 mend (R56 to R64): lone channel
  starts can corrupt the data of later jobs that keep the rules.

Also open:

- `+test=random +seed=8`, which is not among the bench's 12 runs, fails on CNT_REPLAY because the
  bench expects a count for a job that forwards from a dependent job after the fault has ended; the
  block follows the interface, and the bench's check is not yet corrected (`doc/verification.rst`).
- Coverage is 99.87% of lines and 99.46% of branches: the second entry of the write pairing queue, the
  saturation of a channel's age and a request held back behind a fault's own request are not reached
  by any case (`doc/verification.rst`, Mutants).
- The bound of 48 cycles from a faulted job's clean re-sent return to its send (interface, Poison and
  re-read) comes from the egress commit rules and is not checked by the bench; random runs saw at
  most 27 cycles.
- After a skew error the block may drop a requested re-sent return that comes within 8 cycles of
  giving up a lone start and ask for it again, so requests then come out of fault order once.
- The lowest SRAM clock lead at SS is 9.3 ps (`u_jb_ram`), inside the window.
- A spare and its wires need 85 to 112 ps of setup slack at SS on a `clk` path (plan, Spare cells);
  a change the size of the counter clear does not fit the spares in reach of one place (R31).
- Five mutants of the RTL survive, and seven hand-made mutants of the clear logic survive the bench, each
  with a reason why the ports cannot show it (`doc/verification.rst`).
- The timing models are pessimistic against flat timing, up to 20.62 ps on route-11 (`hsel` setup at
  SS); the largest arcs were not traced cell by cell.
- Flat timing takes every gate one input at a time. With two inputs on one net switching together,
  route-11 lost up to 17.6 ps of hold at FF on 6,771 endpoints and kept +10.1 ps, with no endpoint
  failing (`runs/joint_switching.rst`); this was not checked against a circuit simulation.
- No router at hand refuses a pin under an obstruction, so the test top's wires are checked against
  the obstructions by the project's own script.
- The insertion delay counts from the driver that the constraints assume at the `clk` port, which the
  timing models leave out.
- ASAP7 here has no LVS deck and no antenna rules; the SRAMs are black boxes without layout.

RTL freeze was declared at commit `bb2ea1a`, with the outline (318.546 x 238.950 um, 48.0% by the
plan's definition) and the pin placement. The outline and pins stay fixed; the RTL has changed since by
the tag-nibble rewrite `7f8bdce`, revision 2 (the counter clear), revision 3 (the decode error) and
the ingress, decoder and lone-start mends of route-9, route-10 and route-11, each laid out again from synthesis
or, for releases 1.1 and 1.3, as an ECO.

## Using it

The specification is `doc/interface.rst`, the design plan `doc/plan.rst`, and the integrator's guide
`doc/integration.rst`. Also in `doc/`: the review table, the protocol models, the verification plan and
the project's own sign-off checks.

| Command | What it does |
|---|---|
| `make test` | what CI runs (about 40 minutes beside other runs): the strict read of the RTL; sign-off of lock, design, bench, coverage and mutants; synthesis through placement with its checks; equivalence of the placed netlist with the RTL; early sign-off of the constraints; floorplan and scan targets |
| `make place` | synthesis, floorplan, SRAMs, pins, power grid, scan, spares, placement |
| `make gds views` | clock tree, routing, ECO rounds with the SRAM clock trim, finish, GDS and the hand-off views of both modes (LEF, Liberty per mode and corner, netlist, SPEF, SDC) in `build/flow/views/` |
| `make macro-report check-models` | the SRAM clock arrival and hold report beside the views, and the timing models against flat timing |
| `make check-abstract-access` | a test top routed to every pin of the abstract, its wires checked against the obstructions |
| `make check-spares spare-slack` | every spare of the final layout listed and checked, and the setup slack that a spare would spend |
| `make checks-selftest` | each own check run once on a bad input, where it must fail |
| `make route-picture spares-picture` | the layout picture above, and the spare clusters over the layout |
| `make bench-sim` | the 12 runs of the testbench on the simulator |
| `make joint-switching` | hold and setup with joint input switching (`mk/joint.mk`, `runs/joint_switching.rst`) |
| `make signoff` | route-11 to GDS with its views, then `signoff run` on `signoff/mauve_rmw.toml` (options in `SIGNOFF_ARGS`), with the model checks and own checks beside it |
| `make own-checks` | clock insertion and skew, clock slew, hold-buffer area, SLVT share, utilization, spares, scan shift, the four-state reset run, the SRAM clock report and the abstract's pin access |
| `make model` | the Murphi protocol and pipeline models (outside CI; needs the rumur package) |

To rebuild release 1.3, check out commit `bb73eca` and run its own `make signoff`, which builds route-8
and its metal-only ECO level and signs off both; release 1.1 is commit `27cb99a` likewise, with route-7
and its ECO. The ECO flows' files stay in this tree (`eco/`, `mk/eco.mk`, `mk/metal_eco.mk`,
`mk/eco_bench.mk`, `mk/masks.mk`, `scripts/eco/`, `flow/functional_eco/`, `flow/metal_eco/`), outside
the build and CI, and run at those commits.

Tools: the project needs the `signoff` command, which is the sign-off. Synthesis, place and route,
simulation and equivalence run on the tools named in `tools/README.rst`, which also lists their versions
and which step each runs. The strict read of the RTL (`make strict-read`) runs Yosys with its slang
front end. OpenROAD draws the pictures and KLayout merges the GDS. `.ci/run` installs
what CI needs from Debian's packages.

Layout: `eco/` (release 1.3's patches and ECO sign-off configuration), `constraints/` (one SDC per mode, shared clock and port files), `flow/` (stage scripts and
settings), `rtl/`, `macros/` (behavioural SRAM and clock-gate models for simulation), `tb/`, `model/`
(reference model and Murphi models), `tests/`, `scripts/`, `signoff/`, `runs/`.
