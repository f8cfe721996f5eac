Own sign-off checks
===================

The sign-off command times ``mauve_rmw`` in every mode and corner and checks its layout, power and
testbench. A few targets of the specification fall outside what it measures: the insertion delay
and skew of the core clock over flip-flops and macro clock pins, the clock arrival at each macro
against the flip-flops that drive it, the slew limit on clock paths, the area of hold-fix cells, the
SLVT share, utilization, scan shift and the state of the control outputs after reset. The spare cells
of the design plan are checked here as well. The scripts described here measure them on the final
layout and netlist, and ``make signoff`` runs all of them through ``make own-checks`` beside the
sign-off command.

Each check prints its progress and ends with a line that contains ``PASS`` or ``FAIL`` and the
figures that decided it, and it exits non-zero on a failure. A check that cannot run fails as well:
a missing file, a layout without the expected macros, a netlist line that the tracer cannot read or
a cell without a timing view all end in ``FAIL``.

A target that is not met yet can stand as an open item in ``signoff/pending``, in a row whose key
has no colon and names the check (``utilization``), followed by the figure and its cause. The
utilization check and the floorplan check of CI then print ``OPEN`` with the row's text in place of
``FAIL`` and do not fail, and ``make own-checks`` ends with ``OPEN`` and the keys of such rows in
place of ``PASS``. A row on a check that is met fails that check, so the row must go once the
figure is met. Both scripts are shown to fail on such a row (``make checks-selftest`` and
``make check-floorplan``).

Inputs
------

The checks read what the flow writes. ``LEVEL`` (``mauve_rmw``) and ``LAYOUT_DIR`` (``build/flow``)
choose the layout. A later ECO level sets both to its own name and folder, and the checks then judge
its layout with the same scripts. The parasitics are those of the hand-off views, which
``scripts/views/write_spef.tcl`` extracts from the final DEF as the sign-off command does. You can
point the checks at other files with these make variables.

================== ============================================ ======================================
Variable           Default                                      Used by
================== ============================================ ======================================
CHECK_PLACED_DEF   ``build/flow/scan/scan.def``                 utilization as floorplanned
CHECK_FINAL_DEF    ``LAYOUT_DIR/final/mauve_rmw.def``           clock, clock slew, hold area, SLVT, spares
SPARE_LISTING      ``LAYOUT_DIR/spares/spares.tsv``             spares
CHECK_NETLIST      ``LAYOUT_DIR/final/mauve_rmw.v``             scan shift, reset
CHECK_SPEF_SS      ``LAYOUT_DIR/views/mauve_rmw_slow.spef``     clock, clock slew (also _TT and _FF)
CHECK_SDC_func     ``constraints/mauve_rmw_func.sdc``           clock, clock slew (also CHECK_SDC_shift)
CHECK_RTL          the design's RTL files and ``macros/*.sv``   reset
CHECK_DIR          ``build/checks/LEVEL``                       reports, models and logs
SIM                set in ``tools/tools.mk``                    reset
================== ============================================ ======================================

Timing uses the ASAP7 NLDM Liberty of each corner (SS, TT, FF) for all three Vt flavors, and the
fakeram7 Liberty for the macros, which has one view for every corner.

Checks
------

================= ============================= ============================================ ==================
Target            Script                        Measures                                     Limit
================= ============================= ============================================ ==================
check-clock       scripts/signoff/              clk insertion delay and skew over flip-flops 350 ps, 80 ps
                  clock_report.tcl              and the 17 macro clock pins, hclk figures,
                                                macro arrival against its driving flip-flops
check-clock-slew  scripts/signoff/              slew at every pin of each clock tree         the SDC's
                  clock_slew.tcl                                                             clock-path limit
check-hold-area   scripts/signoff/              area of hold-fix cells over standard-cell    10%
                  hold_buffers.tcl              area
check-vt          scripts/signoff/vt_share.tcl  SLVT cells over all standard cells           25%
check-util        scripts/signoff/              utilization as ``report_design_area`` gives  48% +- 1 point
                  utilization.tcl               it, die and core size                        at placement
check-scan        tests/scan/                   shift through every chain of the netlist     no mismatch
check-reset       tests/reset/                  control outputs after both resets, RTL and   never X
                                                netlist
check-macro-clock scripts/signoff/              SRAM clock arrival against its flip-flops,   hold at FF >= 0,
                  macro_clock.tcl               lead, hold into and out of each SRAM         lead at SS 0 to
                                                                                             30 ps
