Clock arrival, one definition, route-7
======================================

The ``clk`` tree of route-7 was reported by three scripts that disagreed. At SS the own clock report
(``scripts/signoff/clock_report.tcl``) gave an insertion delay of 330.1 ps at the latest sink, while
the flow's final report (``report_clock_arrivals`` in ``flow/clock_arrivals.tcl``, written by the finish
stage) gave 305.2 ps. The own clock report found five SRAMs outside the plan's lead window of 0 to
30 ps at SS (``u_jd_ram[1]``, ``u_mb_ram[1]``, ``[3]``, ``[5]`` and ``[6]``), and ``make macro-report``
found one (``u_mb_ram[6]`` at 30.2 ps). All of it was measured again on the released layout (the final
DEF and its SPEF files), which was not changed.

Causes
------

The whole difference is the arrival that each script reads. The own clock report takes the late (max)
rising arrival. The macro report and the flow's report take the midpoint of the early and the late
arrival. At every one of the 21,797 ``clk`` sinks the late arrival is exactly 1.05 times the arrival
without derates, so it is the nominal arrival with the constraints' 5% OCV. The early arrival is
0.95 times an arrival that uses the low end of each Liberty pin's capacitance range, which is about
21% below the nominal capacitance (1.84 against 2.34 fF at the input of BUFx12f_ASAP7_75t_SL). The
midpoint therefore lies 9.7 ps under the nominal arrival at the latest sink and carries only a trace
of the derate.

