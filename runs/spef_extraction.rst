Parasitics of the views against sign-off's extraction, route-7
==============================================================

The SPEF files that ``make views`` hands off are the flow's extraction, written by the finish stage.
The sign-off command extracts its own from the final DEF. Flat timing at FF with the two gives the
same worst register-to-register hold slack (10.06 against 9.99 ps), but single endpoints move by
-10.8 to +7.5 ps, and only 51.6% of the 45,308 register-to-register endpoints agree within 1 ps. This
record traces the difference on route-7. Both extractions were reproduced: the router's extraction of
the final database gives the flow's files, and OpenROAD, set up as sign-off sets it up, gives
sign-off's files byte for byte apart from the date and version lines.

Cause
-----

Both read the kit's one rules file and give the cuts the kit's via resistances (17.2 ohm on V1 to V3,
11.8 ohm on V4 and V5, 8.2 ohm on V6 and V7). The wire resistance per µm is the same on every layer,
and 99.7% of the nets agree within 5% in total resistance. The difference is the capacitance.

================================  ====================  ======================
Figure                            Flow's extraction     Sign-off's extraction
================================  ====================  ======================
Total capacitance                 324.0 pF              304.2 pF
Coupling share                    41%                   60%
Total resistance                  55.27 Mohm            56.12 Mohm
Resistor segments                 1,598,780             1,288,000
Capacitance per µm on M2          196 aF                169 aF
Capacitance per µm on M7          172 aF                183 aF
================================  ====================  ======================

Per net, sign-off's capacitance is 13.3% lower at the median (19.3% at the lower quartile), and only
7.8% of the nets agree within 5%. Putting sign-off's per-net capacitance into the flow's resistor
network brings 91.9% of the endpoints within 1 ps of sign-off. The rest comes from the segmentation:
sign-off's extraction cuts a wire into fewer, longer segments, which raises the wire delay of the same
R and C by 4.2% at the median sink, so its clocks arrive 3 to 4 ps later at FF. At the largest
difference, ``u_mb_ram[5]``'s ``wd_in[223]``, the data path is 10.0 ps faster with sign-off's
parasitics (one gate 19.2 against 15.4 ps as its load falls from 10.8 to 8.7 fF) and the capture
clock 4.2 ps later.

No field solver was at hand, so which extraction is closer to silicon is not shown. Sign-off judges
with its own, so the flow's files, as handed off, are slightly pessimistic for setup and optimistic
for hold against it.

Planned fix
-----------

Write the views' parasitics with OpenROAD from the final DEF after the finish stage, with the via
resistances set on the cut layers and the same rules, as sign-off does. A scratch run of that step
wrote all three corners identical to sign-off's file in under 2 minutes. The finish stage writes the
layout before it extracts and repairs nothing after, and a scratch rerun with its SPEF moved aside
wrote the same database, DEF, netlist and reports, so the layout would not change. The own checks and
the flow's clock report would then read sign-off's parasitics, and their clock figures would move by
a few ps together. This was not done in release 1.0.1, because every own-check figure of the release
would have to be measured again.

Not checked: TT, the shift mode, and the ports.
