MAUVE-RMW integration notes
===========================

MAUVE-RMW is one flat hard block, ``mauve_rmw``, placed once in each L2
slice. It takes partial writes from the slice's tag pipeline on its west edge,
sends merged and recompressed tiles to the data array on its east edge, and
has its AHB-Lite slave, clocks, resets, scan and BIST on the south edge. This
guide tells you how to place it, clock it, feed it and time it at the chip
level, and how to read its hand-off views. The block's behaviour at its ports
is specified in the MAUVE-RMW interface, and its structure in the MAUVE-RMW
design plan.

This guide is for release 1.3, revision 3 of the block (ID 0x524D5703), whose
layout is ``mauve_rmw_eco2``: route-8 with 23 of its spare cells connected by
new wires on M1 to M7 (see Revision 3). Every cell, every pin and every layer
below the first metal is route-8's, and the change needs new masks for M2 to M7
and V1 to V6 only. Route-8 itself is revision 2 (release 1.2, ID 0x524D5702),
built from synthesis of revision 2 on route-7's outline, pins, macro placement
and power grid, and it is still built by ``make``. Timing and clock figures
come from the ECO layout with the parasitics as sign-off extracts them (run
record "Decode-error ECO"), or from route-8 where the ECO leaves them as they
were (run record "Route-8"), unless a section names another run.

Placement in the slice
----------------------

The outline is a rectangle of 318.546 x 238.950 µm (76,117 µm²), fixed at RTL
freeze, with the origin at the south-west corner. Place it unrotated (R0). No
other orientation was built or checked.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Edge
     - What the block has there
     - What it expects beyond the edge
   * - West
     - The write channel (``wr_``), the read-return channel (``rr_``) and the
       status outputs ``rmw_ready`` and ``rmw_reread_*``, all on ``clk``
     - The slice's tag pipeline, which drives the channels from registers and
       samples the status outputs
   * - East
     - The data-array write (``dw_``), the tag-store update (``tu_``) and the
       abort input (``da_``), all on ``clk``
     - The data array, which captures the write in registers and drives the
       abort from a register
   * - South
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``, the AHB-Lite slave, scan
       and BIST
     - The clock and reset controllers, the slice's AHB-Lite interconnect
       (400 MHz fabric) and the test controller
   * - North
     - No pins. SRAMs run along the north edge.
     - Anything. Keep chip routing off the block (see Layers).

Pins
----

Every signal pin lies on the die edge. Positions are the pin centres, in µm
along the edge from the south-west corner (y on the west and east edges, x
on the south edge), taken from the final DEF.

.. list-table::
   :header-rows: 1
   :widths: 10 34 10 28 18

   * - Edge
     - Ports, in order along the edge
     - Pins
     - Position (µm)
     - Layer
   * - West
     - ``rmw_reread_seq``, ``rmw_reread_valid``, ``rmw_ready``
     - 8
     - 11.24 to 11.92
     - M4
   * - West
     - ``rr_data``, ``rr_poison``, ``rr_seq``, ``rr_valid``
     - 520
     - 69.61 to 119.44
     - M4
   * - West
     - ``wr_data``, ``wr_be``, ``wr_seq``, ``wr_tile``, ``wr_valid``
     - 596
     - 132.11 to 189.23
     - M4
   * - East
     - ``da_abort_seq``, ``da_abort``
     - 7
     - 11.34 to 11.92
     - M4
   * - East
     - ``tu_state``, ``tu_tile``, ``tu_valid``
     - 18
     - 22.19 to 23.82
     - M4
   * - East
     - ``dw_data``, ``dw_seq``, ``dw_tile``, ``dw_replay``, ``dw_poison``,
       ``dw_last``, ``dw_beat``, ``dw_valid``
     - 537
     - 110.51 to 161.96
     - M4
   * - South
     - ``rst_n``
     - 1
     - 156.05
     - M7
   * - South
     - ``clk``
     - 1
     - 159.28
     - M5
   * - South
     - ``hclk``, ``hresetn``, AHB-Lite (``hsel`` to ``hresp``)
     - 88
     - 175.21 to 183.56
     - M5
   * - South
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 33
     - 270.83 to 273.90
     - M5
   * - South
     - ``bist_start``, ``bist_done``, ``bist_fail``
     - 3
     - 296.27 to 296.46
     - M5

