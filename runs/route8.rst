Route-8
=======

Route-8 is the base layout of revision 2. It is built from synthesis of the RTL that holds the counter
clear, on route-7's outline, pins, pin order, macro placement, power grid and channels, with three
changes to the flow: spare cells, the SRAM clock trim on the judged arrival and again after routing,
and pin-access windows kept clear of other nets. The pins now come from a frozen table of route-7's.
No report showed a cause to move a macro, a channel or the grid, so they stay as they are. The figures
below come from the whole sign-off run of commit ``3f6c465`` from a clean checkout and from the own
checks in it, unless a line names another run.

What changed and why
--------------------

* Revision 2 is ordinary RTL, so the block is synthesized again: 83,995 cells and 22,042 registers
  after synthesis. Release 1.1's ECO had to leave the clock tree and every placement of route-7 as
  they were.
* Spare cells (MAUVE-RMW design plan, Spare cells): 950 spares and 81 ties in 81 clusters on a
  22 µm grid, added to the globally placed design before the scan chains are stitched.
* SRAM clock trim. The tree stage now trims each SRAM's clock chain on the late arrival at SS with
  5% OCV, the arrival that the clock reports judge, and aims at the middle of the 0 to 30 ps window.
  Route-7's trim had read the midpoint of the early and late arrival, and four leads ended over the
  window. The repair stage on the extracted routes reads every lead again and resizes the buffer that
  drives a pin alone where routing moved the lead within 5 ps of an edge.
* Pin-access windows. On the first trial with spares on the chains the router ran a wire of
  ``wr_data[112]`` onto ``wr_data[92]``'s track 0.07 µm behind its pin, inside the window that the
  abstract opens for the top's wire, and the views stopped (``abstract_lef: FAIL the window of
  wr_data[92] holds a wire of wr_data[112]``). The layers beside each port pin's layer are now
  obstructed over the pin and 0.3 µm behind it before global routing (3,624 obstructions).
* Frozen pins. The pins stage had placed each edge group with the pin placer inside its span, and
  with the new netlist the placer moved the pins: on r8c the ``wr_`` group lay 3.74 µm and the ``dw_``
  group 1.44 µm further south than on route-7, and ``rst_n`` moved from M7 to M5. The pin placement of
  RTL freeze is now a table written from route-7's final DEF (``flow/pins_frozen.tsv``, by
  ``scripts/pin_table.py``), and the pins stage gives each port its shape from it. The pins stage's
  DEF has route-7's PINS section byte for byte.
* Timing margins. The repair on the global routes aims 30 ps above zero, because extraction read
  setup about 20 ps worse than the global routes, and the repair on the extracted routes keeps hold
  11 ps clear but mends only the ends under that margin. Without that limit one round padded every
  end close to the margin with 3,855 hold buffers for 23 ends under it.

.. image:: route8_spares.png
   :width: 640
   :alt: Spare clusters of route-8

The picture shows the standard cells (grey), the SRAMs (green), the spare gates (yellow) and the
spare flip-flops on ``clk`` (magenta) and ``hclk`` (cyan), each drawn enlarged. The clusters stand on
the 22 µm grid wherever a tile holds logic, with ten more beside flip-flops that the grid leaves out
of reach, in the gaps beside the SRAMs and along the die's edges. ``make spares-picture`` draws it.

Trial runs
----------

The trial runs were made in folders of their own from the same synthesis. Their figures are the
flow's, with its own extraction.

.. list-table::
   :header-rows: 1
   :widths: 20 50 10 10 10

   * - Run
     - Change
     - Setup (ps)
     - Hold (ps)
     - Leads at SS (ps)
   * - base
     - Revision 2 with route-7's scripts, no spares
     - +27.7
     - +9.7
     - all inside
   * - r8a, first
     - Spares after the chains, trim on the judged arrival, routed trim
     - +30.8
     - +10.5
     - 13.8 to 21.8
   * - r8a, margin
     - Setup repair on the global routes aiming 30 ps above zero
     - +53.3
     - +10.1
     - all inside
   * - r8a, grid of 22 µm
     - Reach margin of 2 µm and tiles with 50 logic cells or more
     - +62.7
     - +9.0
     - 11.1 to 21.2
   * - r8a, hold margin
     - Hold on the extracted routes kept 11 ps clear, ends under the margin only
     - +62.7
     - +11.3
     - 11.1 to 21.2
   * - r8b
     - Spares before the chains, routed trim with a transition limit
     - +71.7
     - +11.2
     - 11.5 to 23.3
   * - r8c
     - Pin-access windows obstructed
     - +57.0
     - +11.4
     - 12.3 to 22.8
   * - r8d (route-8)
     - Route-7's pins from the frozen table
     - +37.4
     - +11.3
     - 4.8 to 21.9

