Power grid and IR drop
======================

The first whole sign-off run measured a static drop of 7.2% on VDD and 4.6% on VSS, against the
specification's 3%. A partial run (``--only power,ir``) on route-4, the same grid rebuilt from the
frozen RTL, gave 8.4% and 5.8%. Both were fed at one point a bump, and both put the worst drop at the
small macros of the south-west.

.. code-block:: text

   fail drop/VDD: 8.391 % (at most 3), 58.7 mV at u_tag_ram[3].u_sram.u_macro (68.248, 70.848)
   fail drop/VSS: 5.8084 % (at most 3), 40.7 mV at u_tag_ram[1].u_sram.u_macro (43.374, 70.464)

Cause
-----

The median standard cell sat 21 mV (3.0%) below the supply, so the mesh alone used the whole budget.
Each bump fed its M9 strap at one point 1.6 µm square, and its current spread along a strap of
0.25 Ω/µm. The macros added about 30 mV on top. A fakeram7_128x64 draws about 6.6 mA in sign-off
(3.1 mW from its Liberty power plus the specification's 1.5 mW), and its M4 pins reach M8 only
through M5 straps 0.12 µm wide (3.9 Ω/µm), with an M8 strap of each rail every 20 µm. Current from
the far end of the macro crossed up to 15 µm of such a strap.

Fix
---

* M8 straps every 10 µm for each rail, in place of 20 µm. M9 keeps 20 µm.
* M5 straps over the macros 0.408 µm wide, the widest that pdngen accepts under the 0.48 µm limit of
  M5.W.2.
* Each bump as its pad, 16 µm wide, meeting the rail's M9 strap along that length: 11 points 1.6 µm
  apart for each bump, written by scripts/bump_sources.py from the power grid's DEF.

Results
-------

Partial sign-off runs (``--only power,ir``) on routed layouts, power 153 mW at TT in the workload.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - Feed
     - VDD drop
     - VSS drop
   * - route-4
     - M8 20 µm, macro M5 0.12 µm
     - 48 points a rail
     - 8.39% (58.7 mV)
     - 5.81% (40.7 mV)
   * - route-5
     - M8 10 µm, macro M5 0.408 µm
     - 528 points a rail (48 pads)
     - 1.78% (12.4 mV)
     - 1.36% (9.5 mV)

.. code-block:: text

   pass drop/VDD: 1.776 % (at most 3), 12.4 mV at u_tag_ram[0].u_sram.u_macro (35.014, 70.848)
   pass drop/VSS: 1.3621 % (at most 3), 9.54 mV at u_tag_ram[1].u_sram.u_macro (43.374, 70.464)

The three changes were made together, so their shares of the gain were not measured apart. Routing on
the new grid ended with no violations, and setup and hold stayed met (route-5: +41.4 ps setup at SS,
+2.4 ps hold at FF in the flow's own timing). A partial run (``--only drc,lvs,routing``) on route-5
passed all three: the deck ran 258 rules with no marker beyond a stock block's, and the via stacks
from the wider macro straps kept clear of M6.W.2. The drop figures rest on the fakeram Liberty power and
are estimates. Current density is not judged, since the kit gives no limit.

Bump map that can be built
--------------------------

The map above gave each rail its own 40 µm array, with each VDD bump 10 µm from its VSS neighbour on
the same row. With 16 µm pads the pads of the two rails overlapped, so no package could be built to it,
and the figures of route-5 rest on that map.

The new map puts the bump sites on a 40 µm grid with the rails in a checkerboard (plan, section "Power
grid"). Each pad is 16 µm square and centred midway between a VDD and a VSS M9 strap, so it lies over
one strap of each rail and feeds its own. Pads of different rails are 24 µm apart. Each rail now has
24 bumps in place of 48, and 264 feed points in place of 528. The grid is unchanged.

A partial run (``--only power,ir``, out folder ``ir_checker``) on the routed layout of route-6 with the
new feed points:

.. list-table::
   :header-rows: 1

   * - Run
     - Bump map
     - Feed
     - VDD drop
     - VSS drop
   * - route-6
     - each rail on its own 40 µm array (overlapping pads)
     - 528 points a rail (48 pads)
     - 1.78% (12.4 mV)
     - 1.36% (9.5 mV)
   * - route-6, new map
     - checkerboard on a 40 µm grid, 24 µm between pads
     - 264 points a rail (24 pads)
     - 2.52% (17.7 mV)
     - 2.37% (16.6 mV)

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1307 s
   drop/VDD: 2.5244 % (at most 3), 17.7 mV at u_tag_ram[0].u_sram.u_macro (35.014, 70.848)
   drop/VSS: 2.3717 % (at most 3), 16.6 mV at u_tag_ram[2].u_sram.u_macro (59.888, 70.464)

Both rails stay under 3% with half the bumps, and the worst point is still at the tag-store macros of
the south-west, so the grid was not changed. The margin left is 0.48% on VDD. The figures are
estimates, since they rest on the fakeram Liberty power.
