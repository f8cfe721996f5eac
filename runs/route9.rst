Route-9
=======

Route-9 is the base layout of revision 3 with the ingress mends, built from synthesis on route-8's
outline, frozen pins, pin order, macro placement, power grid, channels and spare-cell plan. Release
1.3 had carried revision 3 as a metal-only ECO of route-8; three faults of revision 3 then needed RTL
that the spares cannot hold (32 flip-flops for the clear colour alone), so the layout is built again.
The figures below come from the whole sign-off run of commit ``a4eb674`` from a clean checkout and from
the own checks in it, unless a line names another run.

What changed and why
--------------------

* Revision 3 is ordinary RTL. The decode-error change of release 1.3 is in ``rtl/``, and its bench
  and model changes in ``tb/`` and ``model/``.
* Three faults of revision 3, each shown by an input that keeps the interface's rules (MAUVE-RMW
  design review, R47 to R49): a fabric reset that cuts a job on one channel misaligned every later
  job, a job poisoned just before a fabric reset never completed, and a CLEAR_COLOR write during a
  clear tile's decode mixed two colours. The mends are described in the MAUVE-RMW design plan,
  Revision 3 in RTL.
* A review of the first form of the mend found six more faults (R50 to R55), all in the recovery
  from a lone channel start; the second form mends them.

Trial runs
----------

Each run is the whole flow from synthesis, in ``build/flow`` or in the build folder of a clean checkout.
Figures are the flow's, with its own extraction, unless a line names sign-off.

.. list-table::
   :header-rows: 1
   :widths: 22 46 11 11 10

   * - Run
     - Change
     - Setup (ps)
     - Hold (ps)
     - Cells
   * - r9a
     - Revision 3 in RTL, no mend, route-8's scripts
     - +49.1
     - +11.2
     - 103,545
   * - r9b
     - First form of the mends (``7757598``)
     - +64.5
     - +11.1
     - 101,959
   * - r9c
     - Second form (``32d0116``, ``4e483eb``): pairing by sequence number, the step over a missing
       number, delayed passes sent late, re-requests
     - +21.3 (sign-off +23.9)
     - +11.1 (sign-off +9.6)
     - 106,970
   * - r9d
     - A running stream keeps its old-line source (``0ed01bb``)
     - +52.7
     - +11.2
     - 107,483
   * - route-9
     - Re-request after any delayed stream (``a4eb674``)
     - +24.2
     - +11.3
     - 106,460

