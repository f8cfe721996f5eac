Counter clear ECO, eco1
=======================

Revision 2 (release 1.1) adds the CNT_CLEAR command, STATUS bit CLEAR_BUSY and a new ID, as specified in
the MAUVE-RMW interface (Counter clear, Revisions). The RTL of release 1.0.1 is frozen, so the change is a
functional ECO on route-7's routed database, made by ``make eco1`` from the patches in ``eco/``. Figures
below come from the ECO built from commit ``4ea668d`` with the patches of ``27d07d8``, unless a row names
another run. ``make eco1`` from an empty ``build/eco1`` gave the same final DEF, netlist and SPEF byte for
byte, and so did the clean-checkout ``make signoff`` of ``4153cab``, whose sign-off of this level gave
``SIGNOFF PASS mauve_rmw_eco1: 29 passed`` with every goal met (run record "Whole sign-off of both levels
from a clean checkout, release 1.1").

The patch
---------

The patched RTL was synthesized with the frozen synthesis script and compared with the frozen synthesis
netlist endpoint by endpoint, by 16,384 random patterns on same-named flip-flops, ports and SRAM outputs.
131 endpoints changed: the inputs of the 128 counter flip-flops and the outputs ``hrdata[0]``,
``hrdata[1]`` and ``hrdata[7]`` (ID and STATUS bit 7). 16,865 endpoints have a different gate structure in
the two syntheses but the same function, and are left as they are. The ECO copies the whole new cone of
each changed endpoint, down to flip-flop outputs and ports.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Clock domain
     - Gates
     - Flip-flops
   * - ``clk`` (counters, core side of the clear)
     - 638
     - 5
   * - ``hclk`` (read data, fabric side of the clear)
     - 56
     - 4
   * - Both (a gate whose cone reads both)
     - 1
     - 0
   * - Total
     - 695
     - 9

Targets
-------

The ECO's own targets were set from the patch report before the sign-off run, and stand as goals in
``signoff/mauve_rmw_eco1.toml``.

- Cells added, at most 800: the patch's 695 cells and 15% for repair buffers on the touched paths.
- Cells removed, at most 520: the old cones' 460 cells that feed nothing but the changed endpoints (counted
  in the design review, R28), and 10% for the repair buffers inside them.
- Cells moved, at most 15: no unchanged cell moves, because every one is locked. A cell that repair resizes
  may be shifted by the legalizer, and repair is expected to resize at most 2% of the 700 cells on the
  touched paths.
- Nets rerouted, at most 1,800: the nets of the 695 new cells, the nets of the about 460 removed cells, and
  the about 400 existing nets that gain or lose pins (the leaf flip-flop outputs of the new cones and the
  changed endpoints), about 1,560, with 15% for repair.

A first goal of 1,300 rerouted nets left out the removed cells' nets. Sign-off's frozen check counted 1,623
on the trial build (its count includes nets whose wires the router moved), and the goal was set again from
the derivation above.

Layout
------

The ECO starts from route-7's final database and removes the fill. It disconnects the changed endpoints,
copies in the new cones, removes the 457 gates left without loads, and adds the 9 flip-flops under their
synthesis names as SDFH scan flip-flops. Every unchanged cell is locked while the new cells are placed at
the centroid of their pins and legalized. 47 new cells came to lie up to 41 µm from that centroid, because
the rows beside the counters are nearly full. Each new flip-flop joins the nearest clock leaf of its own
clock whose path holds no clock gate (design review R22), and is stitched into a chain of its own clock
next to its nearest neighbour. Only the changed nets are routed again, then setup, hold and slew are
repaired on the touched paths with every other cell left in place, and the design is filled.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Source
   * - Cells added
     - 705
     - the patch and 1 hold buffer
   * - Cells removed
     - 457
     - dead gates and repair buffers of the old cones
   * - Cells resized
     - 10
     - repair on the counter paths
   * - Cells moved
     - 1
     - ``count[1][0]``, resized and shifted
   * - Nets rerouted
     - 1,170 (ECO report), 1,623 (sign-off frozen check)
     - the sign-off count includes neighbours' wires that the router moved
   * - Router violations
     - 0
     - ECO route and repair
   * - Clock leaves joined
     - ``clknet_leaf_450_clk``, ``clknet_leaf_143_clk``, ``clknet_leaf_3_hclk``
     - slowest edges 43.2, 56.4 and 66.4 ps at SS against 80 ps
   * - M8, V8, M9
     - unchanged, no signal wire
     - ECO report and sign-off frozen check

Scan chains
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chain
     - Route-7
     - eco1
     - Added
   * - 9
     - 1,452
     - 1,456
     - four ``clk`` flip-flops of the clear control
   * - 10
     - 1,452
     - 1,453
     - ``u_request_sync.second_stage``
   * - 15 (``hclk``)
     - 253
     - 257
     - the four ``hclk`` flip-flops
   * - 0 to 8, 11 to 14
     - 1,452
     - 1,452
     -

Every flip-flop is on a chain, and no chain begins or ends on a synchronizer's first stage.

