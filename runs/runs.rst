Runs
====

Each row is one run of the flow on the whole design. Setup is at SS (0.63 V, 100 C) with 5% OCV,
10% on the SRAMs and the specification's uncertainty; hold is at FF. Placement rows have ideal clocks
and placement-estimated wires; routed rows have extracted wires and the built clock tree. Area is
standard-cell area with scan flip-flops, without the 20,439 um2 of SRAMs. A dash means that the stage
did not produce the figure. The records beside this table give the causes and fixes.

.. list-table::
   :header-rows: 1
   :widths: 14 13 10 11 9 12 8 12 11

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - place-1, first RTL
     - placement
     - -402
     - -194
     - \-
     - \-
     - \-
     - 16,140
     - place_first.rst
   * - route-1, first RTL
     - GDS, views
     - -101
     - -48.5
     - +11.6
     - none (fullest gcell 109%)
     - 0 (router), 344 M6.W.2 (sign-off)
     - about 16,900
     - route_first.rst
   * - place-2, RTL of 22:47
     - placement
     - -286
     - -148
     - \-
     - \-
     - \-
     - 15,190
     - place_first.rst
   * - place-3, RTL of 22:55
     - placement
     - -378
     - -167
     - \-
     - \-
     - \-
     - about 15,000
     - place_first.rst
   * - place-4, RTL of 00:25
     - placement
     - -59.7
     - -2.88
     - \-
     - \-
     - \-
     - 14,825
     - place_first.rst
   * - route-2, RTL of 00:20
     - GDS, views
     - +48.5 (sign-off +50.4)
     - 0
     - +10.7 (sign-off +9.3)
     - none
     - 0 (router), 295 M6.W.2 (sign-off)
     - about 16,400
     - route_met.rst
   * - place-5, frozen RTL (bb2ea1a)
     - placement
     - +36.2
     - 0
     - \-
     - \-
     - \-
     - 14,731
     - this table
   * - route-3, frozen RTL (bb2ea1a)
     - GDS, views
     - +25.1 (sign-off +31.0)
     - 0
     - +8.8 (sign-off +10.4)
     - none
     - 0 (router)
     - 16,431
     - route_met.rst
   * - route-4, frozen RTL, rebuilt
     - GDS, views
     - +31.9
     - 0
     - +9.1
     - none
     - 0 (router)
     - 16,397
     - power_grid.rst
   * - route-5, power grid with M8 every 10 um
     - GDS
     - +41.4
     - 0
     - +2.4
     - none
     - 0 (router)
     - 16,301
     - power_grid.rst
   * - route-6, tag nibble patch (7f8bdce)
     - GDS, views, whole sign-off (PASS)
     - +37.1 (sign-off +43.2)
     - 0
     - +7.5 (sign-off +9.3)
     - none
     - 0 (router), 0 (sign-off)
     - 16,445
     - signoff_route6.rst
   * - route-7, clean checkout of 97daac2
     - GDS, views, whole sign-off (PASS)
     - +35.3 (sign-off +40.5)
     - 0
     - +10.1 (sign-off +10.0)
     - none
     - 0 (router), 0 (sign-off)
     - 16,375
     - signoff_route7.rst
   * - route-7, clean checkout of 6770837
     - GDS, views, whole sign-off (PASS)
     - +35.3 (sign-off +40.5)
     - 0
     - +10.1 (sign-off +10.0)
     - none
     - 0 (router), 0 (sign-off)
     - 16,375
     - signoff_eco1.rst
   * - eco1, counter-clear ECO of route-7
     - GDS, views, whole sign-off (PASS)
     - +3.7 (sign-off +23.3)
     - 0
     - +7.1 (sign-off +6.0)
     - none
     - 0 (router), 0 (sign-off)
     - 16,397
     - eco1.rst, signoff_eco1.rst
   * - route-8 base, revision 2 with route-7's scripts
     - GDS
     - +27.7
     - 0
     - +9.7
     - \-
     - 0 (router)
     - 16,349
     - route8.rst
   * - r8a, spares and the new trim, five variants
     - GDS
     - +30.8 to +62.7
     - 0
     - +9.0 to +14.0
     - \-
     - 0 (router)
     - 16,545 to 16,817
     - route8.rst
   * - r8b, spares on the chains
     - GDS, views stopped (abstract window)
     - +71.7
     - 0
     - +11.2
     - \-
     - 0 (router)
     - 16,736
     - route8.rst
   * - r8c, pin-access windows
     - GDS, views, own checks (PASS)
     - +57.0
     - 0
     - +11.4
     - 2,296 tracks, then routed
     - 0 (router)
     - 16,780
     - route8.rst
   * - route-8 (r8d), clean checkout of 3f6c465
     - GDS, views, whole sign-off (PASS)
     - +37.4 (sign-off +36.3)
     - 0
     - +11.3 (sign-off +10.2)
     - 1,450 tracks, then routed
     - 0 (router), 0 (sign-off)
     - 16,601
     - route8.rst
   * - eco2 trial 1, decode-error ECO of route-8 in metal
     - GDS
     - +37.6
     - 0
     - +11.3
     - \-
     - 0 (router); 7 new wires at single spacing beside clock nets
     - 16,601
     - eco2.rst
   * - eco2 trial 2, clock nets widened by their rule in the route
     - GDS, views, own checks (PASS)
     - +37.7
     - 0
     - +11.3
     - \-
     - 0 on routed nets (router)
     - 16,601
     - eco2.rst
   * - eco2, clean checkout of b905f1b (release 1.3)
     - GDS, views, whole sign-off (PASS)
     - +37.7 (sign-off +36.9)
     - 0
     - +11.3 (sign-off +10.2)
     - \-
     - 0 on routed nets (router), 0 (sign-off)
     - 16,601
     - eco2.rst
   * - r9a, revision 3 in RTL, no mend
     - GDS
     - +49.1
     - 0
     - +11.2
     - 652 tracks, then routed
     - 0 (router)
     - 16,622
     - route9.rst
   * - r9b, first form of the ingress and decoder mends
     - GDS, views, sign-off slack (stopped)
     - +64.5
     - 0
     - +11.1
     - 658 tracks, then routed
     - 0 (router)
     - 16,570
     - route9.rst
   * - r9c, second form after the review
     - GDS, views, own checks and sign-off slack and electrical (PASS)
     - +21.3 (sign-off +23.9)
     - 0
     - +11.1 (sign-off +9.6)
     - 809 tracks, then routed
     - 0 (router)
     - 16,844
     - route9.rst
   * - r9d, a running stream keeps its source, clean checkout of b2a79ef
     - GDS, views, whole sign-off (stopped for route-9)
     - +52.7
     - 0
     - +11.2
     - not kept
     - 0 (router)
     - 16,863
     - route9.rst
   * - route-9, clean checkout of a4eb674 (release 1.4)
     - GDS, views, whole sign-off (PASS)
     - +24.2 (sign-off +30.1)
     - 0
     - +11.3 (sign-off +9.4)
     - 460 tracks, then routed
     - 0 (router), 0 (sign-off)
     - 16,764
     - route9.rst
   * - r10a, first form of the lone-start mends
     - GDS
     - +55.9
     - 0
     - +11.1
     - not kept
     - 0 (router)
     - 16,860
     - route10.rst
   * - r10b, clean checkout of 98d0133
     - GDS, views, whole sign-off (FAIL: electrical, 2 ports without a buffer)
     - +44.1 (sign-off +55.6)
     - 0
     - +11.2 (sign-off +7.8)
     - 389 tracks, then routed
     - 0 (router), 0 (sign-off)
     - 16,853
     - route10.rst
   * - route-10, working tree at 604c27a
     - GDS, views, sign-off electrical, slack and routing (PASS), own checks
     - +60.5 (sign-off +63.7)
     - 0
     - +11.2 (sign-off +9.1)
     - 411 tracks, then routed
     - 0 (router), 0 opens and shorts (sign-off)
     - 17,003
     - route10.rst
   * - route-11, clean checkout of 1668a68
     - GDS, views, whole sign-off (FAIL: ir, VSS 3.50%)
     - +37.9 (sign-off +38.2)
     - 0
     - +11.1 (sign-off +10.0)
     - 758 tracks, then routed
     - 0 (router), 0 (sign-off)
     - 18,164
     - route11.rst

