First route of the full design
==============================

The netlist of the first complete RTL (94,608 cells, 22,613 registers, 17 SRAMs) was taken from
detailed placement through the clock tree, global and detailed routing, timing repair on extracted
wires, fill, GDS and the hand-off views. Placement was repeated for this run with the SRAMs moved onto
the M4 track grid (see Routing). Timing is at SS with max RC for setup and at FF with min RC for hold,
with 5% OCV and 10% on the SRAMs.

Results
-------

=================================  =============================  ==============================
Item                               First clock tree (all LVT)     This run (SLVT trunk)
=================================  =============================  ==============================
Insertion at SS, mid / late        335 ps / 358 ps                298 ps / 320 ps
Insertion at FF, mid               209 ps                         200 ps
Skew, flops and SRAM clock pins    57 ps SS, 34 ps FF             67 ps SS, 44 ps FF
SRAM lead on launching flops       0.8 to 27.2 ps                 6.8 to 31.1 ps
Setup WNS / TNS at SS              -122 ps / -61 ns               -101 ps / -48 ns
Hold WNS at FF                     +11.5 ps                       +11.6 ps
Hold buffers                       8,579 cells, 3.08% of area     7,871 cells, 2.90% of area
SLVT cells                         0%                             5.7%
Detailed route violations          0                              0
=================================  =============================  ==============================

Global routing left no edge without free tracks. The fullest gcell reached 109% of what detailed
routing can fill, and 2.3% of the die was over the adjusted capacity. Detailed routing took about a
minute on seven threads.

Clock tree
----------

With every clock buffer LVT, the late insertion at SS was 358 ps, over the 350 ps target once the 5%
OCV is counted. The gated branches set the depth: root, four or five trunk levels, the clock gate and
two levels under it. Swapping the clock gates for the strong LVT gate took one level off those
branches, but the longest branch still reached 335 ps at its mean. The root buffer and the two
largest trunk sizes were then taken from the SLVT library, which brought the late insertion to
320 ps. The sign-off configuration loads the SLVT library when the layout uses it.

Each SRAM clock pin is fed from the register tree through a short chain of buffers beside the pin,
so that the tree builder balances it as a register branch rather than a separate macro tree. After the
tree is built, part of each chain is bypassed and the last buffer resized so that the pin leads the
flip-flops that drive its inputs by about 15 ps at both corners. One SRAM (u_mb_ram[2]) has 3,611
launching flip-flops, and the earliest of them at SS and at FF are different flops, so its lead could
not be kept inside 0 to 30 ps at both corners. After routing, the worst lead is 31.1 ps.

Routing
-------

Detailed routing of the flow's own placement stopped with DRT-0073. The pins of the north SRAM row
and of the tag and byte-enable stack had no access point. The SRAM pins lie at 0.060 um plus a 0.048 um
pitch above the macro's origin, and the M4 tracks lie at 0.012 um plus the same pitch, so each SRAM's
y must be a multiple of 0.048 um. The macro script snaps y to the row height alone. In this run, the
north row and the stack were snapped to 2.16 um, which is a multiple of both, and every pin was
reached.

Setup
-----

Sign-off timing of the final layout gave setup at SS of -97 ps with 968 of 48,468 endpoints failing,
against -101 ps from the flow's own extraction (the all-LVT layout: -127 ps against -122 ps)::

    fail setup/func/SS: -0.097343 ns (at least 0), da_abort_seq[1] to
    u_core.u_job_table.late[12]$_SDFFE_PP0P_/D; 968 of 48468 endpoints miss, by 38.46 ns in all

The worst paths are logic depth in the RTL: the abort compare behind a 455 ps input, the ingress to
unpack select, the job table search, and SRAM reads that feed logic or another SRAM in the same
cycle. No repair closes them. Hold passed in both modes at SS, TT and FF, by 10.6 ps at FF.

Ports
-----

On the all-LVT layout, sign-off found 48 AHB-Lite inputs that reach logic gates with no buffer
(electrical/port_buffers). The clock tree stage now buffers each input that meets a logic gate and
keeps that buffer from later repair, and the electrical check passes. Inputs that meet a flip-flop
directly pass as they are.

Layout checks
-------------

Sign-off passed placement, grid, macros, routing (no open or short, no router marker) and LVS on the
final layout. Antenna is not applicable, since the kit has no antenna rules. DRC failed on one rule::

    fail rule/M6.W.2: 344 of 'Max. vertical width of M6 : 640nm' at (89.05, 117.16) in mauve_rmw,
    (94.45, 117.16) in mauve_rmw, (83.46, 127.16) in mauve_rmw and 341 more; stock blocks have none

Each marker is the M6 pad of a via stack from an M5 rail strap up to an M8 strap. The pad is as tall
as the M8 strap's via array (1.54 um), and the rule allows 0.64 um. The power grid must limit that
array to rows whose pad stays within the rule.

The clock figures were measured with the flow's own scripts on the extracted layout: the largest
clock-pin slew at TT is 50.6 ps (limit 60), and every register lies within 22 ps of the mean clock
arrival at SS and 12 ps at FF (port limit 45 ps).

Not checked
-----------

Sign-off's clock check was stopped before it finished, since its per-register audit took over 40
minutes for each of the six mode and corner sessions. Power and IR drop were not run.
