Route-11
========

Route-11 is route-10's RTL with three more mends of the recovery from lone channel starts (MAUVE-RMW
design review, R61 to R64), laid out from synthesis on route-8's outline, frozen pins, pin order, macro
placement, power grid, channels and spare-cell plan, as route-9 and route-10 were. The mends are
described in the MAUVE-RMW design plan, Recovery mends (route-11).

Cause and fix
-------------

Four testbench cases, written from the interface's rules for lone starts, fail on route-10's RTL
(``lone_write_burst``, ``forward_after_hole``, ``late_mark_hole`` and ``lone_write_reread``, seeds 1 to
5 each, 20 to 27 errors a run):

- Behind the passes of two or three lone ``wr_`` starts, a paired pass started up to 8 cycles after its
  return's beat 0, and the next return's beat 0 overwrote the head of the four-entry read skew buffer.
  The buffer now has eight entries, every beat of both return starts that the read queue holds (R61).
- While a re-read was outstanding, a lone ``wr_`` start waited until a later return pressed it, and every
  later pass then ran up to 8 cycles after its ``wr_`` beat 0, more than the seven-entry write skew
  buffer holds. The lone start now also goes when the next ``wr_`` beat 0 comes (R62).
- The merge-buffer group of each job was kept by ``seq[4:0]``, so the pass of the job 32 numbers after a
  retired forwarding source wrote the source's entry (R63). It is now kept for each of the 64 numbers.
- An abort or a cancelled pack read marked a number without a job late, and ``dw_replay`` stayed high
  with no job unretired (R64). Only numbers with a job are marked now.

All four pass on route-11's RTL, seeds 1 to 5, and the 12 bench runs pass. The read skew buffer's four
new entries cost 2,052 flip-flops. Synthesis gave 89,620 cells and 24,257 registers (route-10: 86,259
and 22,170) and 34,165 um2 (33,343). Synthesis for area (``-goal area``) gave 34,109 um2 and higher
effort 34,206 um2, so synthesis cannot take the area back.

Utilization
-----------

The outline was sized for 48% at RTL freeze and is locked, so utilization as floorplanned (cells with
scan flip-flops, taps and SRAMs over the core) rose from 48.40% to 49.73%, beyond the 0.5 point that
the floorplan check allows and the 1 point of the own utilization check. After placement and
repair it is 51.11% (route-10: 49.75%). No mend without storage was found. A lone start's pass holds
the decompressor and merge stages for four cycles like any other pass, and passes cannot be reordered
without two jobs of one merge-buffer row sharing a group. The miss stands in ``signoff/pending`` under ``utilization``,
and both checks print it as open.

.. code-block:: text

   check_floorplan: OPEN utilization: 49.73% as floorplanned with scan, target 48%, 51.11% after
   placement and repair (open item: ...)

Layout
------

Figures are the flow's, with its own extraction, unless a line names sign-off.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Figure
     - Route-10
     - Route-11
   * - Setup at SS after the clock tree and repair
     - +11.3 ps
     - -16.5 ps
   * - Global route overflow after repair
     - 411 tracks
     - 758 tracks
   * - Setup at SS, final
     - +60.5 ps (sign-off +63.7)
     - +37.9 ps (sign-off +38.2)
   * - Hold at FF, final
     - +11.2 ps (sign-off +9.1)
     - +11.1 ps (sign-off +10.0)
   * - Cells, final
     - 109,143
     - 115,283
   * - Standard-cell area, final
     - 17,003 um2
     - 18,164 um2
   * - Hold buffers
     - 3.14%
     - 3.64%
   * - Detailed route violations
     - 0
     - 0