The review of the spares and the trim (MAUVE-RMW design review, R29 to R37) was made on the r8a run
with the 22 µm grid. It found that the routed trim had pushed five clock-tree pins over the 80 ps
transition limit (112.5 ps at the output of a BUFx3 that had replaced a BUFx8), and that spare
flip-flops off the chains failed the CI chain check and left 88 flip-flops unscanned. r8b has both
fixes.

Sign-off
--------

``make signoff SIGNOFF_ARGS="--record"`` from a clean checkout of ``3f6c465``, with ``build/`` empty,
rebuilt the layout (the same final DEF as r8d, md5 ``4db0f194``), wrote the views and ran the sign-off
command with the own checks beside it, in 2 h 13 min. An earlier attempt of the same run stopped when
the disk filled, and was started again from scratch.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed          lines 1536 of 1536, branches 701 of 701
   PASS  mutants      2 of 2 items passed          28 of 30 (93.3%), 17 of 20 in control (85%)
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  slack        36 of 36 items passed        setup +36.3 ps func SS, hold +10.2 ps FF
   PASS  ir           2 of 2 items passed          VDD 2.53%, VSS 2.77% (at most 3)
   PASS  power        4 of 4 items passed          154.5 mW, test=workload, func, TT
   PASS  routing      6 of 6 items passed          0 opens, 0 shorts, 0 violations
   figures: synth_cells=83978 cell_area_um2=16605 setup_slack_ns=0.036302 hold_slack_ns=0.01017
            timed_endpoints=96712 power_mw=154.54
   SIGNOFF PASS mauve_rmw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the run's figures (``--record``).

SRAM clock leads
----------------

The lead of an SRAM is the earliest late arrival of ``clk`` at the flip-flops that drive its inputs,
less the late arrival at its clock pin, with sign-off's parasitics (``make macro-report``). The window
of 0 to 30 ps is judged at SS. "Before" is route-7 (release 1.0.1, the clock tree that release 1.1
kept); release 1.1's ECO moved the leads of ``u_mb_ram[1]``, ``[3]``, ``[5]`` and ``[7]`` by up to
1.2 ps.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - SRAM
     - SS before
     - SS after
     - FF before
     - FF after
     - Hold in, FF before
     - Hold in, FF after
   * - ``u_jb_ram``
     - 23.2
     - 18.3
     - 21.7
     - 9.7
     - 48.6
     - 46.8
   * - ``u_jd_ram[0]``
     - 20.9
     - 16.6
     - 17.2
     - 3.4
     - 46.4
     - 55.5
   * - ``u_jd_ram[1]``
     - 30.9
     - 8.5
     - 22.8
     - 1.3
     - 45.1
     - 39.4
   * - ``u_jd_ram[2]``
     - 22.6
     - 19.5
     - 19.1
     - 7.7
     - 88.9
     - 85.8
   * - ``u_jd_ram[3]``
     - 25.4
     - 16.7
     - 22.6
     - 6.8
     - 79.4
     - 78.1
   * - ``u_mb_ram[0]``
     - 22.3
     - 4.5
     - 21.1
     - 2.5
     - 82.2
     - 59.9
   * - ``u_mb_ram[1]``
     - 32.9
     - 12.6
     - 16.1
     - 7.3
     - 74.0
     - 61.8
   * - ``u_mb_ram[2]``
     - 28.5
     - 11.6
     - 16.1
     - 6.4
     - 89.5
     - 71.7
   * - ``u_mb_ram[3]``
     - 28.5
     - 9.0
     - 12.9
     - 1.0
     - 96.4
     - 73.5
   * - ``u_mb_ram[4]``
     - 24.0
     - 12.5
     - 23.2
     - 7.8
     - 60.2
     - 43.5
   * - ``u_mb_ram[5]``
     - 31.7
     - 10.5
     - 15.4
     - 6.2
     - 53.3
     - 44.7
   * - ``u_mb_ram[6]``
     - 35.2
     - 10.8
     - 22.7
     - 6.4
     - 81.7
     - 58.3
   * - ``u_mb_ram[7]``
     - 27.3
     - 11.1
     - 20.3
     - 2.3
     - 89.4
     - 58.4
   * - ``u_tag_ram[0]``
     - 18.6
     - 10.3
     - 18.9
     - 9.4
     - 30.3
     - 36.6
   * - ``u_tag_ram[1]``
     - 22.1
     - 13.2
     - 21.0
     - 12.5
     - 37.5
     - 38.8
   * - ``u_tag_ram[2]``
     - 21.4
     - 13.0
     - 20.4
     - 12.4
     - 35.2
     - 37.5
   * - ``u_tag_ram[3]``
     - 20.1
     - 11.8
     - 15.5
     - 11.8
     - 15.4
     - 27.8