None of the other settings changed an arrival. The finish stage's session (two corners, each with
``read_spef -corner``, the layout constraints with ``scan_en`` free, ``clock_tree_built`` set) gave the
same early and late arrival at every sink as a session of one corner with the functional constraints
(``scan_en`` held at 0), and so did ``clock_tree_built`` alone. The shift mode, whose case analysis on
``scan_en`` is held back, gave the same reports as the functional one. Every script propagates both
clocks. The three rules for the flip-flops that drive an SRAM (``get_fanin`` with and without
``-flat``, any startpoint or register clock pins only, the SRAM's clock pin among its inputs or not)
gave the same flip-flops for each of the 17 SRAMs (124, 315, 1,598 and 77). Every startpoint in those
fan-ins is a port, an SRAM or the clock pin of a scan flip-flop. The router's timer and OpenROAD
differ by up to 0.2 ps.

How the parasitics are read matters in one case that no script uses. In a two-corner OpenROAD session,
the slow SPEF read once without ``-corner`` left the slow figures unchanged but gave the fast corner
208.0 ps of insertion against 217.6 ps and leads 1.3 to 3.7 ps shorter, as if that corner had only
part of the wire load. The router gave the same figures either way. The finish stage reads each corner
with ``-corner``, and the sign-off scripts load one corner per session.

At SS, in ps:

========================  ========  ===========  ================  =========  ====================
Figure                    Late      Midpoint     Capacitance       Derate     Flip-flop rule,
                                                 range                        session, settings
========================  ========  ===========  ================  =========  ====================
Insertion (latest sink)   330.12    305.22       9.67              15.23      0.00
Earliest sink             262.20    246.29       3.60              12.31      0.00
Skew                      67.93     58.93        6.07              2.93       0.00
``u_jd_ram[1]`` lead      30.08     24.02        4.87              1.19       0.00
``u_mb_ram[1]`` lead      31.98     27.29        3.33              1.36       0.00
``u_mb_ram[3]`` lead      32.95     28.27        3.28              1.41       0.00
``u_mb_ram[5]`` lead      32.56     27.92        3.25              1.39       0.00
``u_mb_ram[6]`` lead      35.18     30.18        3.49              1.50       0.00
========================  ========  ===========  ================  =========  ====================

The capacitance column is the late less the midpoint figure without derates, and the derate column
is the rest. The flow's own report showed 305.2 ps and leads within 0.1 ps of the macro report's,
the difference being the router's timer and the three digits that the report reads.

Definition
----------

The insertion delay, the skew and the SRAM lead are judged on the late (max) rising ``clk`` arrival at
SS, with the SPEF of that corner read alone, the constraints' derates and propagated clocks. The
insertion delay is the latest arrival over the core flip-flops and the 17 SRAM clock pins, and the
skew is the latest less the earliest over the same sinks. An SRAM's lead is the earliest arrival
among the ``clk`` flip-flops that drive its inputs less the arrival at its clock pin. Those
flip-flops are found by ``get_fanin -flat -startpoints_only`` from the SRAM's pins other than its clock,
keeping register clock pins of cells that are not macros. TT and FF are reported the same way, and their
insertion and skew are held to the same limits, while the lead window is judged at SS. The clock report, the macro report and the flow's report now use this definition and
name it in their first line. The clock-tree stage's SRAM trim keeps its own midpoint arrival, so the
layout of a rebuild does not change.

Figures after
-------------

Both modes give the same figures. The flow's report was run on the final DEF with both SPEF files as
the finish stage reads them, and in OpenROAD it gives the same figures as the other two reports at
every SRAM and corner.

==========  ==============  =============  =========  ==========================
Corner      Insertion (ps)  Earliest (ps)  Skew (ps)  Judged
==========  ==============  =============  =========  ==========================
SS          330.1           262.2          67.9       350 ps and 80 ps, passed
TT          254.5           203.4          51.0       350 ps and 80 ps, passed
FF          217.6           172.7          44.9       350 ps and 80 ps, passed
==========  ==============  =============  =========  ==========================

The clock report's figures are those of the release, since it already read the late arrival. The
leads, in ps, with the macro report's midpoint lead of the release beside them:

================  ==============  ==========  ==========
SRAM              SS, midpoint    SS, late    FF, late
================  ==============  ==========  ==========
``u_jb_ram``      17.8            22.5        21.6
``u_jd_ram[0]``   17.8            21.9        18.3
``u_jd_ram[1]``   24.0            30.1        21.7
``u_jd_ram[2]``   16.9            22.1        19.1
``u_jd_ram[3]``   19.6            24.5        21.6
``u_mb_ram[0]``   17.7            21.6        21.6
``u_mb_ram[1]``   27.3            32.0        15.7
``u_mb_ram[2]``   22.2            26.6        15.6
``u_mb_ram[3]``   28.3            32.9        17.0
``u_mb_ram[4]``   18.4            22.6        23.2
``u_mb_ram[5]``   27.9            32.6        16.4
``u_mb_ram[6]``   30.2            35.2        23.6
``u_mb_ram[7]``   24.1            28.8        21.9
``u_tag_ram[0]``  14.0            18.6        18.2
``u_tag_ram[1]``  17.1            22.4        20.4
``u_tag_ram[2]``  16.4            21.8        19.9
``u_tag_ram[3]``  16.2            20.6        15.2
================  ==============  ==========  ==========

.. code-block:: text

   SUMMARY mode func corner SS: late arrival, lead 18.6 (u_tag_ram[0].u_sram.u_macro) to 35.2 ps (u_mb_ram[6].u_sram.u_macro), worst 35.2 ps at u_mb_ram[6].u_sram.u_macro, outside 0 to 30 ps: u_jd_ram[1].u_sram.u_macro, u_mb_ram[1].u_sram.u_macro, u_mb_ram[3].u_sram.u_macro, u_mb_ram[5].u_sram.u_macro, u_mb_ram[6].u_sram.u_macro, worst hold 69.6 ps in, 143.5 ps out (not judged), hold-fix cells 13 in (0.76 um2), 14 out (0.82 um2)
   SUMMARY mode func corner FF: late arrival, lead 15.2 (u_tag_ram[3].u_sram.u_macro) to 23.6 ps (u_mb_ram[6].u_sram.u_macro), worst 23.6 ps at u_mb_ram[6].u_sram.u_macro, outside 0 to 30 ps (for information): none, worst hold 15.5 ps in, 157.4 ps out, hold-fix cells 13 in (0.76 um2), 14 out (0.82 um2)

Five SRAMs lead by more than 30 ps at SS, and every SRAM lies inside the window at FF. The hold
figures did not change.

SRAMs outside the window
------------------------

Each SRAM's clock pin and its earliest driving flip-flop were followed back to the port at the tree
stage (the stage's database with placement-estimated wires, as its own report saw it) and on the
routed layout, both in the router. The whole tree came out faster after routing (the trunk by 12 ps at
``clkbuf_2_0_0_clk``), but not evenly. Every one of the five SRAMs was inside the window at the tree
stage, with late leads at SS of 23.1 to 28.7 ps. The routed leads in the table are the reports'.

.. list-table::
   :header-rows: 1
   :widths: 20 12 10 58

   * - SRAM
     - Tree stage (ps)
     - Routed (ps)
     - Cause
   * - ``u_mb_ram[6]``
     - 24.6
     - 35.2
     - The pin's branch (``clkbuf_3_2__f_clk`` and ``clkbuf_leaf_4_clk``, routed nets of 252, 184 and
       198 µm) came out 12.0 ps faster than estimated beyond the shared trunk, its flip-flop's branch
       (``clkbuf_3_1__f_clk``) 1.5 ps.
   * - ``u_mb_ram[1]``, ``[3]``, ``[5]``
     - 28.7, 28.1, 27.1
     - 32.0, 32.9, 32.6
     - The trim left the SS lead 1 to 3 ps from the edge. After routing
       ``u_core.u_egress.abort_in_seq[1]``, on the same fast branch as the pins, became the earliest
       driving flip-flop (23.4 ps earlier than estimated, against 14.2 ps for the tree stage's
       earliest).
   * - ``u_jd_ram[1]``
     - 23.1
     - 30.1
     - Beyond ``clkbuf_3_1__f_clk`` the pin's branch (142 µm from ``clkbuf_leaf_3_clk`` to
       ``sram_clock_buffer_2_0``) came out 8.1 ps faster than estimated, its flip-flop's 2.3 ps.