The abstract LEF gives every pin's exact shape. Within a bus the bits are in
order, lowest bit nearest the south-west corner of its group.

Clocks
------

``clk`` (1.1 GHz, 0.909 ns) enters at x = 159.28 µm on the south edge, on M5,
and drives a tree of LVT and SLVT buffers with clock gates at the leaves.
``hclk`` (400 MHz) enters at x = 175.21 µm and drives 266 flip-flops in the
south-east, 9 of them spares. The two clocks are asynchronous, and every
crossing between them goes through the block's own synchronizers, so the chip
needs no timing relation between them. In scan shift both run at 100 MHz.

The chip's clock tree must balance the block's insertion delay, measured to
the flip-flop and SRAM clock pins with the routed wires. The table gives
route-8's figures from the project's clock report, on the late (max) rising
arrival with the constraints' 5% OCV, which is the arrival that the plan
judges. Each figure includes the BUFx4_ASAP7_75t_R that the constraints put on
the ``clk`` port, while the timing models leave that driver out. The driver
and the wire to the root buffer take 16.2 ps at SS, 11.0 ps at TT and 8.7 ps
at FF. The earliest ``clk`` sink is an SRAM clock pin, which leads its
flip-flops by design.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` earliest sink (ps)
     - ``clk`` latest sink (ps)
     - ``clk`` skew (ps)
     - ``hclk`` insertion (ps)
     - ``hclk`` skew (ps)
   * - SS, 0.63 V, 100 C
     - 257.1
     - 325.1
     - 68.0
     - 129.5
     - 12.6
   * - TT
     - 198.6
     - 249.5
     - 50.9
     - 96.0
     - 10.7
   * - FF
     - 167.3
     - 211.0
     - 43.8
     - 78.7
     - 10.5

The ``hclk`` figures include its 9 spare flip-flops, and one of them is the
earliest ``hclk`` sink at every corner. Without the spares the ``hclk`` skew is
12.2 ps at SS.

The Liberty models carry this latency in their arcs, so a chip that times the
block from its models needs no extra latency figure. The clock paths carry a
transition limit of 80 ps in both modes, and the constraints assume a
BUFx4_ASAP7_75t_R driving each clock pin. Drive ``clk`` with at least that
strength, so that the edge at the pin stays within the limit.

Port budgets
------------

The specification gives each interface a share of the cycle outside the block.
The block's constraints express them as external delays against the mean
clock arrival at its own flip-flops, so a budget holds when the chip's clock
reaches the neighbouring register at the same time as the block's registers.
The hand-off SDC of each mode holds the same budgets with the arrival written
out as a number.

.. list-table::
   :header-rows: 1
   :widths: 30 14 12 22 22

   * - Ports
     - Direction
     - Clock
     - Outside the block, ``func``
     - Outside the block, ``shift``
   * - ``wr_*``, ``rr_*``, ``rst_n``
     - input
     - ``clk``
     - 410 ps
     - 410 ps
   * - ``da_*``
     - input
     - ``clk``
     - 455 ps
     - 455 ps
   * - ``dw_*``, ``tu_*``, ``rmw_*``, ``bist_done``, ``bist_fail``
     - output
     - ``clk``
     - 360 ps
     - 360 ps
   * - AHB-Lite inputs, ``hresetn``
     - input
     - ``hclk``
     - 1.25 ns
     - 1.25 ns
   * - AHB-Lite outputs
     - output
     - ``hclk``
     - 1.25 ns
     - 1.25 ns
   * - ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - both
     - ``clk``
     - 0.1 ns (data held off)
     - 2.5 ns
   * - ``scan_in[15]``, ``scan_out[15]``
     - both
     - ``hclk``
     - 0.1 ns (data held off)
     - 2.5 ns
   * - ``bist_start``
     - input
     - none
     - wire to the synchronizer within one ``clk`` period
     - same

Minimum delays are 0 on every port, so the chip's paths need no hold padding
beyond their own. Each port is assumed to be driven by a BUFx4_ASAP7_75t_R and
to carry 4 fF of load.

Resets
------

Both resets are active low and synchronous to their own clock. Assert and
release each on its clock's rising edge, from a register of the reset
controller. A transfer in the first cycle after a reset ends is accepted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles and at least 10 ns
   * - ``hresetn``
     - ``hclk``
     - 4 ``hclk`` cycles and at least 16 ``clk`` cycles

After a core reset alone ``rmw_ready`` rises about 6 ``clk`` cycles after
``rst_n`` rises, once the core has reloaded its configuration. The tag store
keeps its contents across any reset, and after a cold start or a BIST run
software must fill it with clear states (register TAG_FILL) before the tag
pipeline sends a job. The interface specification says what each reset clears
and keeps.

Power
-----

The block has one supply, VDD at 0.7 V nominal, and ground VSS. Its own grid
ends in vertical M9 straps 1.6 µm wide, VDD and VSS alternating every 10 µm
(20 µm between straps of one rail). The chip feeds them through bumps,
and the block was analysed with this bump map:

* sites on a 40 µm grid, 8 columns by 6 rows centred on the die, the rails in
  a checkerboard (24 bumps each);
* pads 16 µm square, 24 µm apart between rails;
* each pad centred between a VDD and a VSS strap, feeding its own rail's
  strap along the pad's 16 µm.

The abstract LEF gives the M9 straps as the supply pins, and the sign-off
configuration lists the feed points.

With that map the block's own static drop on route-8 is 2.53% on VDD
and 2.77% on VSS, against the specification's 3% per rail, in the
workload at TT (154.5 mW), from the sign-off run of route-8 (run record
"Route-8"). Route-7, on the same grid and bump map, gave 2.52% and 2.38% at
153.9 mW (run record "Whole sign-off from a clean checkout, route-7"). The
block takes the whole 3% as its share. The chip's package and grid drop adds
to the block's, so if the chip spends part of the 3% above M9, the block's
figure must fit in what is left, and a map with fewer bumps than the one above
needs a new analysis.

Layers
------

Signals use M1 to M7, and M8 and M9 carry the block's power grid. The abstract
LEF obstructs M1 to M7 and the cuts V1 to V7 over the whole outline, except a
window at each signal pin on the pin's own layer, because the block routes
signals up to M7 everywhere. The Views section gives the windows. M8, V8 and
M9 are obstructed where the block draws its grid (47 M8 straps, 729 via
arrays, 31 M9 straps), so the gaps between the straps are open in the LEF.
The block was analysed with nothing of the chip's on M8 and M9 over it apart
from the bumps, so keep chip signals off the block.

Scan and BIST
-------------

Every flip-flop is a scan flip-flop. Scan shift is the ``shift`` mode, with
``scan_en`` at 1 and both clocks at 100 MHz. In ``func`` mode hold
``scan_en`` at 0.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flip-flops)
   * - 0 to 13
     - ``clk``
     - 1,458 each
   * - 14
     - ``clk``
     - 1,454
   * - 15
     - ``hclk``
     - 266

Every chain passes its data through without inversion, so ``scan_out``
equals ``scan_in`` shifted. The 90 spare flip-flops sit on the chains of their
own clock like any other flip-flop.

The chains are stitched by placement order, so their order follows the layout
and not the RTL. The project's scan check shifts a pattern through every chain
of the routed netlist. In ``shift``, ``scan_en`` and the scan data are timed
against ``clk`` (``hclk`` for chain 15) with 2.5 ns outside the block. In
``func`` the constraints hold ``scan_en`` at 0, so the change between the
modes is not timed: switch ``scan_en`` while the clocks are stopped or run at
the shift frequency.

BIST runs a March C- test over all 17 SRAMs. Raise ``bist_start`` (it is
synchronized inside) and wait for ``bist_done``, about 2,600 ``clk`` cycles
later. ``bist_fail`` is valid with ``bist_done``. BIST destroys the
SRAMs' contents, so fill the tag store again afterwards, and ``rmw_ready``
stays low while BIST runs.

Spare cells
-----------

The block holds 950 spare cells and 81 tie cells in 81 clusters, spread over
the logic, so that a later fix can be made by changing metal only. Every
spare gate has its inputs tied off and its output open. The 90 spare
flip-flops (81 on ``clk`` and 9 on ``hclk``) are clocked from leaves of their
own clock's tree and sit on the scan chains. The instances are named
``spare_*``. The spares change no port and, with their ties, add 119.1 µm² of
cells, and the chip sees them only as load on the block's own clock trees and
scan chains, which the figures in this guide include.

Revision 3
----------

Revision 3 answers an AHB-Lite transfer to an unlisted offset with the
two-cycle ERROR response, sets STICKY bit 2 (DECODE_ERROR) and reads ID
0x524D5703 (MAUVE-RMW interface, Registers). Software that probed unlisted
offsets and expected OKAY must not do so, and a fabric whose default slave
turns ERROR into a bus fault sees one. Ports, pins, the outline, the clock tree,
the power grid and the scan chains are as in release 1.2, so the block's
place, its clock and supply connections and its scan test do not change. The
spare flip-flop that holds DECODE_ERROR keeps its place on its chain, and the
chains keep their lengths and order.

You must take the ECO's views (``build/eco2/views``) in place of route-8's,
because the arcs of the AHB-Lite port move. The change reads the address,
``hsel``, ``htrans[1]``, ``hready``, ``hwrite``, ``hwdata[2]`` and
``hresetn`` into the new decode through spare gates, and the outputs that the
patch drives or loads come later:

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Arc (func mode, views' Liberty)
     - Change at SS
     - Change at FF
   * - ``haddr[2]`` to ``haddr[11]`` setup to ``hclk``
     - +176 to +296 ps
     - +74 to +131 ps
   * - ``hsel``, ``htrans[1]``, ``hready`` setup
     - +186 ps
     - +79 ps
   * - ``hwdata[2]`` setup
     - +180 ps
     - +91 ps
   * - ``hresetn`` setup
     - +153 ps
     - +50 ps
   * - ``hwrite`` setup
     - +72 ps
     - +34 ps
   * - ``hreadyout`` clock to output
     - +48 ps
     - +20 ps
   * - ``hrdata[0]``, ``hrdata[1]``, ``hrdata[2]``, ``hrdata[19]``
       clock to output
     - up to +48 ps
     - up to +40 ps
   * - ``hclk`` minimum period
     - +197 ps
     - +45 ps

Every other arc moves by less than 1 ps except ``hwdata[19]`` setup (10 ps
shorter at SS) and a few ``hrdata`` and ``dw_data`` arcs by 1 to 20 ps, where
re-extraction beside the new wires moved their load. Every input still meets
the AHB-Lite budget of 1.25 ns and every output its own budget in sign-off, and
the model check compares these views with flat timing on every bit. Take the
new ID into any software or test that checks it, and the new ERROR into
verification of the fabric's decoder.

Views
-----

``make views`` writes the hand-off views of release 1.2 into
``build/flow/views`` once the flow has written the final layout. Each timing
model is written in a session of its own with one corner loaded, because a
session with several corners gives the fast model the slow clock-to-output,
and without the port drivers, which the writer would otherwise count into
every arc. The rule fails if a view is missing or empty.

The SRAMs have a typical Liberty view only, so the same SRAM tables are read
at every corner, with the doubled derate of the constraints (0.90 early,
1.10 late) standing in for their corners. The last column names what rests on
those tables.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 48

   * - File
     - Mode
     - Corner
     - Rests on the typical-only SRAM views
   * - ``mauve_rmw.lef``
     - all
     - all
     - Nothing.
   * - ``mauve_rmw_func.sdc``, ``mauve_rmw_shift.sdc``
     - func, shift
     - all
     - The SRAM derates. The reference pins of the port delays were chosen
       at the slow corner.
   * - ``mauve_rmw_func_slow.lib``, ``mauve_rmw_shift_slow.lib``
     - func, shift
     - slow
     - Setup and hold at ``wr_tile`` (10 of 13 bits) and ``wr_valid``, whose
       paths end at the tag-store SRAMs, and the minimum period where an SRAM
       path sets it. The models hold no power.
   * - ``mauve_rmw_func_typical.lib``, ``mauve_rmw_shift_typical.lib``
     - func, shift
     - typical
     - As at the slow corner.
   * - ``mauve_rmw_func_fast.lib``, ``mauve_rmw_shift_fast.lib``
     - func, shift
     - fast
     - As at the slow corner.
   * - ``mauve_rmw.v``
     - all
     - all
     - The SRAMs' power, if you take it from their Liberty with this netlist.
   * - ``mauve_rmw_slow.spef``, ``mauve_rmw_typical.spef``,
       ``mauve_rmw_fast.spef``
     - all
     - slow, typical, fast
     - Nothing. The kit has one set of extraction rules, so the three files
       hold the same extraction. It is OpenROAD's extraction of the final
       DEF, set up as the sign-off command sets up its own, and equals
       sign-off's files apart from the date line. The Liberty models and
       the model check are made with it.
   * - ``mauve_rmw.gds``
     - all
     - all
     - Nothing. The SRAMs are empty boxes, since the kit has no layout for
       them.

Read the LEF as a block. Its 1,812 signal pins are where the final DEF has
them, and ``VDD`` (15 straps) and ``VSS`` (16 straps) are pins on the M9
straps, 1.6 µm wide and 234.6 µm long, where your grid lands.

Reach every signal pin on its own layer from outside the die: along M4 from
the west or east, along M5 or M7 from the south, and never by a via onto the
pin. The block's wires of other nets cross the pins on the layers above and
below, so those layers and the cuts stay obstructed. On the pin layer each pin
has a window in the obstruction, sized from the technology LEF's rules:

=====  =====  ==================  ============  ======================  ===========  ============
Layer  Pins   Pin width x depth   Beside pin    Beside a group's end    Behind pin   Window depth
=====  =====  ==================  ============  ======================  ===========  ============
M4     1,686  0.024 x 0.084 µm    0.024 µm      0.072 µm                0.072 µm     0.156 µm
M5     125    0.024 x 0.084 µm    0.024 µm      0.072 µm                0.072 µm     0.156 µm
M7     1      0.032 x 0.069 µm    0.032 µm      0.072 µm                0.072 µm     0.141 µm
=====  =====  ==================  ============  ======================  ===========  ============

Beside each pin the window leaves the layer's minimum spacing. Inside a group
the pins are 0.096 µm apart, so the obstruction between two windows is a strip
0.024 µm wide, narrower than the 0.025 µm at which the wide-shape spacing
starts. The technology LEF sets ``USEMINSPACING OBS OFF``, so a router keeps
the wide-shape spacing of 0.072 µm from the rest of the obstruction, and the
window gives exactly that behind the pin's inner end and beside the outer pin
of each group. That depth also covers the end-of-line rules. No window holds a
wire of another net on the pin layer.

``make views`` checks the written LEF against the final DEF and fails if a
window is obstructed, if a window holds another net's wire, or if a pin is
missing or lies on another edge than in the DEF. ``make check-abstract-access``
routes a test top with a register beside each pin and checks the routed wires
against the obstructions. Both pass on route-8, where every pin of the test top
is reached and routed without a violation, and both fail on the 1.0 abstract,
whose obstructions covered the pins (run record "Pin access of the abstract").

Load one timing model per corner, with the mode's constraints at the top. Each
model is one cell, ``mauve_rmw``, in a library named after its mode and corner
(for example ``mauve_rmw_func_slow``). Its tables are indexed by the slew at
the port and, at outputs, by the total load, which includes the block's wire
to the pin. The writer leaves the on-chip-variation derates out of the delay
arcs (clock to output), so your ``set_timing_derate`` applies to them as to
any cell, while the setup and hold arcs already carry the block's derates.
Give the ports your own drivers and loads. The writer also leaves out path
exceptions with ``-to`` or ``-through`` (the ``clk`` and ``hclk``
crossings), so arcs across the two clocks are tighter than the constraints.
The two modes give the same port arcs. For flat timing, read ``mauve_rmw.v``,
the SPEF of the corner and the mode's SDC.

Models against flat timing
--------------------------

``make check-models`` compares the models of each mode at the slow and fast
corners with flat timing of the routed block (the netlist with the corner's
SPEF and the mode's constraints, without port drivers), bit by bit. Each row
gives the worst bit of the port on that clock on each side, in ps, and the bit
whose own difference (model less flat) is largest. Setup and hold are given as
the time that the port needs before or after the clock edge. For these and
for the late clock to output, a model figure above flat timing is the
pessimistic side. For the early clock to output, a figure below it is. The check fails on a
missing file, arc or bit, on a bit whose optimistic difference is over 5 ps
(which would hide a miss at the chip) and on one whose pessimistic difference
is over 25 ps. A Liberty file with one arc scaled makes it fail, and that case
is part of ``make checks-selftest``. The table gives mode ``func`` on route-8.
Mode ``shift`` gave the same differences, and its figures differ only in the
worst ``scan_in`` setup on ``clk`` at FF (-11.35 ps in the model, -11.36 ps in
flat timing). In the sign-off run of release 1.2 the check failed because its
flat reference ignored the scan enable in mode ``shift``. The figures are from
the check with that fault fixed, run again on the same layout and views (run
record "Route-8").

=============  =====  ======================  ========  =======  ===========  ========  =======  ===========
Port           Clock  Kind                    SS model  SS flat  SS bit diff  FF model  FF flat  FF bit diff
=============  =====  ======================  ========  =======  ===========  ========  =======  ===========
``wr_data``    clk    setup                      13.95    13.96  -0.25 [347]    -40.98   -40.91  -0.12 [347]
``wr_data``    clk    hold                      224.39   224.30   0.14 [294]    148.77   148.69   0.15 [367]
``rr_data``    clk    setup                      -8.29    -8.25  -0.07 [499]    -56.32   -56.33    0.04 [94]
``rr_data``    clk    hold                      165.32   165.33  -0.05 [445]    134.07   134.07    0.03 [61]
``da_abort``   clk    setup                     -66.85   -66.81        -0.04    -65.26   -66.19         0.93
``da_abort``   clk    hold                      182.89   182.80         0.09    130.44   130.41         0.03
``hsel``       hclk   setup                     257.08   252.59         4.49    115.18   112.88         2.30
``hsel``       hclk   hold                      -60.07   -60.65         0.58    -17.27   -17.48         0.21
``hwdata``     hclk   setup                     137.10   136.87     4.80 [2]     61.81    61.69    3.43 [30]
``hwdata``     hclk   hold                       24.27    13.19   16.65 [20]     26.86    21.84    8.97 [20]
``scan_in``    clk    setup                      53.76    53.71     0.17 [5]    -10.66   -10.66     0.12 [3]
``scan_in``    clk    hold                      187.42   187.38    -0.17 [0]    138.66   138.60    -0.10 [3]
``scan_in``    hclk   setup                      82.21    82.28        -0.07     20.43    20.37         0.06
``scan_in``    hclk   hold                       13.46    13.46         0.00     18.59    18.63        -0.04
``dw_data``    clk    clock to output, late     526.48   526.28   0.71 [321]    295.28   295.03   0.52 [445]
``dw_data``    clk    clock to output, early    345.45   345.42  -0.73 [470]    212.99   213.04   -0.43 [25]
``tu_state``   clk    clock to output, late     566.01   565.89     0.57 [2]    323.11   322.71     0.50 [3]
``tu_state``   clk    clock to output, early    451.51   451.70    -0.26 [1]    273.21   273.23    -0.17 [1]
``rmw_ready``  clk    clock to output, late     563.68   563.68         0.00    337.42   337.39         0.03
``rmw_ready``  clk    clock to output, early    485.94   486.11        -0.17    288.34   288.66        -0.32
``hrdata``     hclk   clock to output, late     667.13   666.09    1.54 [30]    341.12   340.56    0.72 [15]
``hrdata``     hclk   clock to output, early    247.14   247.14  -14.68 [28]    136.19   136.28   -7.96 [28]
``scan_out``   clk    clock to output, late     806.27   805.85     1.14 [8]    464.04   463.50     0.81 [8]
``scan_out``   clk    clock to output, early    477.52   477.77    -0.50 [6]    283.40   283.39    -0.44 [0]
``scan_out``   hclk   clock to output, late     474.44   473.95         0.49    247.52   247.27         0.25
``scan_out``   hclk   clock to output, early    422.23   422.45        -0.22    216.44   216.52        -0.08
=============  =====  ======================  ========  =======  ===========  ========  =======  ===========

The largest difference is 16.65 ps, at the hold of ``hwdata`` on ``hclk`` at
SS (bit 20). In ``hwdata`` bits 8 and 17 to 31 the model asks 15.9 to 16.7 ps
more hold than flat timing at SS (8.1 to 9.0 ps at FF), while the other bits
agree within 0.7 ps. The worst bits of the two sides differ by 11.08 ps because
they are different bits, ``hwdata[24]`` in the model and ``hwdata[10]`` in flat
timing.

The cause was traced on route-7 with the flow's parasitics, where the same
pattern showed in ``hwdata`` bits 16 to 31 and in the ``hsel`` hold. Both rows
come from the model writer's delay calculator, which times two inputs of one
gate that sit on the same net as switching together, while the sign-off timer
takes one input at a time. On route-7 the gate in front of each of those
capturing registers (an AO32x1) had two inputs on the port's net, and its
early fall was 15.3 ps faster at SS (7.9 ps at FF) in the model than in flat
timing. With that joint-input timing turned off in a scratch session, the
rewritten models matched flat timing within 0.7 ps on every row, ``hsel``
included. On route-8 the ``hsel`` hold agrees within 0.6 ps, and ``hsel``
differs instead in its setup, by 4.49 ps at SS (2.30 ps at FF). Route-8's
``hwdata`` bits and its ``hsel`` setup were not traced cell by cell.

The models are therefore pessimistic on these hold arcs and never
optimistic, so a hold check that you make with the models is safe against
flat sign-off timing, at the cost of up to 17 ps of margin on ``hwdata`` at
SS. The early ``hrdata`` outputs (14.7 ps at SS), the ``hwdata`` setup
(4.8 ps) and the ``hsel`` setup (4.5 ps) are also pessimistic. The models
flag the ``hrdata`` pins as behind gates with joint inputs, and these rows
were not traced further. The ``clk`` rows agree within 1.2 ps. The trace is
in the run record "Timing models, ``hwdata`` hold".

Clock and hold report of the SRAMs
----------------------------------

``make macro-report`` writes ``mauve_rmw_macro_clock.rpt`` beside the views.
For each SRAM, at SS and FF in both modes, it gives the clock arrival at the
SRAM's clock pin, the arrivals of the flip-flops that drive its inputs and of
those that capture its outputs (each against the pin), the lead of the pin
over its driving flip-flops against the plan's window of 0 to 30 ps, the worst
hold slack at FF into and out of the SRAM, and the hold cells on those paths.
Arrivals are late (max) rising edges, as in the clock report, and the window
is judged at SS, where the report fails on a lead outside it. On route-8
every SRAM's lead lies in the window at SS, from 4.5 ps (``u_mb_ram[0]``) to
19.5 ps (``u_jd_ram[2]``). At FF the leads are shorter, from 1.0 ps
(``u_mb_ram[3]``) to 12.5 ps (``u_tag_ram[1]``), and are reported for
information. The worst hold slack at FF is +27.8 ps into an SRAM
(``u_tag_ram[3]``) and +162.5 ps out of one, with 14 hold cells (0.82 µm²) on
input paths and 4 (0.23 µm²) on output paths. Both modes give these figures.
The run record "Route-8" has the leads of every SRAM against route-7's.

Estimates
---------

The SRAMs are the kit's fakeram macros, whose Liberty views hold one typical
corner and no layout. So the following figures are estimates:

* every timing arc into, out of or through an SRAM, at every corner (the
  constraints give the SRAMs twice the cells' derate to cover this);
* the block's power, and the IR drop, which rest on the fakeram power plus the
  specification's 3 mW per 64x256 and 1.5 mW per other macro;
* the GDS, in which the SRAMs are empty boxes to be replaced by the real
  macros' layouts.

The kit has one parasitic extraction corner, so the SPEF files of the three
corners hold the same parasitics, and only the cells' Liberty differs between
the corners.