All 17 leads now lie inside the window at SS, from 4.5 ps to 19.5 ps, against four
over it on route-7 (30.9 to 35.2 ps), and the own SRAM clock check now fails on a lead outside it. At
FF the leads run from 1.0 to 12.5 ps, and hold into every SRAM is met at FF by
27.8 ps or more.

At the tree stage the trim brought most leads within 3 ps of 15 ps at SS. For the north merge-buffer
SRAMs no choice kept the lead at FF inside the window on every trial (with three of the four chain
buffers bypassed and the strongest driver, their pins still came after their first driving flip-flop
at FF), and the trim kept the choice with the smallest miss. After routing, ``u_mb_ram[0]`` came to
4.8 ps on the flow's extraction, more than 10 ps from the middle; the trim on the extracted routes
found its driver already at the strongest size, and left it, inside the window. On the trial layouts
the same trim brought ``u_jd_ram[1]`` back from 30.2 ps and ``u_mb_ram[4]`` from 28.7 ps. Hanging
the north merge-buffer SRAMs higher in the tree would give the trim more room, and was not tried.

Clock trees
-----------

The own clock report reads the late arrival of each mode and corner with sign-off's parasitics (``make
check-clock``), from the driver that the constraints put on the port. Before is route-7.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Figure
     - SS before
     - SS after
     - TT before
     - TT after
     - FF before
     - FF after
   * - ``clk`` insertion delay (ps), limit 350
     - 331.0
     - 325.1
     - 258.0
     - 249.5
     - 221.5
     - 211.0
   * - ``clk`` skew over flip-flops and SRAM pins (ps), limit 80
     - 64.5
     - 68.0
     - 50.3
     - 50.9
     - 45.1
     - 43.8
   * - Highest clock-path transition (ps), limit 80
     - 68.5
     - 64.8
     - 59.5
     - 57.6
     - 55.9
     - 56.7
   * - ``hclk`` insertion delay (ps)
     - 106.9
     - 129.5
     - 78.5
     - 96.0
     - 64.1
     - 78.7
   * - ``hclk`` skew (ps)
     - 5.2
     - 12.6
     - 4.4
     - 10.7
     - 4.7
     - 10.5

The core tree has 21,883 sinks, 81 of them spare flip-flops and 17 SRAM pins. The highest clock-path
transition at SS, 64.8 ps, is at the clock pin of an ingress clock gate. The ``hclk`` tree serves 257
flip-flops and 9 spare flip-flops. Its skew came back from release 1.1's 20.2 ps but not to route-7's
5.2 ps: it is 12.6 ps at SS, and 12.2 ps without the spares, so nearly all of it is the new tree
itself; the earliest sink is the spare ``spare_c016_ff_hclk_0``. The tree builder's skew bound
(45 ps) is the same for both clocks, and a bound of its own for ``hclk`` was not tried. The
specification sets no limit on it.

Timing
------