The tree builds route-11: route-10 with three more mends of the recovery from lone channel starts,
whose read skew buffer of eight entries takes utilization as floorplanned to 49.73% on the fixed
outline (route11.rst). Its whole sign-off failed one item, static IR drop on VSS (3.50%), on a rail
that the power grid leaves without vias under the north SRAMs, so it is not released.

Route-10 finished the recovery from lone channel starts on route-8's outline, frozen pins, macro
placement, power grid and spare-cell plan, with a port buffer at every data input (route10.rst). It had
no whole sign-off run.

Release 1.4 is route-9, a new base layout of revision 3 with the ingress and decoder mends, built from
synthesis on route-8's outline, frozen pins, macro placement, power grid and spare-cell plan
(route9.rst). The metal-only ECO of release 1.3 runs at ``bb73eca``.

Release 1.3 is the metal-only ECO ``mauve_rmw_eco2`` of route-8 (eco2.rst): 23 spare cells connected
by 49 rerouted nets, no cell added, removed, moved or resized, and twelve metal and via layers changed.
Area is unchanged, because the spares were already placed.

Release 1.2 is route-8, a new base layout of revision 2 with spare cells and the SRAM clock trim on
the judged arrival, built from synthesis on route-7's outline and frozen pins (route8.rst). The flow's
global routing of the route-8 runs ended with some overflow, as route-7's did (642 tracks), and the
router's detailed routing closed it with no violation. Area is the flow's standard-cell area with the
spares and ties.

