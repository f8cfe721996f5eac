Route-10
========

Route-10 is the base layout of revision 3 with the finished recovery from lone channel starts, built from
synthesis on route-8's outline, frozen pins, pin order, macro placement, power grid, channels and
spare-cell plan, as route-9 was. Three faults of release 1.4's recovery and a net used before its
declaration (MAUVE-RMW design review, R56 to R59), and a fourth recovery fault that the new bench cases
found (R60), needed RTL in the ingress, read skew buffer, merge
buffer, job table, egress and core, more than the spares can hold (53 flip-flops for the merge-buffer
groups alone), so the layout is built again from synthesis. The mends are described in the MAUVE-RMW
design plan, Revision 3 in RTL.

Route-10 has not had a whole sign-off run. Its first build (r10b below, commit ``98d0133``) had one, which
failed one item, and route-10 is r10b's RTL and scripts with the flow's port-buffer step corrected
(``604c27a``). Route-10 was then judged by a sign-off run of the groups that the correction can move
(electrical, slack, routing) and by the own checks. The figures below say which run made them.

Trial runs
----------

Each run is the whole flow from synthesis, in ``build/flow`` or in the build folder of a clean checkout.
Figures are the flow's, with its own extraction, unless a line names sign-off.

.. list-table::
   :header-rows: 1
   :widths: 22 46 11 11 10

   * - Run
     - Change
     - Setup (ps)
     - Hold (ps)
     - Cells
   * - r10a
     - First form of the mends (dropped return beats, merge-buffer group by pass order, runs of
       numbers without a job), before the retirement fix
     - +55.9
     - +11.1
     - 106,649
   * - r10b
     - Retirement across numbers without a job (``a385c43``); clean checkout of ``98d0133``
     - +44.1 (sign-off +55.6)
     - +11.2 (sign-off +7.8)
     - 107,024
   * - route-10
     - A flip-flop at a port gets a port buffer (``604c27a``): 1,045 port buffers
     - +60.5 (sign-off +63.7)
     - +11.2 (sign-off +9.1)
     - 109,143

r10a's RTL failed the new bench case ``lone_return_parity`` (R60) and went no further than the GDS. The
global routes ended with some overflow (389 tracks on r10b, 411 on route-10), as route-9's did (460),
and detailed routing closed with no violation.

The whole sign-off of r10b
--------------------------

``make signoff SIGNOFF_ARGS="--record"`` from a clean checkout of ``98d0133``, with ``build/`` empty,
built r10b (final DEF md5 ``22d80fb5``, the same as the working tree's build of that RTL), wrote the
views and ran the sign-off command with the own checks beside it, in 208 min. Every check passed but
one item of ``electrical``:

.. code-block:: text

   PASS  bench        16 of 16 items passed          4.0 cycles per tile, latency 16 cycles
   PASS  coverage     3 of 3 items passed            lines 1592 of 1596, branches 731 of 738
   PASS  mutants      2 of 2 items passed            28 of 30 (93.3%), 16 of 20 in control (80%)
   PASS  lvs          7 of 7 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: wr_data[330], wr_data[359]
   PASS  slack        36 of 36 items passed          setup +55.6 ps func SS, hold +7.8 ps FF
   PASS  drc          3 of 3 items passed            0 violations
   PASS  power        4 of 4 items passed            155.0 mW, test=workload, func, TT
   PASS  ir           2 of 2 items passed            VDD 2.53%, VSS 2.37% (at most 3)
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   figures: synth_cells=86242 logic_cells=85943 cell_area_um2=16857 setup_slack_ns=0.055595
            hold_slack_ns=0.007813 timed_endpoints=97234 power_mw=155.03
   SIGNOFF FAIL mauve_rmw (not signed off): 27 passed; failed: electrical; not applicable: frozen,
            antenna, rebuilt, levels, faults, record

``--record`` wrote r10b's figures to the checkout's ``runs/signoff.csv``; the tree keeps release 1.4's
record there, since r10b was not signed off. The own checks beside it gave ``own-checks: PASS
mauve_rmw``. A CI run of ``.ci/run`` from a clean clone of ``98d0133`` passed beside it (about 30 min),
and one of ``604c27a`` passed in about 27 min beside the runs on route-10.

Both ports meet an ingress flip-flop's D pin directly. The flow's step that buffers every switching
port counted flip-flops as buffers, and every other data input was covered only because hold repair had
put a delay cell in front of its flip-flop; these two needed none. Route-9 was built with the same rule
and passed the item. The step now counts a flip-flop as logic.

On r10b the sign-off slack check read setup at SS as +55.6 ps (``u_core.u_ingress.u_rr_buffer`` entry 3
into the decompressor's ``plan_shift``) and hold at FF as +7.8 ps (``wr_data[359]``, one of the two bare
ports, into its ingress flip-flop).

Route-10, by the groups that the port buffers move
--------------------------------------------------

``signoff run signoff/mauve_rmw.toml --only electrical,slack,routing --out build/so_r10_part -j 8`` on
the working tree's build of ``604c27a`` (final DEF md5 ``e074a55d``; the pictures in ``runs/`` are drawn
from it):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   figures: wire_length_um=1.668e+06 period_ns=0.909 setup_slack_ns=0.063655 hold_slack_ns=0.009139
   SIGNOFF PARTIAL mauve_rmw (not signed off): 3 passed

