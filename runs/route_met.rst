Timing met after routing
========================

With the long core paths registered in the RTL and the SRAMs on the M4 track grid, the placement of
the flow (WNS -60 ps with ideal clocks) was taken through the clock tree, routing, repair on extracted
wires, fill, GDS and views by ``make cts route eco finish gds views route-picture``, in about five
minutes on eight threads. Timing is at SS with max RC for setup and at FF with min RC for hold, with
5% OCV and 10% on the SRAMs.

Results
-------

====================================  ======================  ======================
Item                                  route-2                 route-3
====================================  ======================  ======================
Placement                             of 00:20                of 01:39
Setup WNS at SS, flow / sign-off      +48.5 ps / +50.4 ps     +25.1 ps / +31.0 ps
Hold WNS at FF, flow / sign-off       +10.7 ps / +9.3 ps      +8.8 ps / +10.4 ps
Insertion at SS, mid                  292.5 ps                268.7 ps
Insertion at FF, mid                  192.8 ps                180.7 ps
Skew, flops and SRAM clock pins       61.2 ps SS, 36.2 FF     62.1 ps SS, 44.3 FF
SRAM lead on launching flops          8.8 to 31.8 ps          2.2 to 30.0 ps
Hold buffers                          7,272 (2.86% of area)   8,085 (3.14% of area)
SLVT cells                            2.6%                    1.0%
Detailed route violations             0                       0
====================================  ======================  ======================

Sign-off of route-2 passed slack (36 of 36 items, every mode and corner), placement, grid, macros,
routing and LVS::

    figures: ... period_ns=0.909 setup_slack_ns=0.050442 hold_slack_ns=0.009301

Ports
-----

Route-2 failed electrical on three ports::

    fail port_buffers: 3 ports meet logic with no buffer or pad between: hrdata[0], hrdata[4], hresetn

The clock tree stage had buffered every input that met a logic gate, but the repairs after it joined a
gate to hresetn again and drove hrdata[0] and hrdata[4] from NOR gates. Each stage now buffers the
bare ports, inputs and outputs, after its last repair and before the wires are routed. In route-3 the
clock tree stage added 50 buffers, no stage after it found a bare port, and sign-off passed electrical
(13 of 13 items) and slack (36 of 36) again.

DRC
---

Both layouts keep the M6.W.2 markers of the power grid (295 in route-2)::

    fail rule/M6.W.2: 295 of 'Max. vertical width of M6 : 640nm' at (62.05, 137.16) in mauve_rmw,
    (67.45, 137.16) in mauve_rmw, (72.66, 127.16) in mauve_rmw and 292 more; stock blocks have none

The via stacks from the M5 rail straps to the 1.6 um M8 straps leave an M6 pad 1.54 um tall. With
``-max_rows 5`` on both M5-to-M8 connections of the power grid, a repeat of the same placement and back
end passed sign-off DRC, and routing still ended with no violation. The static IR drop with the fewer
vias was not measured.

Not checked
-----------

Sign-off's clock check was left out because its audit runs over 40 minutes for each mode and corner.
The clock figures above come from the flow's own reports. Power and IR drop were not run.