r9a is the RTL before the mends and went no further than the views. The review of r9b's RTL found the
faults R50 to R55, and the bench's ``lone_starts`` case then showed that a paired pass delayed by a
lone start read a re-sent beat as its own (r9d), and reasoning about a train of delayed passes showed a
re-sent return that could still be kept out for good (route-9). On r9c the worst setup paths at SS
all started at the ``rst_n`` port, whose 410 ps input budget leaves the synchronous reset's buffer
tree about 475 ps to reach the farthest flip-flops (``u_core.oldest_faulted_held[1]`` at +21.3 ps,
the egress's ``dw_seq`` and ``dw_tile`` at +25 to +31 ps); r9d placed the same tree closer and met
+52.7 ps. The global routes of these runs ended with some overflow (652, 658, 809 and 460 tracks on r9a, r9b, r9c and route-9), as route-8's
did, and detailed routing closed with no violation.

Timing
------

Sign-off reads setup at SS as +30.1 ps, on reads of the merge-buffer SRAM ``u_mb_ram[6]`` into the
range unit's minimum registers (``u_core.u_range.part_min[77]`` and its neighbours, +30.1 to +34.4 ps).
These paths rest on the SRAM's typical-only timing view, so the figure is an estimate. It is 10.4 ps
under route-7's +40.5 ps, the aim of release 1.2 that ``signoff/pending`` keeps as ``setup_margin``.
The flow's own extraction read +24.2 ps on the same paths. The trial r9d of the same RTL but one line
met +52.7 ps in the flow with its worst paths elsewhere, so the figure moves by some 30 ps from one
placement to the next; no setting was changed to chase it. Hold at FF is +9.4 ps in both modes
(``scan_in[15]`` into the mirror register of the fabric), and +10.3 ps between registers.

Clock trees
-----------

From the own clock report on sign-off's parasitics, at SS with 5% OCV on the late arrival: ``clk``
insertion 336.1 ps, skew 56.7 ps over 21,944 flip-flops and the 17 SRAM clock pins (225.4 ps and
46.6 ps at FF); ``hclk`` insertion 109.3 ps and skew 3.6 ps over 263 flip-flops (80.7 ps and 3.7 ps
at TT, 65.9 ps and 3.8 ps at FF). The ``hclk`` skew is back under route-7's 5.2 ps, so the
``hclk_skew`` row of ``signoff/pending`` is closed. The highest clock-path transition is 72.4 ps at
SS against the limit of 80 ps. Every SRAM clock lead lies in the window at SS, from 7.0 ps
(``u_mb_ram[2]``) to 21.3 ps (``u_mb_ram[4]``), and hold into the SRAMs is +15.9 ps or more at FF
(``u_tag_ram[3]``), with 36 hold cells on their input paths.

Other figures
-------------

Hold buffers are 3.32% of the standard-cell area, SLVT cells 3.52%, utilization 48.36% as
floorplanned and 50.76% routed. The spare check finds 974 spares and 79 ties in 79 clusters, every
flip-flop within 22.4 µm of a cluster centre (the reach is 24 µm). The scan check shifts 2,242 bits through the 16 chains
(longest 1,462 flip-flops), and the four-state reset run finds no control output unknown. The timing
models agree with flat timing on every bit within the project's bounds, the largest difference being
16.76 ps, pessimistic, at the hold of ``hwdata[28]`` at SS. Every one of the 1,812 pins of the
abstract is reached by the test top. Joint input switching costs no endpoint its hold (run record
"Hold with joint input switching").

Sign-off
--------

``make signoff SIGNOFF_ARGS="--record"`` from a clean checkout of ``a4eb674``, with ``build/`` empty,
built route-9 (final DEF md5 ``18b2abc0``), wrote the views and ran the sign-off command with the own
checks beside it, in 194 min. A CI run of ``.ci/run`` from a clean clone of the same commit passed in
27 min beside it.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed          lines 1556 of 1560, branches 714 of 719
   PASS  mutants      2 of 2 items passed          28 of 30 (93.3%), 17 of 20 in control (85%)
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed          0 violations
   PASS  slack        36 of 36 items passed        setup +30.1 ps func SS, hold +9.4 ps FF
   PASS  ir           2 of 2 items passed          VDD 2.54%, VSS 2.48% (at most 3)
   PASS  power        4 of 4 items passed          154.6 mW, test=workload, func, TT
   PASS  routing      6 of 6 items passed          0 opens, 0 shorts, 0 violations
   figures: synth_cells=85805 cell_area_um2=16768 setup_slack_ns=0.030125 hold_slack_ns=0.009424
            timed_endpoints=96970 power_mw=154.56
   SIGNOFF PASS mauve_rmw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the run's figures (``--record``). The own checks gave ``own-checks: PASS
mauve_rmw``.

Coverage and what is not checked
--------------------------------

Coverage is 99.74% of lines and 99.31% of branches. The four lines and five branches not reached are
the second entry of each pairing queue and the saturation of a channel's age (``rmw_ingress.sv``
lines 332 to 357), which only a second skew break before the first is given up reaches, now that a
lone start is given up at the skew limit or at once against a later job, and the request held back a
cycle behind a fault's own request (``rmw_job_table.sv`` lines 268 and 269), which needs a re-sent
return kept out in the cycle of another job's fault. No case drives them.
The bench does not check the 48-cycle bound on a faulted job's send, and ``+test=random +seed=8`` fails
on a known fault of the bench's CNT_REPLAY expectation (MAUVE-RMW verification, Revision 3).