Release 1.1 adds the ECO level eco1 (eco1.rst). A whole sign-off of route-7 from a clean checkout of
``6770837`` (release 1.0.1's scripts) passed again, with the final DEF and netlist of 1.0.1 byte for
byte, and ``make signoff`` from a clean checkout of the 1.1 sources built and judged both levels
(signoff_eco1.rst).

Release 1.0.1 has no new layout. Its scripts changed the flow's own clock arrival report, which the
clock-tree and finish stages write, so those stages and routing ran again from route-7's placement: the
final DEF, the netlist and the three SPEF files came out byte for byte the same as route-7's, and the
GDS differs only in the dates of its library and cell records. The clock-tree stage then reported
21,797 sinks on the late arrival, and the finish stage 330.1 ps of insertion at SS. On that rebuild
``make views``, ``make check-models`` (per bit, PASS), ``make own-checks`` (PASS, 47 min, the abstract's
pin access included) and ``make checks-selftest`` (PASS) ran with the 1.0.1 scripts. The sign-off
command was started on it with ``--only slack,clocks,electrical``. Its slack and electrical checks
passed, and its setup and hold reports of both modes at SS, TT and FF are byte for byte those of
route-7's whole run. Its clocks check had not ended after 83 minutes (it took 136 minutes in the
whole run) and was stopped, so it was not run to an end on the rebuild. The records of
1.0.1 measure route-7 again: abstract_access.rst (pin access of the abstract), clock_arrival.rst (one
arrival for the clock targets), model_hwdata.rst (the model's ``hwdata`` hold), joint_switching.rst (the block's hold with
joint input switching), spef_extraction.rst (the views' parasitics against sign-off's) and
checks_selftest.rst (each own check on its bad input).

Route-7 is the release layout: the same RTL as route-6, with the 80 ps clock-path transition limit and
the SRAM clock chains built to it, judged with the checkerboard bump map (power_grid.rst) by one whole
sign-off run from a clean checkout.

Route-6 is the design of the tag nibble patch, synthesized with the values that the language leaves
open fixed at read time (83,017 cells, 22,033 registers, placed at +16.2 ps), on the power grid of
route-5. The whole sign-off run on it passed; its record has the report lines.

Place-5 added a setup repair on placement wires to the placement stage; before it the same netlist
placed at -53.1 ps (TNS -0.79 ns). The whole sign-off run on route-3 read a finish stage that a second
run rewrote during the run, so its layout checks are void; its function checks hold, since they read
only the RTL, the synthesized netlist and the bench (lock, design, size, equivalence, bench, coverage,
RTL comparison and gate-level simulation passed; crossings lacked entries that are now listed).