check-spares      scripts/signoff/              every spare cell of the final layout: ties,  no fault, reach
                  spare_check.py                clocks, chains, outputs, counting, reach     24 µm
spare-slack       scripts/spares/               setup slack that a spare would spend, at SS  reported only
                  setup_slack.tcl
views             scripts/views/                abstract LEF against the final DEF: pins,    every window clear
                  check_abstract.py             edges and a clear window at each pin
check-abstract-   scripts/views/                a test top routed to every pin of the        every pin reached,
access            abstract_top.py,              abstract, its wires against the              no wire in an
                  flow/abstract_top.tcl         obstructions                                 obstruction
================= ============================= ============================================ ==================

Clock insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clock_report.tcl`` loads the final DEF with the Liberty of one corner, reads the SDC of one mode
and the SPEF, and propagates every clock. It fails if a net with a load has no parasitics. The sinks
of ``clk`` are the clock pins of its edge-triggered flip-flops and the clock pins of all macros,
which it finds in the layout. The insertion delay is the latest late (max) rising arrival over those
sinks, and the skew is the latest arrival less the earliest, both with the SDC's derates. This is the
arrival that the plan judges, and the SRAM report and the flow's own arrival report read the same one.
Every corner is held to both limits. The run fails if it
does not find 17 macros or if ``clk`` misses one of them. The fabric clock ``hclk`` gets the same
figures over its flip-flops, for the record only.

OpenSTA passes no rising edge through a clock gate whose enable is held at 1, which leaves the
registers behind every gate without a clock in the shift mode. The script therefore leaves out any
case analysis of 1 that reaches the enable or test enable of a clock gate (``scan_en`` in the shift
mode) and names it in the report. The clock tree is the same in both modes, so this changes no
arrival.

For each macro the script then traces the fan-in of its data, address and control pins back to
the clock pins of the flip-flops on ``clk`` that drive them and reports the arrival of each flip-flop less the arrival
at the macro clock pin, as the smallest, mean and largest difference. The floorplan wants the
macro clock 0 to 30 ps ahead of those flip-flops, so every macro input keeps its hold margin. The
earliest driving flip-flop decides hold, so the table marks a macro inside the window when its
smallest difference lies between 0 and 30 ps. The window does not fail this check, because the SRAM
clock report below judges it. ``make check-clock`` runs both modes at SS, TT and FF and writes
``clock_MODE_CORNER.rpt`` into ``CHECK_DIR``.

Clock slew
~~~~~~~~~~

``clock_slew.tcl`` records every ``set_max_transition`` that the SDC applies to a clock path while
the SDC is read. It walks each limited clock from its source through buffers, inverters and clock
gates to the register and macro clock pins, and compares the slew at every pin on the way with
the limit. It holds back the same case analysis as the clock report, so the trees behind the
clock gates are measured in the shift mode too. If the SDC of a mode sets no clock-path limit, the
script fails, since it then has nothing to measure against. Both modes set 80 ps.

SRAM clock and hold
~~~~~~~~~~~~~~~~~~~

``macro_clock.tcl`` times each SRAM at SS and FF in both modes, on the late (max) rising arrival. It
gives the clock arrival at the SRAM's pin, the arrivals of the flip-flops that drive its inputs and
of those that capture its outputs against the pin, the lead (earliest driving flip-flop minus the
pin) against the plan's window of 0 to 30 ps, the worst hold slack into and out of the SRAM, and the
hold-repair cells on those paths. It fails on fewer or more than 17 SRAMs, on a pin that it cannot
time, on a negative hold slack at FF and on a lead outside 0 to 30 ps at SS, which it names on a
FAIL line of its own. At FF the lead is reported for information, since hold at FF is judged
directly. ``make macro-report`` joins the four reports beside the hand-off views.

Abstract pin access
~~~~~~~~~~~~~~~~~~~

``check_abstract.py`` runs in ``make views`` before the abstract replaces the last one. It reads the
LEF, the final DEF and the technology LEF, and fails if a signal pin is missing, differs from the DEF
in layer or shape, or lies on another edge, if an obstruction reaches into a pin's window (the pin, the
layer's spacing beside it and the wide-shape spacing behind it), or if a window holds a wire of another
net of the block. ``make check-abstract-access`` writes a test top with a flip-flop beside each pin,
routes it on M2 to M7, and fails unless every pin has an access point, every net routes without a
violation and no routed wire or via overlaps the abstract's obstructions or comes closer to one than
the layer's spacing. The router lets a wire onto a pin that lies under an obstruction, so the last
test is what shows a covered pin. ``make checks-selftest`` gives both checks an abstract whose M1 to
M7 are obstructed over the whole die.

