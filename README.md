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

**Release 1.0, signed off.** One `make signoff SIGNOFF_ARGS="--record -j 8"` from a clean checkout of
commit `97daac2` gave `SIGNOFF PASS` (28 checks passed, the rest not applicable) and own checks PASS
(`runs/signoff_route7.rst`). `signoff/pending` is empty. The release is the commit that carries this
README; the commits after `97daac2` add the hand-off views of both modes, the SRAM clock report, the
model check, the layout picture and documents, and change neither the layout, the bench nor the
sign-off configuration.

## Targets and results

Figures come from route-7, the layout of `97daac2`, measured by that whole sign-off run and by the
project's own checks (`make own-checks`) in it. Timing is at SS 0.63 V 100 C with 5% OCV for setup and
at FF for hold. See `runs/runs.rst` for every run.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock | 1.1 GHz (0.909 ns) | setup slack +40.5 ps at SS | route-7, sign-off slack (36 of 36) |
| Hold, both corners | met | +10.0 ps at FF, both modes | route-7, sign-off slack |
| Throughput | 1 tile every 4 cycles | 4.0 cycles per tile | sign-off bench, `test=workload` |
| Latency, later west beat 0 to east beat 0 | at most 16 cycles | 16 cycles | sign-off bench, `test=workload` |
| Core clock insertion delay | at most 350 ps | 330.1 ps at SS, 217.6 ps at FF (latest sink) | route-7, own clock report |
| Skew, core flip-flops and 17 SRAM clock pins | at most 80 ps | 67.9 ps at SS, 44.9 ps at FF | route-7, own clock report |
| Clock-path transition | 80 ps (derived in the plan) | 65.5 ps at SS, both modes | route-7, own clock-slew check |
| SRAM clock lead over its flip-flops | 0 to 30 ps (plan) | 13.3 to 20.9 ps at FF; 14.0 to 30.2 ps at SS (`u_mb_ram[6]` 0.2 ps over) | route-7, `make macro-report` |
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
| Timing models against flat timing | own bound: 5 ps optimistic, 25 ps pessimistic | largest 20.2 ps, pessimistic (`hsel` hold at SS) | route-7, `make check-models` |

Power, IR drop and every SRAM path rest on the fakeram Liberty views, which hold one typical corner,
so those figures are estimates.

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

- `u_mb_ram[6]`'s clock pin leads its flip-flops by 30.2 ps at SS, 0.2 ps over the plan's window (not a
  specification target; hold into it is +85 ps at FF). The cause was not traced.
- Six mutants survive. The bench may not reach inside the design (the sign-off design check rejects
  it), so the retry count and the forwarding-read slots, which leave no trace at the ports, cannot be
  checked directly; `doc/verification.rst` gives each survivor's reason.
- The timing models are up to 20.2 ps pessimistic on two AHB-Lite hold arcs against flat timing.
- ASAP7 here has no LVS deck and no antenna rules; the SRAMs are black boxes without layout.
- The abstract's obstructions on M1 to M7 cover the edge pins.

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
| `make route-picture` | the layout picture above |
| `make signoff` | every stage to GDS, then `signoff run signoff/mauve_rmw.toml` (options in `SIGNOFF_ARGS`), then the own checks |
| `make own-checks` | clock insertion and skew, clock slew, hold-buffer area, SLVT share, utilization, scan shift, the four-state reset run and the SRAM clock report |
| `make model` | the Murphi protocol and pipeline models (outside CI; needs the rumur package) |

Tools: the project needs the `signoff` command, which is the sign-off. Synthesis, place and route,
simulation and equivalence run on the tools named in `tools/README.rst`, which also lists their versions
and which step each runs. OpenROAD draws the pictures and KLayout merges the GDS. `.ci/run` installs
what CI needs from Debian's packages.

Layout: `constraints/` (one SDC per mode, shared clock and port files), `flow/` (stage scripts and
settings), `rtl/`, `macros/` (behavioural SRAM and clock-gate models for simulation), `tb/`, `model/`
(reference model and Murphi models), `tests/`, `scripts/`, `signoff/`, `runs/`.