Sign-off's slack check (whole run, extracted parasitics, 5% OCV, 10% on the SRAMs' typical-only
views) against route-7's whole run:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Worst slack
     - Route-7
     - Route-8
   * - Setup, ``func``, SS
     - +40.5 ps, ``da_abort_seq[0]`` to ``u_egress.abort_candidate``
     - +36.3 ps, ``wr_valid`` to ``u_tag_ram[1]`` ``addr_in[3]``
   * - Hold, ``func``, FF
     - +10.0 ps, a scan input in the write buffer
     - +10.2 ps, ``spare_c002_ff_clk_0`` to the next scan input
   * - Setup, ``shift``, SS
     - +6,990 ps (output)
     - +6,944 ps
   * - Hold, ``shift``, FF
     - +10.0 ps or more (the run's worst hold was in ``func``)
     - +10.2 ps, the same path

Hold is back above route-7's. Setup is 4.2 ps thinner than route-7's +40.5 ps, so the aim of
release 1.2 is missed there, and the miss is listed in ``signoff/pending``. What limits it is the
west and east input ports: ``wr_valid`` reaches the four tag-store SRAMs' address pins (+36.3 to
+38.4 ps, through the SRAMs' 10% derate) and ``da_abort_seq[0]`` the abort register (+37.3 ps). With
the pins frozen at route-7's places these port paths are as long as on route-7, and the new tree puts
the capturing SRAM pins and registers 3 to 4 ps earlier. On r8c, whose pins the placer had moved
towards the logic, the flow read +57.0 ps. The flow's own extraction read +37.4 ps. Internal paths
keep more: 36 of the 50,986 register and SRAM data inputs have less than 60 ps (``make spare-slack``).


Cells, spares and utilization
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Route-7
     - Route-8
   * - Cells after synthesis
     - 83,000 (revision 1, sign-off figure)
     - 83,995
   * - Standard cells of the final layout, spares, ties, taps and fill left out
     - 101,369
     - 102,735
   * - Standard-cell area, the same cells (µm²)
     - 16,375.1
     - 16,486.1
   * - Hold-fix cells, share of that area
     - 3.08%
     - 3.05%
   * - SLVT cells
     - 2.43%
     - 3.07%
   * - Spare cells and ties
     - none
     - 950 and 81 ties, 119.1 µm²
   * - Utilization as floorplanned (plan's definition, with scan flip-flops)
     - 48.05%
     - 48.09%
   * - Utilization after placement, with and without the spares
     - \-
     - 49.56% and 49.40%
   * - Utilization of the final layout, with and without the spares
     - \-
     - 50.54% and 50.38%

The spares by type: 258 INVx2, 86 each of BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1, XOR2x1 and
AO22x1, 81 scan flip-flops on ``clk`` and 9 on ``hclk``, in 81 clusters of 12 to 23 cells (72 on the
grid and 9 added for reach; five with a second set). The clusters stand on the 22 µm grid (nearest
neighbours 21.7 to 44.0 µm apart, median 22.0 µm), every one of the 22,042 flip-flops lies within
21.9 µm of a cluster centre against the reach of 24 µm, and no spare lies more than 4.7 µm from its
cluster's centre. The spares and ties are 0.99% of the final standard cells and add 0.16 points to
utilization. The spare check passed on the final layout: every spare present (two flip-flops sized or
moved to LVT by the shift repair on their chains), inputs on their ties, clocks on leaves of their own
trees, flip-flops on their chains, no other output connected, none counted as a hold cell or as logic.

``make spare-slack`` counts the setup slack that a spare would spend: of 50,986 register and SRAM data
inputs at SS, none is under 0 ps, 36 are under 60 ps, 383 under 90 ps and 545 under 107 ps (257 of
those in the range unit, 81 in the egress and 77 in the header table).

Failed or not checked
---------------------

* Setup at SS is +36.3 ps, 4.2 ps under route-7's +40.5 ps, which release 1.2 aimed to keep; the
  port paths into the tag store and the abort register limit it (Timing). Listed in
  ``signoff/pending`` under ``setup_margin``.
* ``hclk`` skew is 12.6 ps at SS, not back to route-7's 5.2 ps (Clock trees). Listed under
  ``hclk_skew``.
* The own checks of the release run failed twice on faults of their own definition, both fixed after
  the run (commit ``4d101d3``) and run again on the same layout: the model check's flat reference
  ignored the scan enable in shift mode (``scan_in[12]`` setup 6.98 ps apart), and the spare check
  refused a spare flip-flop that the shift repair had moved to LVT. Run again with the fixed scripts on
  ``build/r8d``, whose final DEF has the release run's md5 (``4db0f194``), every own check passed
  (``own-checks: PASS mauve_rmw``), and ``make checks-selftest`` passed, each of its 20 cases failing on
  its bad input, the SRAM lead window and the four broken-spare layouts included.
* The flow's global routing ended with 1,450 tracks of overflow on 1,350 gcell edges (route-7:
  642), none of them short of tracks; detailed routing closed it with no violation.
* At the tree stage the north merge-buffer SRAMs could not keep their FF lead inside the window;
  hold into them is met, and hanging them higher in the tree was not tried.
* The spares' mapping of a patch onto spare cells is not scripted, and the reach was checked from
  flip-flops only (R33).
* Joint input switching (``runs/joint_switching.rst``) was not measured again on route-8.
