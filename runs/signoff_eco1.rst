Whole sign-off of both levels from a clean checkout, release 1.1
================================================================

One ``make signoff SIGNOFF_ARGS="--record"`` from a clean clone of commit ``4153cab``, with ``build/``
pointing at an empty folder, rebuilt route-7 from synthesis, built the counter-clear ECO on it, wrote the
hand-off views of both levels, and then ran the sign-off command on ``signoff/mauve_rmw.toml`` and
``signoff/mauve_rmw_eco1.toml`` side by side (7 jobs each) with the model checks and own checks of both
layouts beside them. It took 3 h 3 min: the two layouts and their views in about 12 minutes, the sign-off
command 2 h 32 min on ``mauve_rmw`` and 2 h 47 min on ``mauve_rmw_eco1``. The machine's memory in use
peaked at 41 GB of 47.

The rebuilt route-7 has the final DEF and netlist of release 1.0.1 byte for byte (md5
``d61884f9...`` and ``e5de2247...``), and the ECO built on it has the DEF and netlist of the trial build
that ``runs/eco1.rst`` describes, byte for byte.

The two reports end:

.. code-block:: text

   SIGNOFF PASS mauve_rmw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mauve_rmw_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Lines of the ECO level's report:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 446 s
   PASS  equiv        6 of 6 items passed, 660 s
   PASS  crossings    8 of 8 items passed, 9146 s
   PASS  goals        8 of 8 items passed, 0 s
   setup/func/SS  0.023306 ns, u_control.u_event_counters.count[3][0]$_SDFFE_PP0P_/QN to
                  u_control.u_event_counters.count[3][30]$_SDFFE_PP0P_/D
   hold/func/FF   0.005971 ns, hresetn to u_control.u_clear_control.u_acknowledge_sync.second_stage$_SDFF_PP1_/D
   goals  cells_added 705 (at most 800), cells_removed 457 (at most 520), cells_moved 1 (at most 15),
          nets_rerouted 1623 (at most 1800)
   frozen placement 0 changes, clock_tree 0 changes, layer/M8, V8, M9 0 changes (458 and 9 exceptions listed)
   drop/VDD: 2.523 % (at most 3), drop/VSS: 2.3756 %
   mutants all 93.3 %, 28 of 30 caught; control 85 %, 17 of 20 caught
   coverage lines 99.479 %, branches 99.287 %
   figures: synth_cells=83978 registers=22042 placed_cells=101617 cell_area_um2=16396.9 power_mw=153.96
            timed_endpoints=96532

The own checks then passed on both layouts:

.. code-block:: text

   own-checks: PASS mauve_rmw
   own-checks: PASS mauve_rmw_eco1
   PASS mode func corner SS: clk insertion 331.2 ps, skew 64.5 ps          (eco1; route-7 331.0, 64.5)
   PASS mode func corner FF: clk insertion 223.6 ps, skew 47.0 ps          (eco1; route-7 221.5, 45.1)
   PASS mode func corner SS: 24817 clock tree pins within their limit, highest clk 68.5 ps against 80.0
   hold_buffers: PASS hold-fix cells 3.07% of standard-cell area (503.8 of 16396.9 um2), limit 10.00%
   vt_share: PASS SLVT 2.43% of 101617 standard cells, limit 25.0%
   utilization: PASS placed layout utilization 48.05%, target 48.0% +- 1.0 at placement
   scan: PASS 16 chains, 2294 bits compared at scan_out                     (eco1, chains of 257 to 1456)
   reset: PASS no control output X in 399 clk and 145 hclk cycles after reset
   macro_clock: PASS mode func corner SS: 17 macros timed, 4 with the lead outside the window
   check-abstract-access: PASS build/eco1/views/mauve_rmw.lef
   model_check: PASS

The own checks of both levels read the parasitics as sign-off extracts them, so route-7's clock figures
differ by up to 4 ps from those of release 1.0.1, which read the flow's.

Route-7 again, on the 1.0.1 scripts
-----------------------------------

Before the ECO was ready, one ``make signoff SIGNOFF_ARGS="--record -j 7"`` from a clean clone of
``6770837`` (release 1.0.1, one level) ran alone. It gave ``SIGNOFF PASS mauve_rmw: 28 passed`` with the
figures of route-7's first whole run (setup +40.5 ps at SS, hold +10.0 ps at FF, IR drop 2.52% and
2.38%), and own checks PASS, in 3 h 4 min. Its final DEF and netlist are those of 1.0.1 as well.

Not run
-------

The ECO level has no run of ``make checks-selftest`` of its own; the scripts are those of route-7, whose
self-test passed on the new parasitics. ASAP7 here has no antenna rules, so antenna is not applicable at
either level.