Setup at SS is +63.7 ps, on reads of the merge-buffer SRAM ``u_mb_ram[7]`` into the range unit's
maximum registers (``u_core.u_range.part_max[88]``), a path that rests on the SRAM's typical-only timing
view, so the figure is an estimate. That is above route-7's +40.5 ps, the aim of release 1.2 that
``signoff/pending`` kept as ``setup_margin``, so the row is closed. Hold at FF is +9.1 ps in both modes
(``scan_in[11]`` into an event counter's scan input), and +33.3 ps at SS.

Route-10, own checks
--------------------

``make -k check-models own-checks`` on the same build, reading the views' parasitics (sign-off's own
extraction method), passed every check. From the own clock report at SS with 5% OCV on the late
arrival: ``clk`` insertion 334.5 ps, earliest sink 281.9 ps (``u_mb_ram[7]``), skew 52.6 ps over
22,011 register clock pins and the 17 SRAM clock pins (227.3 ps and 44.5 ps at FF, 263.9 ps and 45.4 ps
at TT); ``hclk`` insertion 109.2 ps and skew 4.7 ps over 264 flip-flops, under route-7's 5.2 ps. The
highest clock-path transition is 66.8 ps at SS against 80 ps. Every SRAM clock lead lies in the window at
SS, from 11.1 ps (``u_jd_ram[2]``) to 24.6 ps (``u_mb_ram[0]``), 5.5 to 20.1 ps at FF, and hold into
the SRAMs is +18.1 ps or more at FF (``u_tag_ram[3]``). Hold buffers are 3.16% of the standard-cell
area, SLVT cells 4.06%, utilization 48.40% as floorplanned and 51.08% routed. The spare check finds 978
spares in 82 clusters, every flip-flop within 21.9 µm of a cluster centre (the reach is 24 µm). The scan
check compares 2,254 bits through the 16 chains, and the four-state reset run finds no control output
unknown. The timing models agree with flat timing on every bit within the project's bounds, the largest
difference being 16.94 ps, pessimistic, at the hold of ``hwdata[23]`` at SS. Every one of the 1,812 pins of the abstract is
reached by the test top. The own checks ended with ``own-checks: PASS mauve_rmw``.

Not run on route-10
-------------------

The whole sign-off command, and with it the checks of lock, design, bench, coverage, mutants,
equivalence, gate-level simulation, placement, grid, power, IR drop, DRC, LVS, clocks and the rest, was
not run on route-10 in this session: one takes about three hours. The bench, coverage and mutants do not
depend on the layout and passed on ``98d0133``'s RTL, which route-10 shares. Route-10 is therefore not
signed off, and release 1.5 is not made.
