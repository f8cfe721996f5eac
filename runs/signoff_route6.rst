Whole sign-off run on route-6
=============================

``make signoff SIGNOFF_ARGS="--record -j 8"`` rebuilt nothing (route-6 was current), ran the sign-off
command on the routed layout of route-6 and then the project's own checks. The layout comes from commit
``7c5e3c9`` (RTL of ``7f8bdce``, power grid of ``7c5e3c9``), the bench from ``222a80f``. No other run
wrote the flow folder during it. The command took 130 minutes, most of it in the clock audit (28
minutes for each mode at SS) and IR drop.

Verdict::

    SIGNOFF PASS mauve_rmw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines from the report::

    PASS  structure    7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed     lines 99.466 %, branches 99.265 %
    PASS  rtl          6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  crossings    7 of 7 items passed
    PASS  drc          3 of 3 items passed     0 markers beyond a stock block's
    PASS  mutants      2 of 2 items passed     26 of 30 caught, 17 of 20 in control logic
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed   setup/func/SS 0.043196 ns, rr_seq[2] to rr_in_awaited
    PASS  power        4 of 4 items passed     153.7 mW at TT in the workload
    PASS  ir           2 of 2 items passed     VDD 1.7766 % (12.4 mV), VSS 1.3613 % (9.53 mV)
    PASS  clocks       16 of 16 items passed   port skew 13.5 ps at SS, clock-pin slew 38.1 ps at TT
    PASS  routing      6 of 6 items passed

The figures went to ``runs/signoff.csv`` (``--record``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - First whole run (route-3 and a rewritten finish stage)
     - This run (route-6)
   * - structure, crossings
     - fail (unlisted inputs and crossings)
     - pass
   * - mutants
     - error (the workload failed on the check's netlist)
     - pass, 26 of 30 and 17 of 20
   * - lvs, drc
     - fail (mixed layout; 297 M6.W.2)
     - pass
   * - ir
     - fail, 7.2% VDD and 4.6% VSS
     - pass, 1.78% and 1.36%
   * - electrical
     - fail (mixed layout)
     - pass
   * - setup, hold at SS and FF
     - +44.4 ps, +10.4 ps
     - +43.2 ps, +9.3 ps

The report of the first whole run, read after ``runs/signoff_first.rst`` was written, also shows its
clock check and power passing; that record calls them not finished, which was wrong.

Own checks
----------

``make own-checks`` passed on the same layout: clock insertion 313.3 ps and skew 62.1 ps at SS (209.8
and 55.4 ps at FF) over 21,780 flip-flops and the 17 macro clock pins, hold buffers 3.51% of cell area,
SLVT 2.96% of cells, utilization 48.05% as floorplanned, all 16 scan chains shifted on the final
netlist, and no control output unknown after reset in the four-state run. The SDC sets no clock-path
transition limit, so the own clock-slew script measures nothing.

What this run does not cover
----------------------------

* The bench of ``c40ea43``, which adds the abort-order case, came after this run. A partial run on it
  (``--only design,bench,coverage,mutants``) passed with 27 of 30 and 17 of 20 mutants caught, and CI
  ran it too.
* Macro power comes from the fakeram Liberty views and the specification's per-macro figures, and the
  fakeram macros have only a typical view (derated by 10%), so power, IR drop and macro timing are
  estimates.
* ASAP7 has no LVS deck or antenna rules here: LVS traced the GDS's metal to the cells' pins, and the
  macros are black boxes taken as their LEF pins.