The trim chose each chain on the midpoint at both corners toward a 15 ps lead. The chains of the odd
``u_mb_ram`` lead by about 18 ps more at SS than at FF, so the best compromise (for ``u_mb_ram[1]``
23.7 ps at slow and 8.8 ps at fast) left the late SS lead near 28 ps. The late arrival adds 4 to
6 ps to the midpoint lead, and the routed wire 3 to 11 ps.

The next layout release should trim on the late arrival at SS, aim at 15 ps there with FF only kept in
the window, and allow for the routed pin branches coming out up to 11 ps earlier than the estimate.
On the routed layout, a weaker RVT driver from the trim's own size list gives, with the wires
unchanged:

.. list-table::
   :header-rows: 1
   :widths: 16 40 12 12 20

   * - SRAM
     - Driver
     - SS lead (ps)
     - FF lead (ps)
     - Hold in at FF (ps)
   * - ``u_jd_ram[1]``
     - ``sram_clock_buffer_2_0``, BUFx3 LVT to BUFx2 RVT
     - 18.4
     - 16.3
     - 46.5 to about 41
   * - ``u_mb_ram[1]``
     - ``sram_clock_buffer_6_0``, BUFx6f LVT to BUFx8 RVT
     - 17.1
     - 8.8
     - 75.9 to 69.0
   * - ``u_mb_ram[3]``
     - ``sram_clock_buffer_8_0``, BUFx6f LVT to BUFx3 RVT
     - 18.0
     - 10.7
     - 100.0 to 93.7
   * - ``u_mb_ram[5]``
     - ``sram_clock_buffer_10_0``, BUFx8 LVT to BUFx8 RVT
     - 16.9
     - 9.9
     - 56.6 to 50.2
   * - ``u_mb_ram[6]``
     - ``sram_clock_buffer_11_0``, BUFx6f LVT to BUFx8 RVT
     - 14.7
     - 12.5
     - 85.4 to 74.3

Every clock pin and driver output of these stays under 60 ps of transition at SS. The setup slack
from ``u_mb_ram[6]`` at SS falls from 68.7 to 48.2 ps, and hold into each SRAM falls by the delay that
its pin gains at FF.

The arrival at every sink includes 16.2 ps at SS (11.0 ps at TT, 8.6 ps at FF) for the BUFx4 driver
that the constraints place at the ``clk`` port, in every reading. The timing models leave that driver
out. It was left in the figures, as before.

Not checked
-----------

The trim was not run again, so its late-arrival version and its choices are estimates from the routed
layout with the sizes changed in place. Those changes were not legalized, routed or timed over the
whole design. ``u_jd_ram[1]`` lies at the edge of the window, at 30.1 ps in OpenROAD and 29.9 ps in the
router, whose report of a rebuilt finish stage will therefore name four SRAMs. The split into the
capacitance range and the derate was measured at SS only, and the TT leads were not reported for all
SRAMs, since the macro report runs at SS and FF.
