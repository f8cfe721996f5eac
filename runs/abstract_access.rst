Pin access of the abstract
==========================

The 1.0 abstract LEF obstructed M1 to M7 and the cuts V1 to V7 with one rectangle over the whole die.
Every one of the 1,812 signal pins (M4 on the west and east edges, M5 and M7 on the south edge) lay
under an obstruction on its own layer, so a chip router that honours obstructions could reach none of
them.

Cause
-----

scripts/views/abstract_lef.py replaced the writer's obstructions on M1 to M7 with the whole die and
cut nothing back at the pins. The router of this flow, like OpenROAD's detailed router, does not
honour an obstruction that covers a macro pin. On a test top around the 1.0 abstract it reported an
access point at every pin and no violation, and ended each wire 0.024 µm inside the die, in the
obstruction. Its own counts therefore do not show the fault.

Fix
---

Each pin layer is obstructed over the die less a window at each pin. The window holds the pin, the
layer's minimum spacing on each side and, behind the pin's inner end, the spacing that the router
keeps from a wide obstruction. The technology LEF has ``USEMINSPACING OBS OFF``, so an obstruction is
measured at its real width and takes the spacing table's wide-shape value (0.072 µm from a width of
0.025 µm on M4 and M5, 0.033 µm on M7). That value also covers the end-of-line rules (end to end
0.04 µm, keep-out 0.048 µm forward). Within a group the pins stand 0.096 µm apart, so the obstruction
left between two windows is a strip 0.024 µm wide, narrower than the wide-shape width, and the minimum
spacing holds against it. Beside the outer pin of a group the obstruction is wide, so that side opens
to 0.072 µm. A first trial with the minimum spacing on every side left the 20 outer pins without an
access point.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pins
     - Width, pin depth (µm)
     - Beside (µm)
     - Beside an outer pin (µm)
     - Behind (µm)
     - Window depth (µm)
   * - M4
     - 1,686 (west 1,124, east 562)
     - 0.024, 0.084
     - 0.024
     - 0.072
     - 0.072
     - 0.156
   * - M5
     - 125 (south)
     - 0.024, 0.084
     - 0.024
     - 0.072
     - 0.072
     - 0.156
   * - M7
     - 1 (``rst_n``, south)
     - 0.032, 0.069
     - 0.032
     - 0.072
     - 0.072
     - 0.141

No window holds a wire of another net on the pin layer. The nearest such wire in line with a window
begins 0.169 µm from the east edge, 0.313 µm from the west edge and 0.180 µm from the south edge. One
outer side is shortened: beside ``hresp`` the ``hrdata[27]`` wire runs on the next M5 track from
0.133 µm into the die, so that side opens only to 0.133 µm, still past the pin's 0.084 µm.

The windows stay on the pin layer. The block's own wires of other nets cross the pins on the next
layers (M3 and M5 in 980 and 971 of the 1,124 west windows, 508 and 559 of the 562 east ones, M4
and M6 in 114 and 87 of the 125 south M5 windows), so the cut and next layer cannot be opened for a via. A chip wire reaches each pin in its
own layer from outside the die, and OpenROAD's pin access found 6,811 planar and no via access points
on the block.

scripts/views/check_abstract.py checks the written LEF against the final DEF on every ``make views``
and is part of ``make checks-selftest``. ``make check-abstract-access`` routes a test top with one
DFFHQNx1 beside each pin, on M2 to M7 in a die with a 19.2 µm margin, and then checks the routed wires
against the abstract's obstructions.

Results
-------

The router's own lines of both runs are kept with the tool notes, in ``tools/logs/abstract_access.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 abstract
     - New abstract
   * - Pin windows clear of obstruction (check_abstract.py)
     - 0 of 1,812
     - 1,812 of 1,812
   * - Pins with access points (router)
     - 1,812 of 1,812
     - 1,812 of 1,812
   * - Nets routed, unrouted
     - 1,813, 0
     - 1,813, 0
   * - Router violations
     - 0
     - 0
   * - Pin nets clear of the obstructions
     - 0 of 1,812 (1,812 wires overlap one, on M4, M5 and M7)
     - 1,812 of 1,812
   * - ``make check-abstract-access``
     - FAIL
     - PASS

.. code-block:: text

   check_abstract: windows: 0 of 1812 clear of obstruction, 1812 obstructed (first bist_done, bist_fail, bist_start)
   check_abstract: FAIL 1812 of 1812 pin windows obstructed
   access: pins with access points 1812 of 1812
   access: nets routed 1813 of 1813, unrouted 0
   abstract_top: 1812 shapes of 1812 nets overlap an obstruction, 0 shapes of 0 nets lie closer to one than the layer spacing (on M4, M5, M7, first p_bist_done)
   abstract_top: FAIL 0 of 1812 pin nets reach their pins clear of the obstructions

.. code-block:: text

   check_abstract: PASS 1812 signal pins as in the DEF, 1812 windows clear, M1 to M7 and V1 to V7 blocked elsewhere, no block wire of another net in the open area
   access: pins with access points 1812 of 1812
   access: PASS 1812 of 1812 pins with access points, 1813 of 1813 nets routed, 0 DRC violations
   abstract_top: PASS 1812 of 1812 pin nets reach their pins clear of the obstructions

The check takes 16 s, and the access run 5 s, of which routing takes 1 s.

Not checked
-----------

* No router at hand honours an obstruction over a pin, so that behaviour is stood in for by the check
  of the routed wires against the obstructions.
* That check holds wires to the layer's minimum spacing from an obstruction and vias to no overlap. The
  router's own spacing rules cover the rest.
* The corner of the shortened side at ``hresp`` (0.055 µm diagonally from the pin's inner end) is
  cleared only by the router's run, whose wire ends 0.024 µm into the die.
* The check reads the block's wires, not its cells and SRAMs, which begin 2.16 µm inside the die.
* The test top has no power grid, and nothing is routed over the block on M8 and M9.