Hold-fix cells
~~~~~~~~~~~~~~

Timing repair names each cell that it inserts for hold with the prefix ``hold``.
``hold_buffers.tcl`` adds up the area of the instances that match ``HOLD_CELL_PATTERN`` (``hold*``)
and divides it by the area of all standard cells, without fill, decap, tap and spare cells. A layout
in which no instance matches fails, because the share would then say nothing.

SLVT share
~~~~~~~~~~

``vt_share.tcl`` counts the standard cells of each Vt by the suffix of the cell name (``_R``,
``_L``, ``_SL``) and fails when SLVT cells are more than 25% of them. Fill, decap, tap and spare
cells are left out. The area share is printed as well.

Utilization
~~~~~~~~~~~

``utilization.tcl`` prints the die and core size and OpenROAD's utilization, which counts standard
cells, tap cells and macros over the core area. The placed layout must be within 1 point of the
48% that the outline was sized for. The routed layout's figure is printed and not judged, because
the clock tree and repair add cells after placement. The spares' area is printed apart, with the
utilization with and without them.

Spare cells
~~~~~~~~~~~

Every spare instance is named ``spare_*``, and the spares stage of the flow lists what it added
(``SPARE_LISTING``). ``spare_check.py`` reads that listing and the final DEF and judges seven items,
each of which fails on its own:

=========== ==========================================================================================
Item        Fails on
=========== ==========================================================================================
inventory   a listed spare that is missing or of another cell, a ``spare_*`` cell that is not listed,
            or a cluster without exactly one tie cell. A spare flip-flop that timing repair resized
            within its family is accepted.
ties        a spare input, other than clock and scan pins, off a spare tie net, or a tie net that
            carries anything but spare inputs
clocks      a spare flip-flop whose clock does not reach its own clock port through tree buffers and
            clock gates, or that sits on the port net itself instead of a leaf
scan        a spare flip-flop whose ``SI`` does not come from a scan input or another flip-flop, or
            whose ``SE`` is not on ``scan_en``
outputs     a spare output that drives anything but the next scan input of its chain
counting    a spare that is a hold cell or matches a hold-fix name pattern, or one that the layout
            scripts would count as logic
reach       a flip-flop farther than ``spare_reach`` in ``flow/config.tcl`` (24 µm, Manhattan) from
            the centre of its nearest cluster
used        on an ECO layout only: a used spare whose pins are not on the nets that the ECO's edit
            names, a pin that its stand-in leaves on the tie and that is off it, an output without a
            load or with a second driver, or a used flip-flop that left its clock leaf or its place
            on its chain
=========== ==========================================================================================

An ECO level passes its assignment table, its edit and the start DEF (``SPARE_USED``,
``SPARE_EDIT``, ``SPARE_START``), and the ties and outputs items then judge the unused spares alone.

An item that cannot run fails as well. ``make check-spares`` also writes the listing of the final
layout's spares, with cluster, type and place, to ``CHECK_DIR/spares.tsv``, also when the check
fails. The rules and the reach are derived in the MAUVE-RMW design plan, section Spare cells.

``make spare-slack`` counts the register and SRAM data inputs of mode ``func`` at SS by their setup
slack (under 0, 60, 90, 107 and 150 ps) and names the units that hold those under 107 ps, the slack
that a spare on the path may need. It writes ``spare_slack.txt`` into ``CHECK_DIR``, is reported
only and is not part of ``make own-checks``. Output ports are left out, since their budgets count
from the mean clock arrival, which only the sign-off command applies.

Scan shift
~~~~~~~~~~

``trace_chains.py`` follows each ``scan_in`` port through buffers and inverters to the ``SI`` pin of
a scan flip-flop, from its ``QN`` to the next ``SI``, and so on to a ``scan_out`` port. It fails if a
path reaches two scan inputs or none, if a flip-flop sits on two chains, or if a scan flip-flop is
on no chain. It writes the chain list (``chains.txt``) and an include file with each chain's
length, output and inversion, since ``SDFH`` has only ``QN`` and a chain inverts at every stage.
``scan_tb.sv`` holds ``scan_en`` high, runs both clocks at the 100 MHz shift rate, shifts a
different 32-bit pattern into each chain and compares every bit at ``scan_out`` once the pattern has
passed the chain.

