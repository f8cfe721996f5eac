First placements of the full RTL
================================

The first RTL that compiled as a whole was synthesized and taken through the floorplan, scan swap,
global placement, chain stitching and detailed placement. Timing is at SS (0.63 V, 100 C) with ideal
clocks, placement-estimated wires, 5% OCV, 10% on the SRAMs and 25 ps of setup uncertainty. No timing
repair was run.

Size
----

Synthesis gave 94,608 cells and 22,613 registers, against the plan's 50,000 cells and about 13,000
registers. Standard cells, with each flip-flop counted at the area of its scan twin, took 16,140 um2
against the plan's 7,500 um2. The codec units alone are about 35,600 cells (packer 16,600, group
decoder 15,100, range 3,700), and the two skew buffers hold about 6,700 flip-flops. The specification
corrects the planned size from this count instead of padding or cutting the design. At 48% the die
grew from the plan's 279 x 209 um to 324.8 x 243.5 um. The limits' size check allows 100,000 logic
cells, so the design has little room left.

Paths
-----

The worst paths were logic depth, not wires::

    da_abort_seq (port) -> u_job_table.status      -402 ps   143 ends
    u_tag_ram rd_out -> u_unpack.select_data      -213 ps   511 ends
    u_job_table.status -> u_replay.launch_source  -206 ps     8 ends
    u_mb_ram rd_out -> u_range part min/max       -170 ps   213 ends
    u_mb_ram rd_out -> u_mb_ram wd_in             -152 ps   607 ends

The abort port arrives at 455 ps and then ran a modular sequence compare and an update of all 32
job-table entries in the same cycle. SRAM reads, which take 240 ps at SS with the derate, fed logic or
another SRAM in the same cycle. A trial repair_timing only moved the worst slack from -402 to -313 ps.

Fix
---

The RTL was changed at each cause: the abort is judged from a register in the cycle after the port,
events reach the job table through registers, merge selects, merge-buffer write controls and journal
read data are registered, the replay search works on a registered copy, and each SRAM wrapper
registers its BIST compare. The same flow on the RTL of 00:25 gave the figures below.

==========================  ===================  ===================
Item                        First placement      After the RTL fixes
==========================  ===================  ===================
Cells after synthesis       94,608               84,364
Registers                   22,613               22,021
Die                         324.8 x 243.5 um     318.9 x 239.2 um
Placed WNS / TNS at SS      -402 ps / -194 ns    -59.7 ps / -2.88 ns
Failing endpoints           1,988                about 60
==========================  ===================  ===================

The remaining misses are the tile compare of the forwarding lookup, which runs from the ``wr_tile``
port (410 ps outside) through a 64-way fanout in the port cycle, and a few merge-buffer address pins.
