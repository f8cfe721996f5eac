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

This guide is for route-11, the candidate for release 1.5: revision 3 of the
block (ID 0x524D5703) with the finished recovery from lone channel starts,
built from synthesis on route-8's outline, pins, pin order, macro placement and
power grid. Route-11's whole sign-off run failed on static IR drop (see Power
grid), so it is not released; the released views are release 1.4's (route-9).
Timing and clock figures come from route-11's whole sign-off run and the own
checks in it (run record "Route-11"), unless a section names another run.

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
``hclk`` (400 MHz) enters at x = 175.21 µm and drives 264 flip-flops in the
south-east, 6 of them spares. The two clocks are asynchronous, and every
crossing between them goes through the block's own synchronizers, so the chip
needs no timing relation between them. In scan shift both run at 100 MHz.

The chip's clock tree must balance the block's insertion delay, measured to
the flip-flop and SRAM clock pins with the routed wires. The table gives
route-11's figures from the project's clock report, on the late (max) rising
arrival with the constraints' 5% OCV, which is the arrival that the plan
judges. Each figure includes the BUFx4_ASAP7_75t_R that the constraints put on
the ``clk`` port, while the timing models leave that driver out. The earliest
``clk`` sink is an SRAM clock pin, which leads its flip-flops by design.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` earliest sink (ps)
     - ``clk`` latest sink (ps)
     - ``clk`` skew (ps)
     - ``hclk`` insertion (ps)
     - ``hclk`` skew (ps)
   * - SS, 0.63 V, 100 C
     - 251.7
     - 304.1
     - 52.5
     - 108.4
     - 5.2
   * - TT
     - 191.7
     - 235.7
     - 44.0
     - 80.2
     - 6.0
   * - FF
     - 159.0
     - 202.4
     - 43.3
     - 65.4
     - 6.8

The ``hclk`` figures include its 6 spare flip-flops; without them the
figures are the same.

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

With that map the block's own static drop on route-11 is 2.51% on VDD and
3.50% on VSS, in the workload at TT, from route-11's whole sign-off run (run
record "Route-11"), so VSS misses the specification's 3% per rail. The drop is
confined to one rail below the north journal SRAMs, which the grid's SRAM halo
leaves without vias to its straps over the SRAMs' width; the next layout must
connect it. r10b, the first build of route-10's RTL, gave 2.53% and 2.37%
(run record "Route-10"). Route-9 gave 2.54% and 2.48% at
154.6 mW (run record "Route-9"). Route-8, on the same grid and bump map, gave 2.53% and 2.77% at
154.5 mW (run record "Route-8"). The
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
     - 1,606 each
   * - 14
     - ``clk``
     - 1,599
   * - 15
     - ``hclk``
     - 264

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

The block holds 1,020 spare cells and 84 tie cells in 84 clusters, spread over
the logic, so that a later fix can be made by changing metal only. Every
spare gate has its inputs tied off and its output open. The 90 spare
flip-flops (84 on ``clk`` and 6 on ``hclk``) are clocked from leaves of their
own clock's tree and sit on the scan chains. The instances are named
``spare_*``. The spares change no port and, with their ties, add 126.0 µm² of
cells, and the chip sees them only as load on the block's own clock trees and
scan chains, which the figures in this guide include.

Revision 3, route-10 and route-11
---------------------------------

Revision 3 answers an AHB-Lite transfer to an unlisted offset with the
two-cycle ERROR response, sets STICKY bit 2 (DECODE_ERROR) and reads ID
0x524D5703 (MAUVE-RMW interface, Registers). Software that probed unlisted
offsets and expected OKAY must not do so, and a fabric whose default slave
turns ERROR into a bus fault sees one.

Route-9, route-10 and route-11 also change what the tag pipeline may rely on around a fabric reset
and a broken job (MAUVE-RMW interface, Jobs, Poison and re-read and Protocol
errors):

* Answer every re-read request, also while ``rmw_ready`` is low. After a
  fabric reset the faulted job and the jobs behind it complete only once their
  re-sent returns are in, and TAG_FILL must wait for them.
* A job that ``rmw_ready`` cuts after its ``wr_`` beat 0 still leaves, late
  and with ``dw_replay`` high, and retires, so count it in the window until
  then and let the data array take its write. Its tile is undefined afterwards.
  A job cut before its ``wr_`` beat 0 never leaves and counts until the jobs
  before it retire. Number the next job on from the cut one.
* After a skew error the block may ask for a re-sent return a second time.
* A number that no job carries (a lone ``rr_`` start, a job cut before its
  ``wr_`` beat 0, or numbers that a sequence error skips) is stepped over, so
  the jobs after it leave; a job whose number skips ahead is taken and leaves
  with an undefined line.

Ports, pins, the outline and the power grid are as in release 1.2. The layout
is new, so every timing arc of the views moves: take route-11's views whole in
place of those of earlier releases.

Views
-----

``make views`` writes the hand-off views into ``build/flow/views`` once the
flow has written the final layout. Each timing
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
against the obstructions. Both pass on route-9, where every pin of the test top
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
is part of ``make checks-selftest``. The table gives mode ``func`` on route-9,
from its sign-off run's own checks. Mode ``shift`` gave the same figures. On
route-11 the check passes with its largest difference 20.62 ps, pessimistic,
at the setup of ``hsel`` at SS; its table was not copied here.

=============  =====  ======================  ========  =======  ===========  ========  =======  ===========
Port           Clock  Kind                    SS model  SS flat  SS bit diff  FF model  FF flat  FF bit diff
=============  =====  ======================  ========  =======  ===========  ========  =======  ===========
``wr_data``    clk    setup                       9.87     9.94  -0.26 [470]    -48.62   -48.56   0.11 [499]
``wr_data``    clk    hold                      235.88   235.71   0.24 [504]    162.83   162.81  -0.13 [469]
``rr_data``    clk    setup                      36.49    36.49  -0.12 [413]    -48.82   -48.83  -0.08 [305]
``rr_data``    clk    hold                      190.51   190.49   0.13 [397]    149.78   149.71  -0.10 [411]
``da_abort``   clk    setup                    -103.94  -103.91        -0.03    -84.29   -84.24        -0.05
``da_abort``   clk    hold                      219.16   219.02         0.14    151.85   151.84         0.01
``hsel``       hclk   setup                     286.28   280.16         6.12    130.92   128.14         2.78
``hsel``       hclk   hold                      -59.81   -75.24        15.43    -19.10   -26.20         7.10
``hwdata``     hclk   setup                     127.17   122.21     4.96 [2]     56.09    52.52     3.57 [2]
``hwdata``     hclk   hold                        9.93     2.99   16.76 [28]     18.20    16.78    8.90 [28]
``scan_in``    clk    setup                      24.97    24.92    -0.19 [6]    -28.09   -28.12     0.08 [2]
``scan_in``    clk    hold                      209.07   208.91     0.26 [5]    152.90   152.83    -0.14 [2]
``scan_in``    hclk   setup                       4.06     4.06         0.00     -4.90    -4.91         0.01
``scan_in``    hclk   hold                       52.08    52.09        -0.01     35.53    35.56        -0.03
``dw_data``    clk    clock to output, late     554.04   554.69    0.92 [23]    318.74   318.84    0.57 [51]
``dw_data``    clk    clock to output, early    373.50   373.47  -0.51 [463]    231.95   231.98   -0.36 [25]
``tu_state``   clk    clock to output, late     600.84   600.55     0.52 [3]    348.57   348.29     0.34 [1]
``tu_state``   clk    clock to output, early    463.72   463.93    -0.43 [2]    284.47   284.49    -0.21 [0]
``rmw_ready``  clk    clock to output, late     583.26   582.93         0.33    349.96   349.45         0.51
``rmw_ready``  clk    clock to output, early    502.98   502.95         0.03    302.06   301.99         0.07
``hrdata``     hclk   clock to output, late     653.59   652.46    7.49 [17]    339.02   335.56    3.46 [17]
``hrdata``     hclk   clock to output, early    236.15   245.34  -15.77 [30]    127.78   132.42   -8.49 [30]
``scan_out``   clk    clock to output, late     836.52   835.28     1.31 [9]    474.76   474.00     0.91 [6]
``scan_out``   clk    clock to output, early    502.14   502.12    -0.54 [1]    299.08   299.06    -0.37 [2]
``scan_out``   hclk   clock to output, late     381.20   380.58         0.62    205.37   205.11         0.26
``scan_out``   hclk   clock to output, early    331.81   331.80         0.01    177.09   177.09         0.00
=============  =====  ======================  ========  =======  ===========  ========  =======  ===========

The largest difference is 16.76 ps, at the hold of ``hwdata`` on ``hclk`` at
SS (bit 28), and the ``hsel`` hold differs by 15.43 ps. The worst bits of the
two sides can differ by more than the largest bit difference because they are
different bits.

The cause was traced on route-7 with the flow's parasitics, where the same
pattern showed in ``hwdata`` bits 16 to 31 and in the ``hsel`` hold. Both rows
come from the model writer's delay calculator, which times two inputs of one
gate that sit on the same net as switching together, while the sign-off timer
takes one input at a time. On route-7 the gate in front of each of those
capturing registers (an AO32x1) had two inputs on the port's net, and its
early fall was 15.3 ps faster at SS (7.9 ps at FF) in the model than in flat
timing. With that joint-input timing turned off in a scratch session, the
rewritten models matched flat timing within 0.7 ps on every row, ``hsel``
included. On route-9 both rows show again (``hsel`` hold 15.43 ps and setup
6.12 ps at SS); route-9's arcs were not traced cell by cell.

The models are therefore pessimistic on these hold arcs and never
optimistic, so a hold check that you make with the models is safe against
flat sign-off timing, at the cost of up to 17 ps of margin on ``hwdata`` at
SS. The early ``hrdata`` outputs (15.8 ps at SS), the ``hwdata`` setup
(5.0 ps) and the ``hsel`` setup (6.1 ps) are also pessimistic. The models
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
is judged at SS, where the report fails on a lead outside it. On route-11
every SRAM's lead lies in the window at SS, from 9.3 ps (``u_jb_ram``) to
25.5 ps (``u_mb_ram[7]``). At FF the leads are shorter, from 1.8 ps to
19.6 ps, and are reported for information. The worst hold slack at FF is
+24.0 ps into an SRAM (``u_tag_ram[0]``).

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