The netlist runs in Verilator with cell models that Yosys writes from the typical Liberty at run
time. Yosys leaves out the integrated clock gates and the cells without signal pins, so
``extra_cell_models.py`` writes those. The macros use the behavioural models in ``macros/``.

Reset
~~~~~

``reset_tb.sv`` starts the design from all-X in the simulator's four-state mode, with every input
at a known idle value. It asserts both resets and releases each one at the first edge of its own
clock that meets its minimum length from the specification. For ``rst_n`` that is 16 ``clk`` cycles
and 4 ``hclk`` cycles, and for ``hresetn`` 4 ``hclk`` cycles and 16 ``clk`` cycles. It then checks
the control outputs in every cycle of their own clock for 400 ``clk`` cycles:

============ ===============================================================================
Clock        Outputs
============ ===============================================================================
clk          ``rmw_ready``, ``rmw_reread_valid``, ``dw_valid``, ``dw_replay``, ``tu_valid``,
             ``bist_done``, ``bist_fail``
hclk         ``hreadyout``, ``hresp``
============ ===============================================================================

In that time it reads ID, STATUS and REPLAY from the first cycle after ``hresetn`` ends, starts a
tag fill and reads STATUS again. Read data of an OKAY response must be known as well. The
testbench runs on the RTL and on the final netlist, with the same cell models as the scan run.

Running the checks
------------------

Run all of them, or one target, from the repository root::

    make own-checks
    make check-clock-func-SS
    make check-util CHECK_PLACED_DEF=path/to/placed.def

The clock runs are independent, so ``make -j 4 check-clock`` runs four at a time. The limits can be
lowered for an experiment with ``CLOCK_MAX_INSERTION_PS``, ``CLOCK_MAX_SKEW_PS``,
``HOLD_MAX_AREA_PCT``, ``VT_MAX_SLVT_PCT``, ``UTIL_TARGET_PCT`` and ``UTIL_TOLERANCE_PCT`` in the
environment. Never raise them for sign-off.

``make checks-selftest`` shows that each check can fail. It runs every check once on a bad input
derived from the real one and passes only when each of them fails for the expected reason:

================= =====================================================================
Check             Bad input
================= =====================================================================
check-clock       limits of 1 ps, and a missing SPEF
write-spef        a DEF that does not exist
check-clock-slew  a copy of the SDC with a 1 ps clock-path limit
check-macro-clock a 1,000 ps hold limit (``MACRO_HOLD_MIN_PS``), and a lead window of 0 to 1 ps
                  (``MACRO_LEAD_MAX_PS``)
check-models      a copy of a timing model with one arc scaled
check-hold-area   a 0.01% limit
check-vt          a copy of the final DEF with every cell in SLVT
check-util        a 60% target, and a missing DEF
check-spares      six copies of the final DEF: one spare removed, a spare output driving logic, a
                  spare input off its tie, a spare flip-flop clocked from the port net, a used
                  spare's input back on its tie, and an unused spare's input on a signal net
check-scan        a copy of the netlist with the scan enable of one flip-flop tied low
check-reset       a copy of the netlist in which the flip-flop behind the first control
                  output that comes straight from one loads its own output, so reset
                  never reaches it
================= =====================================================================

``tests/cases/break_netlist.py`` makes the two broken netlists and ``tests/cases/break_spares.py``
the four broken layouts at run time.

Metal-only ECO checks
---------------------

A metal-only ECO (MAUVE-RMW design plan, Metal-only ECOs) adds three checks of its own, which
``make functional-eco`` and ``make signoff`` run on the ECO level:

================== ============================ ===================================================
Target or step     Script                       Fails on
================== ============================ ===================================================
route step         scripts/eco/route_def.py drc a router violation on one of the routed nets
finish step        scripts/eco/route_def.py     a component or the special wiring that differs from
                   verify                       the start, a net rerouted beyond the assignment's
                                                list, or a new wire on M4 to M7 nearer a clock net
                                                of the non-default rule than the rule's spacing
eco-masks          scripts/eco/mask_diff.py     a GDS layer other than M1 to M7 and V1 to V6 that
                                                differs from the start (by XOR), a changed
                                                placement in the top cell, or two identical files
================== ============================ ===================================================

``make metal-eco-selftest`` gives the held-wire check a list of rerouted nets short of one, and
``make eco-masks-selftest`` gives the mask comparison a copy of the start's GDS with one cell moved
by a site and an unchanged copy. Each must fail for its own reason.
