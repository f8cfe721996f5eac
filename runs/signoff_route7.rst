Whole sign-off from a clean checkout, route-7
=============================================

Route-7 is the layout of commit ``97daac2``, built and judged by one ``make signoff
SIGNOFF_ARGS="--record -j 8"`` from a clean clone with ``build/`` pointing at an empty folder. It holds
the locked outline goal, the checkerboard bump map, the 80 ps clock-path transition limit with the SRAM
clock chains built to it, and the bench of ``c40ea43`` (with the abort-order case). The RTL is that of
route-6. The run took 3 h 12 min: synthesis to GDS and views in 6 minutes, the sign-off command in
2 h 28 min, the own checks in 38 minutes.

The report ends:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc, lvs, routing, grid, placement, macros, corners, parasitics
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   figures: bench_cycles_per_tile=4 bench_latency_cycles=16 synth_cells=83000 die_area_um2=76117
     core_area_um2=73727 cell_area_um2=16375 wire_length_um=1.6439e+06 power_mw=153.94 period_ns=0.909
     setup_slack_ns=0.040507 hold_slack_ns=0.009989 timed_endpoints=96496
   SIGNOFF PASS mauve_rmw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS  0.040507 ns, da_abort_seq[0] to u_core.u_egress.abort_candidate$_SDFF_PP0_/D
   hold/func/FF   0.009989 ns, u_core.u_ingress.u_wr_buffer.gen_entry[6]...bits[39]$_DFF_P_/QN to ...
   drop/VDD: 2.523 % (at most 3), 17.7 mV at u_tag_ram[0].u_sram.u_macro (35.014, 70.848)
   drop/VSS: 2.3754 % (at most 3), 16.6 mV at u_tag_ram[2].u_sram.u_macro (59.888, 70.464)
   mutants all | 90 % (at least 85), 27 of 30 caught (1 set aside)
   mutants control | 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
   coverage lines 99.466 %, branches 99.265 %

The own checks then passed:

.. code-block:: text

   PASS mode func corner SS: clk insertion 330.1 ps, skew 67.9 ps
   PASS mode func corner TT: clk insertion 254.5 ps, skew 51.0 ps
   PASS mode func corner FF: clk insertion 217.6 ps, skew 44.9 ps
   PASS mode func corner SS: 24808 clock tree pins within their limit, highest clk 65.5 ps against 80.0
   PASS mode func corner TT: 24808 clock tree pins within their limit, highest clk 56.4 ps against 80.0
   PASS mode func corner FF: 24808 clock tree pins within their limit, highest clk 52.7 ps against 80.0
   hold_buffers: PASS hold-fix cells 3.08% of standard-cell area (503.8 of 16375.1 um2), limit 10.00%
   vt_share: PASS SLVT 2.43% of 101369 standard cells, limit 25.0%
   utilization: PASS placed layout utilization 48.05%, target 48.0% +- 1.0 at placement
   trace_chains: 16 chains, 22033 flip-flops, lengths 253 to 1452
   scan: PASS 16 chains, 2239 bits compared at scan_out
   reset: PASS no control output X in 399 clk and 145 hclk cycles after reset
   own-checks: PASS

Mode ``shift`` gave the same clock figures. The worst clock-path transition at SS, 65.5 ps, is at the
input of the trunk buffer ``clkbuf_3_2__f_clk``.

Against route-6
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-6 (whole run on a built layout)
     - Route-7 (clean checkout)
   * - Setup slack at SS
     - +43.2 ps
     - +40.5 ps
   * - Hold slack at FF
     - +9.3 ps
     - +10.0 ps
   * - Insertion delay, latest sink, SS / FF
     - 313 / 210 ps
     - 330.1 / 217.6 ps
   * - Skew, SS / FF
     - 62 / 55 ps
     - 67.9 / 44.9 ps
   * - Worst clock-path transition at SS
     - 111 ps at an SRAM clock driver (no limit set)
     - 65.5 ps (limit 80 ps)
   * - IR drop, VDD / VSS
     - 1.78% / 1.36% (overlapping bump pads)
     - 2.52% / 2.38% (checkerboard, 24 µm between pads)
   * - Hold buffers
     - 3.51%
     - 3.08%
   * - SLVT share
     - 2.96%
     - 2.43%
   * - Cell area
     - 16,445 µm²
     - 16,375 µm²
   * - Power at TT in the workload
     - 153.7 mW
     - 153.9 mW
   * - Mutants, all / control
     - 26 of 30, 17 of 20 (bench of 222a80f)
     - 27 of 30, 17 of 20

The own clock report's insertion delay grew by 17 ps at SS, while the flow's own report at the final
stage moved only from 301.8 to 305.2 ps. The cause was not traced. It stays 20 ps under the 350 ps limit.

Not covered by this run: the hand-off views of both modes, the SRAM clock report and the model check
came in later commits that do not change the layout, the bench or the sign-off configuration. They were
run on this run's build afterwards (``make views macro-report check-models``, all passed; runs record
"SRAM clock arrival and hold, route-7"). The GDS was written again from the same DEF by that ``make
views``, because the fresh clone's scripts were newer than the GDS.
