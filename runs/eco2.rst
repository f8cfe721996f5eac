Decode-error ECO
================

Revision 3 of the interface (MAUVE-RMW interface, Registers and Revisions) reports an access to an
unlisted offset with the two-cycle ERROR response, records it in STICKY bit 2 (DECODE_ERROR) and reads
ID 0x524D5703. It is built as a metal-only ECO of route-8, ``mauve_rmw_eco2``, from route-8's spare
cells, as the MAUVE-RMW design plan describes (Functional ECOs, Metal-only ECOs). Route-8 itself is
unchanged and is still rebuilt by ``make``. The figures below come from the ECO built on route-8's
final layout (DEF MD5 4db0f194) at commit ``e3e5383`` and its scripts, unless a line names another run.

Patch
-----

The patch finder compared synthesis of the patched RTL with route-8's synthesis netlist on 32,768
patterns. Four endpoints changed and one flip-flop was added:

========================================================  ==========================================
Endpoint                                                  Change
========================================================  ==========================================
``u_control.u_ahb_slave.ready_q`` D                       ERROR's first cycle on an unlisted offset
``u_control.u_ahb_slave.resp_q`` D                        ERROR on an unlisted offset
``hrdata[0]``                                             ID bit 0
``hrdata[2]``                                             STICKY bit 2 on a read
``u_control.u_registers.sticky_q[2]`` (added, ``hclk``)   DECODE_ERROR
========================================================  ==========================================

``hrdata[2]`` reads the added flip-flop only when STICKY is read, which 16,384 uniform patterns had
not reached, so the finder now also takes every endpoint that reads an added flip-flop as changed and
draws three more sets of patterns with low bus values and biased bits. The fan-in of the changed
endpoints in the new netlist held 76 gates. Cut at nets of route-8's routed netlist that carry the same
value, and with each endpoint built from its old net where that was cheaper, it came to 8 gates:

* ``ready_q`` D: its old net ANDed with the inverse of the decode error (``net2262``, the ready flag's
  copy, and a new decode of ``haddr[11:2]``, 7 gates),
* ``resp_q`` D: its old net ORed with the same term,
* ``hrdata[0]``: the input of its port inverter ``_126543_``, its old net joined with two layout nets,
* ``hrdata[2]``: the input of its port buffer ``rebuffer4397``, its old net ORed with the AND of two
  layout nets and the added flip-flop,
* ``sticky_q[2]`` D: ``hresetn`` AND (set, or the bit and no write of 1 to it).

Synthesis mapped the cut cone onto the spare types alone (``tools/patch_map.tcl``): 22 gates and one
flip-flop. The mapped module was simulated on the same patterns and gives every changed endpoint the new
netlist's value.

=========  ===========  ============================  ========================================
Type       Patch gates  Spares used                   Free in the six clusters used, before
=========  ===========  ============================  ========================================
INVx2      8            8                             18
NAND2x1    4            4                             6
AOI21x1    4            4                             6
OAI21x1    3            3                             6
NOR2x1     3            3                             6
SDFHx1     1 (hclk)     ``spare_c006_ff_hclk_0``      6 on ``hclk`` (9 in the block)
=========  ===========  ============================  ========================================

No gate needed a stand-in type. BUFx2, XOR2x1 and AO22x1 were not used.

Assignment
----------

Each gate took a free spare of its type and a refinement moved and swapped them while the new wire
shrank (712 um of new wire in all, from 733 um at the first start). The 23 spares lie in six clusters
(c004, c005, c006, c007, c015, c016) around the fabric logic at (178, 55) um. The table is
``build/eco2/spare/assignment.tsv``; its longest wires:

=========================================================  =======  ===========================
New wire                                                   Length   Between
=========================================================  =======  ===========================
``eco2__10_`` (decode term to ``ready_q``, ``resp_q``)     44.3 um  c006, c005, c007
``spare_c006_ff_hclk_0_scan`` (DECODE_ERROR's QN)          44.2 um  c006 flip-flop to c015, c007
``port_net15809`` (``hwdata[2]`` behind its port buffer)   36.9 um  to c015
``resp_q`` D                                               36.4 um  c005 to the flip-flop
``_064180_`` (``resp_q``'s old net)                        35.5 um  to c007
``_053234_``                                               31.6 um  to c015
``_026072_``, ``net4397``, ``rebuffer4397`` A              26.1 um
=========================================================  =======  ===========================

Nine wires are longer than the plan's reach of 24 um. All of them are on ``hclk`` paths, whose setup
slack stays above 538 ps (Timing below). The spare flip-flop keeps its clock leaf
(``clknet_leaf_7_hclk``, ungated, the leaf of ``sticky_q[0]`` and ``sticky_q[1]``) and its place on its
scan chain: its QN still drives the next scan input through the same hold buffer, so the order of that
chain does not change, and in functional mode it holds DECODE_ERROR. Its reset is in its D logic.

Rewire and route
----------------

The rewire step moved 70 pins on route-8's routed database: the 23 spares' inputs from their tie nets
onto the patch nets, their outputs onto 22 new nets, and the four endpoint pins (``ready_q`` D,
``resp_q`` D, ``_126543_`` A, ``rebuffer4397`` A) onto the patch's outputs. Every output port keeps its
driving inverter or buffer, and every input is tapped behind its port buffer. No cell became dead: each
old endpoint net is read by the patch. The step checked one driver on every touched net and no floating
input on a used spare.

49 nets were routed again: the 22 new nets and 27 existing ones that gain or lose a pin (20 nets that
the patch reads, among them six ``haddr`` and one ``hwdata`` port-buffer nets and ``net19``, the
``hresetn`` buffer; the four endpoints' old nets where they are read; six tie nets; the spare
flip-flop's scan net). That figure is the ECO's goal on rerouted nets, set from the assignment before
the first trial. The route ran in a scratch session in which all 108,266 other nets were special wiring.

The first trial routed with no violation, but seven new wires ran at single spacing beside ``hclk`` and
``clk`` trunk nets of the clock's non-default rule, which asks double spacing (24 against 48 DEF units
on M4 and M5, 32 against 64 on M6). The held shapes of those nets are now widened by the rule's extra
spacing on M4 to M7. On that second trial the router reported 1,198 violations, all between held
shapes that the widening makes overlap or reach past the die's edge, and none on the 49 routed nets;
the nearest new wire lies 60 units beyond the rule's spacing. The finish step checks that the final
DEF holds every component and the special wiring as in route-8 and that exactly the 49 listed nets
differ.

=====================  ======  =====================================================
Step                   Time    Result
=====================  ======  =====================================================
Patch finder           16 s    4 endpoints, 1 flip-flop
Cone on layout nets    38 s    8 gates
Mapping, assignment    20 s    22 gates on 23 spares, 49 nets to route
Rewire                 3 s     70 pins moved
Hold and route         33 s    0 violations on routed nets
Splice and finish      23 s    setup +37.7 ps, hold +11.3 ps (flow's parasitics)
GDS                    21 s
Mask comparison        182 s   12 layers differ
=====================  ======  =====================================================

Masks
-----

``make eco-masks`` compares the ECO's GDS with route-8's by an XOR of every layer and of the top
cell's 1,266,764 placements. Twelve layers differ, which is the mask set of the change: M2, M3, M4, M5,
M6 and M7, and the vias V1, V2, V3, V4, V5 and V6 (XOR area from 0.02 um² on V6 to 16.6 um² on M5,
all inside (144.8, 2.3) to (212.5, 80.1) um). M1 is unchanged, and every layer below it (V0, LISD,
LIG, gate, fin, active, wells, implants, Vt and boundary) is the same, as are V7, M8, V8 and M9. The
comparison's self-test moves one cell by a site and fails on eleven base layers and the placements.

Timing
------

The changed paths, on the flow's parasitics (``make metal-eco-paths``), setup at SS and hold at FF:

==============================================  ==============  ==============  =============  =============
Through                                         Setup, route-8  Setup, ECO      Hold, route-8  Hold, ECO
==============================================  ==============  ==============  =============  =============
``ready_q`` D                                   +740.2 ps       +573.2 ps       +33.1 ps       +60.0 ps
``resp_q`` D                                    +764.4 ps       +538.5 ps       +29.5 ps       +92.7 ps
``_126543_`` A (``hrdata[0]``)                  +679.5 ps       +568.6 ps       +83.0 ps       +104.0 ps
``rebuffer4397`` A (``hrdata[2]``)              +659.0 ps       +556.7 ps       +84.6 ps       +116.3 ps
``spare_c006_ff_hclk_0`` D (DECODE_ERROR)       no path         +699.3 ps       no path        +35.4 ps
``spare_c006_ff_hclk_0`` QN (its scan net)      +2,273.5 ps     +801.0 ps       +19.4 ps       +62.9 ps
``rebuffer19`` Y (``hresetn``, 27 loads)        +833.6 ps       +655.5 ps       +21.3 ps       +22.6 ps
``port_buffer15773`` to ``15776``               +753.6 ps min   +555.5 ps min   +26.2 ps min   +33.6 ps min
==============================================  ==============  ==============  =============  =============

The worst setup slack through a touched net is +538.5 ps, against the AHB-Lite budget's 1.25 ns of the
2.5 ns period, and hold is met with at least +22.6 ps. The whole block's worst slacks are unchanged.

Sign-off
--------

``make signoff SIGNOFF_ARGS="--record"`` ran from a clean checkout of ``b905f1b`` with an empty
``build/``. It rebuilt route-8 with the final DEF of release 1.2 byte for byte (MD5 4db0f194), then
the ECO, whose final DEF equals the trial's (MD5 8396c7ab), and its views, and compared the masks. The
sign-off of both levels then ran side by side with the own checks, and took 139 minutes in all:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 372 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS mauve_rmw_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own-checks: PASS mauve_rmw
   own-checks: PASS mauve_rmw_eco2

The goals read cells_added, cells_removed, cells_moved and cells_resized 0 and nets_rerouted 49. The
ECO level's worst setup slack is +36.9 ps at SS (``wr_valid`` into ``u_tag_ram[1]``, route-8's worst
path, +36.3 ps on route-8), hold +10.2 ps at FF in both modes, IR drop 2.77%, 154.5 mW at TT, 0 DRC
violations, mutants 28 of 30 and 17 of 20, coverage 100% of lines and branches. Its own checks match
route-8's: clock insertion 325.8 ps and skew 68.0 ps at SS, clock-path transition 64.8 ps, SRAM leads
4.5 to 19.5 ps at SS, hold buffers 3.05%, SLVT 3.07%, every chain shifted (2,236 bits), no control
output unknown after reset with STICKY read after ``hresetn``, and the model check within 16.70 ps.

Route-8's level in the same run was killed by the kernel for lack of memory after its coverage check:
each sign-off process held about 14 GB beside its tools and the own checks. ``make signoff`` now runs
the two levels one after the other. Route-8's level was then run again alone on the same build
(``signoff run signoff/mauve_rmw.toml --record``), in 2 h 16 min beside nothing else:

.. code-block:: text

   SIGNOFF PASS mauve_rmw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +36.3 ps at SS and hold +10.2 ps at FF, as in release 1.2. The form of ``make signoff``
that runs the levels in sequence has not been run whole.

The revision-3 bench in ``b905f1b`` passed the sign-off bench, but the simulator warned after ``BENCH
PASS`` about queues used ahead of their declaration. ``1dcb413`` moves the declarations and changes no
check; the ECO level's design, bench, coverage, mutants and gate-level checks were run again on it:
design 14 of 14, bench 16 of 16, coverage 100% of lines and branches, gate-level
simulation 24 of 24, mutants 28 of 30 and 17 of 20 with the same five survivors as release 1.2, all
passed (``--only design,bench,coverage,mutants,gatesim`` on the same ECO layout).

Not checked
-----------

* dont_touch is not in the DEF, so the spare check does not see it; the finish step sets it again on
  the unused spares and tie nets.
* The router's violation count includes those between held shapes, which are counted and left aside.
* The SRAMs are black boxes in the GDS (fakeram), so their masks are not compared, only their
  placement.