Timing
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Worst slack
     - Route-7
     - eco1, flow's extraction
     - eco1, sign-off
   * - Setup, ``func``, SS
     - +35.3 ps (+40.5 sign-off)
     - +3.7 ps
     - +23.3 ps
   * - Hold, ``func``, FF
     - +10.1 ps (+10.0 sign-off)
     - +7.1 ps
     - +6.0 ps
   * - Setup, ``shift``, SS
     - +6,940.7 ps
     - +6,940.7 ps
     - +6,989.5 ps
   * - Hold, ``shift``, FF
     - +10.1 ps
     - +7.1 ps
     - +6.0 ps

The worst setup path after the ECO is the counter carry chain, ``count[3][0]`` to ``count[3][30]``, whose
cone was copied in and placed again. The worst hold path is ``hresetn`` into the new acknowledge
synchronizer's second stage. The sign-off column is ``signoff run signoff/mauve_rmw.toml --only
slack,electrical -D flow=build/eco1`` on the trial build, which passed 36 of 36 slack items and 13 of 13
electrical items.

Checks
------

On the trial build:

- The equivalence checker proves the ECO's final netlist equal to the resynthesized patched netlist,
  register by register, with ``scan_en`` held at 0 (``make eco1-equiv``).
- ``signoff run signoff/mauve_rmw_eco1.toml --only lock,design,size,structure,crossings,frozen,goals,equiv``
  passed lock, design, size, structure, equiv, crossings (8 of 8) and frozen (10 of 10, with 458 placement
  and 9 clock-tree exceptions). goals could not be judged by a partial run.
- ``make views-eco1 check-models-eco1 own-checks-eco1`` passed on a copy of the trial build: clk insertion
  331.2 / 259.4 / 223.6 ps and skew 64.5 / 51.5 / 47.0 ps at SS, TT and FF, highest clock-path transition
  68.5 ps at SS, hold-fix cells 3.07% of cell area, SLVT 2.43%, routed utilization 50.26%, scan through 16
  chains of 257 to 1,456 flip-flops, the reset run clean on the patched RTL and the ECO netlist, model check
  largest difference 22.61 ps (``hsel`` hold, pessimistic), abstract and access test passed.

The patched bench on both designs
---------------------------------

The patched bench was run by the sign-off bench check, in Verilator, on the patched RTL
(``signoff run signoff/mauve_rmw_eco1.toml --only lock,design,bench``) and on the frozen RTL with the same
bench (``make eco1-bench-frozen``, which copies ``build/eco1/src`` with the frozen ``rtl/`` and file list and
passes only if the bench fails at the ID read and in a run of every clear case). Given the patched RTL in
place of the frozen one (``ECO1_FROZEN_RTL`` and ``ECO1_FROZEN_DESIGN``), that target fails with
"eco1-bench-frozen: FAIL the bench passed on the frozen RTL", as it must.

.. code-block:: text

   patched RTL:  PASS  bench        16 of 16 items passed, 380 s
   frozen RTL:   FAIL  bench        12 of 16 items passed, 337 s
     fail run/test=resets: 2 errors, ... ahb: ID in the first cycle after fabric reset at 000 reads
          524d5701, expected 524d5702
     fail run/test=clear_resets,clear_first_access: 20 errors, ... reference clear: CLEAR_BUSY not set in
          the read after the write
     fail run/test=ahb,clear_id,clear_in_reset,clear_fill,clear_bist: 21 errors, ... ahb: ID at 000 reads
          524d5701, expected 524d5702
     fail run/test=protocol,clear_traffic,clear_repeat: 23 errors (case protocol: 0 errors, then the clear
          cases)

The eight runs without a revision-2 case pass on both. Run alone on the frozen RTL, every new case fails:
``clear_id`` at the ID read, ``clear_in_reset`` on an OKAY response to CNT_CLEAR during a core reset, and
the six others on CLEAR_BUSY not being set after the write.

Clocks after the ECO
--------------------

The own checks read the parasitics as sign-off extracts them, on eco1 and on route-7 alike.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at SS
     - Route-7
     - eco1
   * - ``clk`` insertion, skew
     - 331.0 ps, 64.5 ps
     - 331.2 ps, 64.5 ps
   * - ``hclk`` insertion, skew
     - 106.9 ps, 5.2 ps (253 flip-flops)
     - 122.0 ps, 20.2 ps (257 flip-flops)
   * - SRAM leads outside 0 to 30 ps
     - four
     - four: ``u_jd_ram[1]`` 30.9, ``u_mb_ram[1]`` 34.1, ``[5]`` 32.8, ``[6]`` 35.2 ps

The four ``hclk`` flip-flops of the clear control hang on ``clknet_leaf_3_hclk`` some way from its driver,
which puts the latest ``hclk`` sink 15 ps later and raises ``hclk``'s skew, which has no target, to 20.2 ps.
The worst hold path of the ECO, ``hresetn`` into the new acknowledge synchronizer (+6.0 ps), ends at one of
them. The SRAM leads are route-7's, since the tree is frozen.

Not done or not checked
-----------------------

- The patch finder compares endpoints by random simulation, so a very rare difference could be missed by
  it. The equivalence proof of the whole netlist would then fail.
- The ECO copies whole cones rather than reusing equal nets inside them, so it removes and adds about 450
  cells that a finer patch would keep. Matching the new cones' internal nets to existing ones by their
  signatures would leave about the logical change of 150 to 300 gates. This was not tried.
- The picture ``runs/eco1_layout.png`` shows the ECO's area of route-7, with its cells and rerouted nets.