In sign-off the worst setup path at SS runs from ``wr_valid`` into the address of the tag SRAM
``u_tag_ram[1]`` (+38.2 ps, an estimate on the SRAM's typical-only view), a path of the west input
budget. In the flow's own timing it is second, behind the path from the job table's window base
(``u_core.u_job_table.oldest[4]``) to the replay engine's candidate search
(``u_core.u_replay.candidate_slot[4]``, +37.9 ps), about twenty cells of search logic. The mends touch
neither. Route-10's worst path was a merge-buffer read into the range unit. Hold at FF is worst from a
read skew buffer entry into the decompressor (+10.0 ps). The slack
stays below route-7's +40.5 ps, which release 1.2 aimed to keep, by 2.3 ps, and that aim stands in
``signoff/pending`` as ``setup_margin``. Global routing left more overflow than route-10's, and
detailed routing closed it with no violation.

The sign-off figures above are from ``signoff run --only slack`` on the working tree's build of
``1668a68`` (``build/tr34a``, final DEF md5 ``bd5f549b``), and the whole run below gave the same.

Whole sign-off
--------------

``make signoff SIGNOFF_ARGS="--record"`` from a clean checkout of ``1668a68``, with ``build/`` empty,
built route-11 (final DEF md5 ``bd5f549b``, byte for byte the working tree's build), wrote the views and
ran the sign-off command with the own checks beside it, in 266 min. Every check passed but one item
of ``ir``:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 6332 s
           fail drop/VSS: 3.5001 % (at most 3), 24.5 mV at clkbuf_leaf_19_clk (54.054, 185.76)
   PASS  slack        36 of 36 items passed, 6988 s
   PASS  routing      6 of 6 items passed, 14768 s
   SIGNOFF FAIL mauve_rmw (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Its figures: setup +38.2 ps at SS and hold +10.0 ps at FF, 156.5 mW in the workload at TT (estimate),
89,257 logic cells, 0 opens of 119,807 nets, DRC and LVS passed, mutants 28 of 30 and 17 of 20, coverage
99.87% of lines and 99.46% of branches. The own checks ended ``own-checks: OPEN mauve_rmw, open items
in signoff/pending: utilization``; every other own check passed (``clk`` insertion 304.1 ps and skew
52.5 ps at SS, clock slew 67.3 ps, SRAM leads 9.3 to 25.5 ps, hold buffers 3.67%, SLVT 3.76%, 1,020
spares, 16 scan chains, the timing models within 20.62 ps, 1,812 of 1,812 abstract pins). ``setup_margin`` and the IR row were added to ``signoff/pending`` after the run.

Static IR drop
--------------

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 6332 s
           fail drop/VSS: 3.5001 % (at most 3), 24.5 mV at clkbuf_leaf_19_clk (54.054, 185.76)

VDD drops 2.51%. All 136 points of VSS over 21 mV lie on one rail, at y = 185.76 um between x = 46.3
and 64.9 um. That rail is the top of the last row below the halo of the north journal SRAMs
``u_jd_ram[0]`` and ``u_jd_ram[1]`` (south edge at y = 187.92 um, halo 2.16 um). The power grid has no
via stack from it to the M5 straps between x = 24.06 and 99.66 um, where each rail below it has 13, so
the grid's macro halo drops the vias on the rail that lies on its edge, and the rail is fed over M1 and
M2 from its ends, 75 um apart. The grid is route-8's and was the same in route-10, whose rows there held
23 cells against route-11's 40. Route-11 placed a BUFx12f clock leaf buffer (``clkbuf_leaf_19_clk``) on
that rail. r10b's worst VSS drop was 16.6 mV, at the tag SRAMs' pins.

The same gap lies under every pair of SRAMs on the two rails where the halo's edge meets a rail: y =
185.76 um (south edges of the north row) and y = 47.52 um (south edges of the tag SRAMs and
``u_jb_ram``), each without vias over x = 24.06 to 99.66, 121.26 to 196.86 and 218.46 to 294.06 um.
The fix, for the next layout, is to connect those rails to the straps or keep their rows free of
cells.

A trial layout from route-11's sources with the SRAM grid's halo 0.135 um (half a row) smaller than
the placement halo in ``flow/power.tcl`` (a clone of ``8dff5b1`` with that one line changed, built in
full and judged by ``signoff run --only ir``) had 59 via stacks on the rail at y = 185.76 um where
route-11 has 20, and its static drop was 2.33% on VDD and 2.36% on VSS, with the worst points at the
tag SRAMs' pins as in r10b. Its placement also came out differently: the flow's setup slack at SS was
+24.1 ps and hold +11.2 ps, with 113,830 cells. The trial was not signed off as a whole, so the change
is not in this tree, and route-11's drop stands in ``signoff/pending`` with its figure.
