MAUVE-RMW design plan
=====================

MAUVE-RMW is one flat block, ``mauve_rmw``, in ASAP7 with a 1.1 GHz core clock
and a 400 MHz fabric clock, about 83,000 standard cells after synthesis and 17
SRAM macros. It
takes one partial-write job every 4 cycles from the slice's tag pipeline on the
west edge and sends the recompressed tile to the data array on the east edge
16 cycles later. This plan gives the structure, pipeline, memories, clocking,
test and floorplan that the RTL and the layout scripts follow. What is seen at
the ports and registers is specified in the MAUVE-RMW interface, and the
targets are the specification's.

Block diagram
-------------

Data flows from west to east through a band between two rows of macros.

At the west edge, one ingress register takes each channel. The write beats
are written into the journal (four 64x256 data macros and one 128x64
byte-enable macro) and into the write skew buffer, where they wait for the
merge. The read-return beats pass straight on when their job is aligned, and
otherwise wait in the read skew buffer. In the port cycle of ``wr_`` beat 0
the tag controller reads the tile's state from the tag store (four 256x32
macros), and the job table decides whether the job decodes its return,
forwards from an earlier job to the same tile, or waits behind a faulted job.

The decompressor turns the old line into one 512-bit pixel group per cycle. The
merge stage takes each byte from the write data or from the old tile, which is
the decoded group, a group forwarded from the merge buffer through a two-entry
holding register, or zero. It writes the merged group into the merge buffer
(eight 64x256 macros in two ping-pong groups) and into the range unit, which
keeps each channel's minimum and maximum. After the fourth group the width
choice forms the header, state and beat count from a copy of the final range
and writes them into the header table. The packer reads the merged groups back
from the merge buffer and forms 1 to 4 output beats. They leave from its
output register at the east edge, with the tag update.

Beside this path, the job table tracks every job's status, source, retry count
and poison bit, and retires jobs 8 cycles after their last beat. The replay
engine merges faulted and dependent jobs from the journal and re-sends aborted
jobs from the merge buffer and header table. The control unit in the fabric
domain holds the AHB-Lite registers and crosses configuration, commands and
status between the two clocks. The BIST controller drives the test port of all
17 macro wrappers.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Modules
   * - Top and core pipeline
     - ``mauve_rmw``, ``rmw_core``, ``rmw_ingress``, ``rmw_skew_buffer``,
       ``rmw_tag_ctrl``, ``rmw_job_table`` and the merge, journal, replay and
       egress units
   * - Codec
     - ``rmw_unpack``, ``rmw_range``, ``rmw_width_choice``, ``rmw_pack``
   * - Memory wrappers
     - ``rmw_sram_64x256``, ``rmw_sram_256x32``, ``rmw_sram_128x64``
   * - Clocking and test
     - ``rmw_clock_gate``, ``rmw_gated_register``, ``rmw_sync``,
       ``rmw_handshake``, ``rmw_bist``
   * - Control
     - ``rmw_control``, ``rmw_ahb_slave``, ``rmw_registers``,
       ``rmw_fill_control``, ``rmw_event_counters``

Pipeline
--------

Cycle c0 is the port cycle of beat 0 of the later west channel. The codec
handles 16 pixels (one 512-bit group) per cycle, so ``CODEC_PIXELS`` is 16.
At 8 the merge and the pack would each take 8 cycles, beat 0 would leave in
c24 and a tile would take 8 cycles, failing both the latency and the
throughput target.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Cycle
     - Stage
     - Place
   * - c0
     - Beats at the port. The tag store is read with the port's ``wr_tile`` in
       the cycle of ``wr_`` beat 0, which may be up to 4 cycles before c0.
     - West edge, tag store in the south-west
   * - c1
     - Ingress registers, poison latched, job created in the job table with
       its forwarding lookup, journal write of the beat. Beat 0 of the old
       line enters the decompressor.
     - West edge
   * - c2 to c4
     - Group 0 is decompressed. Its window is selected, each channel is
       extracted and widened, and the base is added. The old tile's source is decided in c2, the
       first forwarding read may issue in c2, and a fault is decided in c4.
     - West third of the band
   * - c5
     - Merge group 0 with its write bytes, write it to the merge buffer, update
       the range
     - Centre
   * - c6 to c8
     - Groups 1 to 3, one per cycle. In c8 the send is committed to its issue
       slot.
     - Centre
   * - c9
     - Range final, copied at the end of c9 because the next job starts
       accumulating in c9. Merge-buffer read of group 0 for the pack.
     - Centre
   * - c10
     - Width choice, header, state and beat count, header table write. The
       packer's input register takes group 0 straight after the merge-buffer
       read.
     - Centre
   * - c11 to c15
     - The packer subtracts the bases and cuts the deltas, places the channel
       fields, shifts the group to its place in the line, writes the line
       buffer and forms beat 0. Groups 1 to 3 follow one cycle apart.
     - East half
   * - c16
     - Packer output register at the east edge. ``dw_`` beat 0 and ``tu_`` at
       the port, tag-store write requested.
     - East edge

The first plan had beat 0 at the port in c15, which left one stage of the
16-cycle bound for wire. That spare stage is the packer's input register in
c10, straight after the merge-buffer read, because the packing crossbar after
that read is the expected critical path and the read data must cross from a
macro row into the band. The packer's output register is the east-edge
register, so the output budget is spent only on a short wire. Later beats of a
job follow one cycle apart through every stage.

Each 512-bit stage register loads through clock gates (``rmw_gated_register``),
so a stall, a park or a cancel drives a few gate enables and not thousands of
multiplexer selects.

Memories
--------

Every macro sits behind a wrapper that holds its BIST multiplexer and
comparator. The macros are single-port with no write mask, read data appears
in the cycle after the access and holds until the next one.

.. list-table::
   :header-rows: 1
   :widths: 18 16 14 52

   * - Instances
     - Macro
     - Use
     - Organization
   * - ``u_mb_ram[0..7]``
     - fakeram7_64x256
     - Merge buffer
     - 64 slots of 2048 bits, one per sequence number
   * - ``u_jd_ram[0..3]``
     - fakeram7_64x256
     - Journal write data
     - 32 slots of 2048 bits, by ``seq[4:0]``
   * - ``u_jb_ram``
     - fakeram7_128x64
     - Journal byte enables
     - 32 slots of 4 rows of 64 bits, by ``seq[4:0]``
   * - ``u_tag_ram[0..3]``
     - fakeram7_256x32
     - Tag store
     - 8,192 states of 4 bits

The merge buffer holds a job's merged tile in macro ``u_mb_ram[4p + 2q + h]``
at row {``seq[5:1]``, g[1]}, where p is the job's ping-pong group, q = g[0] is
the macro pair of pixel group g and h is the half of the group (0 for bits
[255:0], 1 for bits [511:256]). Each new pass takes the other ping-pong group
than the pass before it, and a register of one bit per sequence number keeps the
group for the job's later reads, re-sent return and journal merges, and for a
later job that forwards from it after it retires. Successive jobs
therefore alternate, also where a number between them has no job (a dropped
lone return, a job cut before its ``wr_`` beat 0, or numbers that a sequence
error skips). The two numbers of a row are successive jobs, so every job has a
place of its own. Groups 0 and 2 share pair 0, and groups 1 and 3 pair 1. Both
macros of a pair are always accessed together. The merge writes group g in c5+g
and the pack reads it in c9+g. A pair therefore sees a write in c5 and c7 and a
read in c9 and c11 (pair 0), or c6, c8, c10 and c12 (pair 1). Jobs of one
ping-pong group start at least 8 cycles apart, so these accesses never collide.

A forwarding read of group g issues in the earliest cycle that is at least c2,
at least one cycle after the source job's write of that group, and free of
writes and pack reads on the pair. Reads issue in group order, oldest
forwarding job first. The read takes an entry of the two-entry holding
register, which is freed in the merge cycle of that group. The read must issue
by c4+g. The pipeline model (``make model``) shows that this deadline is met
for every gap of 4 to 27 cycles between jobs, for chains of jobs to one tile
and for sources in either ping-pong group. The other two mappings of groups to
pairs, and a holding register of one entry, each miss it at a gap of 5.

Late sends (re-sends after an abort and parked jobs after a fault) read the
merge buffer outside the fixed schedule. A late send is committed only if its
reads miss every pending merge write on the same pair. If a forwarding read
reaches its deadline on a pair that a late pack read holds, the pack read gives
way, and that send is cancelled before its beat 0 and committed again.

The journal holds beat b of the job in slot j = ``seq[4:0]`` in macros
``u_jd_ram[2 b[0]]`` (bits [255:0]) and ``u_jd_ram[2 b[0] + 1]`` (bits
[511:256]) at row {j, b[1]}, and its byte enables in ``u_jb_ram`` at row {j,
b}. Each ``wr_`` beat writes one data pair and the byte-enable macro. Because
the byte-enable macro is written in every beat, a journal read needs a cycle
with no ``wr_`` beat, which is what the journal-read window of a re-sent
return and the replay's merges in idle cycles give.

The tag store holds tile t in macro ``u_tag_ram[t[1:0]]``, row ``t[12:5]``,
bits [4n+3:4n] with n = ``t[4:2]``. A job's read has priority. Its write waits
in a pending register and drains in the next cycle without a read, and reads
see the pending word. Because a write replaces the whole 32-bit word, the other
seven nibbles are taken from the newest in-flight state of each tile in the
word, so no update is lost.

The header table is made of flip-flops: 32 entries by ``seq[4:0]``, each with
the four width codes, four bases and the poison bit (1,312 bits). State and
beat count follow from the codes and the poison bit.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 0.909 ns
     - 10 ns
     - Core pipeline, memories, job table, BIST, core side of the crossings
   * - ``hclk``
     - 2.5 ns
     - 10 ns
     - AHB-Lite slave, fabric registers, fabric side of the crossings

The two clocks are asynchronous. Setup uncertainty is 25 ps on ``clk`` and
75 ps on ``hclk``, and hold uncertainty 8 ps on both.

Every flip-flop is a scan flip-flop, so resets are synchronous. ``rst_n`` and
``hresetn`` are synchronous to their own clocks at the port and are used
directly by the flip-flops of their domains. The constraints give ``rst_n`` the
west input budget and ``hresetn`` the AHB-Lite budget. If the ``rst_n`` tree
cannot reach every core flip-flop within its budget, one register stage is
added at the south edge, which the interface allows. The wide data registers
have no reset, and only their valid bits do.

Clock gates are ``ICGx*`` cells inside ``rmw_clock_gate``. Their test enable is
``scan_en``, so every gate is open during shift. Leaf gates drive about 32
flip-flops each.

Clock-domain crossings
----------------------

Every crossing goes through ``rmw_sync`` (two flip-flops) or ``rmw_handshake``
(request and acknowledge, each through ``rmw_sync``, with the data held in a
gated register while the request is up). The data of a handshake is stable for
at least two destination cycles before it is captured, and each crossing path
is bounded to one ``clk`` period without clock latency, with no hold check.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Signal
     - Direction
     - Scheme
   * - CLEAR_COLOR, RETRY_LIMIT
     - hclk to clk
     - Handshake of 36 bits after each write and each reset of either side
   * - Counters, REPLAY, sticky events
     - clk to hclk
     - Handshake of 139 bits, repeated continuously (the mirror)
   * - TAG_FILL
     - hclk to clk
     - Level request and acknowledge
   * - CNT_CLEAR (revision 2)
     - hclk to clk
     - Level request and acknowledge, the acknowledge held back until the
       mirror has carried the cleared counters to the fabric
   * - TAG_VALID
     - hclk to clk
     - Two-flop synchronizer
   * - Core activity, ready, BIST busy, done, fail
     - clk to hclk
     - Two-flop synchronizers
   * - ``bist_start``
     - async to clk
     - Two-flop synchronizer and edge detect

Scan and BIST
-------------

Scan inserts 16 chains between ``scan_in[i]`` and ``scan_out[i]``, stitched in
layout by placement order. Chains 0 to 14 hold the ``clk`` flip-flops (about
1,500 each) and chain 15 the ``hclk`` flip-flops (about 260). No chain mixes
the two clocks, so no lockup latch is needed. At 100 MHz, one load of the
longest chain takes about 15 µs. In the RTL ``scan_out`` is tied to 0.

The BIST controller runs a March C- test (write 0, up read 0 write 1, up read 1
write 0, down read 0 write 1, down read 1 write 0, read 0) over 256 addresses
on all 17 macros at once. A macro with fewer rows is enabled and compared only
while the address is within its rows. A run takes about 2,600
``clk`` cycles.

Floorplan
---------

The die is a 4:3 rectangle. Utilization is standard cells with taps plus
macros over the core area, as OpenROAD's ``report_design_area`` gives it, and
is 48%.

.. list-table::
   :header-rows: 1
   :widths: 26 14 16 12 16

   * - Macro
     - Size (µm)
     - Area (µm²)
     - Count
     - Total (µm²)
   * - fakeram7_64x256
     - 33.25 x 46.80
     - 1,556.1
     - 12
     - 18,673.2
   * - fakeram7_256x32
     - 8.36 x 42.00
     - 351.1
     - 4
     - 1,404.5
   * - fakeram7_128x64
     - 16.72 x 21.60
     - 361.2
     - 1
     - 361.2
   * - All
     -
     -
     - 17
     - 20,438.8

The core area is therefore (20,439 µm² + A) / 0.48, where A is the area of
the standard cells with taps, and its width is the square root of 4/3 of that
area. The plan's estimate of A = 7,500 µm² gives 58,206 µm² and a core of
278.6 x 208.9 µm, about 279 x 209 µm. The first synthesis gives A = 16,140 µm²
(see Sizes and margins), hence 76,206 µm² and a core of about 319 x 239 µm. The
outline is fixed at RTL freeze from the count at that time, by this formula.
At RTL freeze the synthesis gives A = 14,731 µm² of cells with scan flip-flops
and 210 µm² of taps, and the die is fixed at 318.546 x 238.950 µm, 48.0% as
floorplanned. Placement sizing and repair add about one point.
The die adds a margin for the pins in the same 4:3 ratio.

The macros obstruct M1 to M4 only, so M5 to M7 pass over them. Their pins are
all on the LEF's west edge, and ASAP7 allows no 90-degree rotation. Each macro
is therefore placed in R0 or MY, in back-to-back pairs of one macro of each
orientation with the two pin edges facing a shared channel of standard cells
about 12 µm wide. Both macros of a pair take the same address, so the 512-bit
bus of the pair meets them in that channel.

* The west edge holds the ingress registers and the skew buffers in a strip
  about 24 µm wide, with no macros.
* A north row and a south row of 64x256 macros leave a centre band for the
  datapath, which runs west to east. The band is the core height less about
  98 µm (111 µm at 209 µm, 141 µm at 239 µm).
* Each row has, from the west, one journal pair (``u_jd_ram[0..1]`` north,
  ``u_jd_ram[2..3]`` south) next to the ingress, then its merge-buffer group
  (``u_mb_ram[0..3]`` north for ping-pong group 0, ``u_mb_ram[4..7]`` south
  for group 1). The pack stage in the east half therefore sees both groups at
  the same distance. A row is 6 x 33.25 µm of macros plus three 12 µm
  channels, about 236 µm.
* The tag store (two back-to-back pairs of 256x32) and the byte-enable journal
  sit in the south-west, in a second tier above the south journal pair, next
  to the west pins that address them and to the header path.
* The fabric domain and the AHB-Lite, scan and BIST pins sit in the south-east,
  east of the south row. ``clk`` and ``rst_n`` enter at the middle of the south
  edge.
* Signals use M1 to M7. M8 and M9 carry the power mesh.

.. list-table::
   :header-rows: 1
   :widths: 12 50 12 26

   * - Edge
     - Pins
     - Count
     - Layers
   * - West
     - ``wr_*``, ``rr_*``, ``rmw_ready``, ``rmw_reread_*``
     - 1,124
     - M4 and M6, about 0.37 µm apart on each
   * - East
     - ``dw_*``, ``tu_*``, ``da_*``
     - 562
     - M4 and M6
   * - South
     - ``clk``, ``rst_n`` at the middle. ``hclk``, ``hresetn``, AHB-Lite,
       ``scan_*``, ``bist_*`` in the east third.
     - 126
     - M5 and M7

Power grid
----------

The standard-cell rows have M1 and M2 rails, which M5 straps 0.12 µm wide
join every 5.4 µm. M8 carries horizontal straps 1.6 µm wide every 10 µm for
each rail, and M9 vertical straps of the same width every 20 µm. Over each
macro, M5 straps 0.408 µm wide every 3 µm cross the macro's M4 power pins and
climb to M8. Via stacks from M5 to M8 have at most five rows of cuts, so that
their M6 pads stay under the 0.64 µm width limit of rule M6.W.2.

The chip grid feeds the mesh through a bump array that a package can be built
to. Bump sites lie on a 40 µm grid in both directions, 8 columns by 6 rows
centred on the die, and the two rails alternate as a checkerboard, so each
rail has 24 bumps and its nearest bumps of the same rail are 56.6 µm apart on
the diagonal. Each pad is 16 µm square, which leaves 24 µm between pads of
different rails. A column sits midway between a VDD and a VSS M9 strap, 10 µm
apart, so every pad lies over one strap of each rail and meets its own rail's
strap over its 16 µm length. The sign-off configuration gives each pad as 11
points 1.6 µm apart along that strap (scripts/bump_sources.py writes them from
the power grid's DEF, and stops if a pad does not lie over exactly one strap
of its rail). The specification's limit on static IR drop is 3% per rail,
which is 21 mV at 0.7 V, taking 3 mW per 64x256 macro and 1.5 mW per other
macro. Sign-off adds these figures to the macros' own Liberty power (about
3.1 mW each in the workload), so its drop is taken with about twice the macro
power that the specification names. The block takes the whole 3% as its
share. A chip that spends part of the limit in its own grid and package must
give the block a smaller share, and the integration notes state the drop that
the block reaches.

The macros set the grid. A fakeram7_128x64 draws about 6.6 mA within
17 x 22 µm, and on M5 straps 0.12 µm wide with M8 every 20 µm that current
dropped 50 to 59 mV between the M8 strap and the far end of the macro's pins.
Wider M5 straps over the macros and M8 at half the pitch brought the worst
drop to 1.8% (VDD) and 1.4% (VSS) on the routed layout, both at the tag-store
macros (run record "Power grid and IR drop").

Clock tree
----------

The core tree must keep insertion at or below 350 ps and skew at or below
80 ps over the core flip-flops and all 17 macro clock pins. ``clk`` enters at
the middle of the south edge, and the farthest sink is half the core width
plus its height away, 140 + 209 = 349 µm at the plan's size and 160 + 239 =
399 µm at the synthesized size. An RVT tree over 340 µm with a gate level
already costs about 370 ps at SS, so the tree uses LVT buffers, a trunk on M5
and M7 whose wire RC is given to the tree builder, and clock gates at the leaf
level. At the larger size the trunk's margin shrinks by the delay of about
50 µm of buffered wire, which the tree script must show at every corner.

The macro clock pins are taken off the macro tree and hung on the register
tree. Each arrives 0 to 30 ps before the flip-flops that drive its inputs.
Every macro input needs 50 ps of hold at every corner (from the typical-only
SRAM model, an estimate), and about 3,400 macro inputs (264 on each 64x256
macro, 42 on each 256x32 and 73 on the 128x64) would otherwise need two hold
buffers each. The project's clock script reports the arrival at every macro
clock pin against its neighbouring flip-flops. The HB delay cells are allowed
for hold.

The insertion delay, the skew and the macro clock lead are judged on one
arrival: the late (max) rising arrival of ``clk`` at SS, with the flow's
extraction of the final layout, the constraints' 5% OCV and propagated clocks. This
is the pessimistic reading of an insertion limit stated at SS with 5% OCV. The
insertion delay is the latest such arrival over the core flip-flops and the 17
macro clock pins, counted from the driver that the constraints put on the
``clk`` port (16.2 ps of it at SS on route-7), and the skew is the latest less
the earliest over the same sinks. A macro's lead is the earliest arrival among
the ``clk`` flip-flops whose data reach its inputs, less the arrival at its
clock pin, and must lie between 0 and 30 ps at SS. TT and FF are reported the
same way, and their insertion and skew are held to the same limits. The
midpoint of the early and late arrival is not used, because the early arrival
takes the low end of each pin's capacitance range and lies below the nominal
arrival (9.7 ps at the latest sink on route-7). The clock report, the macro
clock report and the flow's own arrival report all use this arrival, and the
macro clock report fails on a lead outside the window.

Each SRAM clock pin hangs on a chain of three buffers beside the pin. The
clock-tree stage trims the chain, by bypassing buffers and resizing the one
that then drives the pin, on the same late arrival at SS, and keeps the choice
whose lead is nearest the middle of the window (15 ps), so that routing has
room on both sides. The lead at FF must only stay inside the window. Routing
then speeds the branches up unevenly: on route-7, whose trim had read the
midpoint arrival, four leads moved from 25 to 29 ps at the tree stage to 32 to
35 ps at sign-off. The stage that repairs the extracted routes therefore reads
every lead again and, wherever routing moved a lead within 5 ps of an edge of
the window or out of it, resizes the buffer that drives the pin alone and
routes its nets again. It refuses a size whose transition at the pin or at the
buffer's output is over 70 ps, as the tree stage does. On the trial layouts it
brought ``u_jd_ram[1]`` back from 30.2 ps and ``u_mb_ram[4]`` from 28.7 ps. On
route-8 routing left one lead near an edge, ``u_mb_ram[0]`` at 4.8 ps, whose
driver was already the strongest size, so nothing changed (run record
"Route-8").

The clock paths of both clocks carry a transition limit of 80 ps
(``set_max_transition -clock_path`` in the constraints of both modes), and the
tree is built to 55 ps. The limit is set by three things.

* The period. 80 ps is 8.8% of the 909 ps core period, inside the usual tenth
  of a period, so the edge rate leaves the duty cycle and the minimum pulse
  width of the clock pins untouched.
* Characterisation. The cells' tables (clock gates and flip-flops included)
  run from 5 to 320 ps of input transition, and the SRAMs' clock pins are
  characterised at 9 and 227 ps. 80 ps is an index point of the cell tables,
  so no figure is extrapolated.
* The insertion budget. A tree stage of BUFx8 LVT at SS with 23 fF of load
  takes 51 ps at 55 ps of input transition, 56 ps at 80 ps and 59 ps at
  100 ps. With six stages from the port to a flip-flop, 80 ps everywhere would
  add about 31 ps to an insertion delay of 313 ps (run route-6), which stays
  under 350 ps, and 100 ps would not.

The project's clock-slew script reads the transition at every pin of both
trees (buffers, clock gates, the SRAM clock chains and the clock pins) at each
corner and mode on the final layout, and ``make signoff`` fails where one is
over. When the clock-tree stage trims an SRAM's clock chain it tries every
size of driver at every bypass and refuses one whose transition, estimated
before routing, is over 70 ps at the pin or at the driver's output. The 10 ps
below the limit cover the routed wire. A weak buffer chosen for its delay had
left one SRAM clock pin at 84 ps and its driver at 111 ps (route-6).

The ``hclk`` tree serves about 260 flip-flops in the south-east and has no
insertion target of its own.

Spare cells
-----------

Route-8 carries spare cells, so that a small change after sign-off can be made
in metal only. The flow's spares stage adds them to the globally placed design,
before the scan chains are stitched and before detailed placement.

The budget is about 1% of the standard cells. Its mix follows the gates of the
one functional change made so far, release 1.1's counter clear, grouped by
function (patch report, run record "Counter clear ECO").

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Function in the 1.1 patch
     - Gates
     - Share
     - Spare cells that build it
   * - Inverters
     - 221
     - 31%
     - INVx2
   * - Buffers
     - 6
     - 1%
     - BUFx2
   * - AND and OR, 2 to 5 inputs
     - 169
     - 24%
     - NAND2, NOR2 and inverters
   * - NAND2 and NOR2
     - 17
     - 2%
     - NAND2, NOR2
   * - AND-OR and OR-AND (AO21 to OA332)
     - 279
     - 40%
     - AOI21, OAI21, AO22 and inverters
   * - AOI and OAI
     - 3
     - 0.4%
     - AOI21, OAI21
   * - Flip-flops
     - 9
     - 1.3% of 704
     - SDFHx1

A metal-only change has only the spare cells to build from, so an AND or OR
becomes a NAND or NOR with an inverter, and a compound gate an AOI or OAI with
an inverter. One set of spare gates is three INVx2, one each of BUFx2,
NAND2x1, NOR2x1, AOI21x1, OAI21x1 and XOR2x1, and one AO22x1, which serves as
the multiplexer because the kit has no multiplexer cell. That gives inverters
30%, NAND and NOR 20%, AOI, OAI and multiplexers 30%, and a buffer in each set
to drive a wire longer than the reach below. The 1.1 patch held no XOR, but the
block's counters and sequence compares are built from them, and one XOR takes
three or four NAND2. Each cluster also holds one scan flip-flop on ``clk``,
since state cannot be built from gates, and the clusters within reach of an
``hclk`` flip-flop hold one on ``hclk`` as well. The cells are RVT, the Vt of
the bulk of the logic, at drive 1, except the inverters, which are INVx2
because a spare inverter often has to drive a wire to the next cluster.

A metal-only change is meant for a fix of a few terms in one place. The
clusters within the reach of one point (two to four) hold 20 to 40 gates, 12 to
24 of them with two inputs or more, and two to four flip-flops of the core
clock. A change the size of the counter clear does not fit: its smallest form,
a clear term ahead of each of the 128 counter bits and about 30 gates of
control, needs about 160 gates and 9 flip-flops in one place, where four
clusters hold 40 gates. Such a change is made with the all-layer flow of
Functional ECOs. ``make check-spares`` writes the listing from which the
spares in reach of a group are counted.

The reach is the wire that a spare may add to a 1.1 GHz path. A spare takes a
signal from an existing net and drives one pin, so it adds two wires, each at
most the distance from the path's flip-flop to its cluster. With the weakest
spare drive (AO22x1, 6.7 ps/fF at SS) and the placement wire values (32 Ω and
0.173 fF per µm), a wire of length L adds 6.7 x 0.173 L + 0.0323 x 0.173 L²/2
ps plus the far load, so two wires of 24 µm add 60 ps, a fifteenth of the
909 ps cycle. The gate itself adds 20 ps (NAND2x1, NOR2x1 with a short load)
to 37 ps (AO22x1), and 47 ps with 1.44 fF. With the 5% derate a spare on
such a path therefore needs 85 to 112 ps of setup slack at SS. On route-8, 383
of the 50,986 register and SRAM data inputs have less than 90 ps and 545
less than 107 ps, most of them in the range unit, the egress and the header
table (``make spare-slack``, run record "Route-8"), and a change on those paths
takes a fast gate or a closer cluster. The reach is 24 µm, Manhattan, from a
flip-flop's centre to the centre of its nearest cluster. It is judged from the
flip-flops because a spare on any path sits near the path's own registers: on
a path into an SRAM, whose pins lie on the SRAM's edge, the spare goes beside
the flip-flop that drives the pin, and the wire to the pin is the path's own.

The clusters stand on a grid of 22 µm: the reach less 2 µm for the offset of a
cell's centre and the spread of a cluster on legalization. A tile of the grid
gets a cluster at its centre if it holds at least 50 cells after global
placement and its centre lies at least 3 µm outside an SRAM's halo, which keeps
clusters out of the channels between SRAMs. A flip-flop still out of reach
then gets a cluster of its own at the nearest point outside the halos. Each
cluster gets one set, and the rest of the budget, which counts every cell that
the stage adds with the ties, goes to a second set in the busiest tiles, so
the spares are densest where the logic is. The cells of a cluster lie in rows
of at most 4.32 µm around its point, and detailed placement legalizes them.

Every input of a spare gate is tied to the cluster's own TIELOx1, and its
output is left open. The gates and ties are fixed and marked dont_touch, as
are the tie nets, so no repair moves, resizes or buffers them. A spare
flip-flop has D tied low, its clock pin on its clock's port net and SE on the
scan enable, and it is left free for the tree builder, which hangs it on an
ungated leaf like any other sink. That costs one clock pin per cluster, about
0.4% of the core clock's 21,800 sinks and of its pin load, and spares an ECO a
clock wire from a leaf that the tree did not balance, which at 1.1 GHz would
move the flip-flop's clock by tens of picoseconds against a skew limit of
80 ps. The spares stage runs before the chains are stitched, so every spare
flip-flop sits on a chain of its own clock like any other, and the block keeps
full scan. A change that uses one rewires only its D and output, and the chain
stays as it is.

Spare instances are named ``spare_<cluster>_<type>_<n>`` (type ``inv``,
``buf``, ``nand2``, ``nor2``, ``aoi21``, ``oai21``, ``xor2``, ``mux2``,
``ff_clk``, ``ff_hclk``), and each cluster's tie is ``spare_<cluster>_tie``
on the net ``spare_<cluster>_low``. The spares stage lists what it added, and
``make check-spares`` lists every spare of the final layout with its cluster,
type and place, and fails if a spare is missing, has an input off its tie net,
a clock off a leaf of its own clock's tree or a flip-flop off its chain, drives
anything but the next scan input of its chain, would be counted as a hold cell
or as logic, or if a flip-flop is out of reach. The hold-cell,
SLVT and utilization scripts count spares apart from the logic.

Sizes and margins
-----------------

The plan's 7,500 µm² assumed about 13,000 flip-flops among 50,000 cells. The
RTL elaborates to about 22,700 flip-flops, shared as follows, and the first
synthesis keeps 22,613 of them.

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Registers
     - Flip-flops
     - Basis
   * - Write skew buffer
     - 4,622
     - 7 entries of 578 bits and a 576-bit head
   * - Packer, with its line buffer
     - 3,730
     -
   * - Decompressor
     - 2,680
     - 3 stages
   * - Read skew buffer
     - 2,060
     - 4 entries of 513 bits
   * - Job table
     - 1,890
     - 64-entry tile table, 32 job entries
   * - Merge hold, holding register, range
     - 1,860
     - 3 x 512 bits, and 320 for the range
   * - Header table
     - 1,440
     - 32 entries
   * - Tag controller
     - 1,410
     - A copy of the tag word for each of 32 jobs
   * - West ingress registers
     - 1,200
     - 595 + 519 bits and beat state
   * - Pass stages, egress, replay
     - 1,190
     -
   * - Control, crossings, BIST
     - 620
     - about 260 of them on ``hclk``
   * - All
     - 22,700
     -

The first synthesis gives 94,608 cells and 16,140 µm² of cells with the
flip-flops counted as scan flip-flops (SDFHx1, 0.36 µm², 8,200 µm² in all).
About 14,000 of the cells are inverters after flip-flops that have no true
output. By the formula under Floorplan the core is then 76,206 µm², about
319 x 239 µm, and the plan's 279 x 209 µm would be at 63%. The cell count is
close to the size check's ceiling of 100,000, so any register added for timing
must be paid for elsewhere. Nothing is padded or cut to meet the plan's figure.

The port budgets follow from the specification's input and output delays,
counted from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 26 16 22 36

   * - Ports
     - Outside delay
     - Inside budget
     - Spent on
   * - West inputs, ``rst_n``
     - 410 ps
     - 909 - 410 - 25 = 474 ps
     - Input wire and ingress register setup. ``wr_tile`` also reaches the tag
       store's address pins, leaving about 420 ps for that wire after the 50 ps
       macro setup (estimate).
   * - West outputs
     - 360 ps
     - 909 - 360 - 25 = 524 ps
     - Clock to output and wire
   * - East outputs
     - 360 ps
     - 524 ps
     - Output register at the edge, clock to output and a short wire
   * - East inputs
     - 455 ps
     - 909 - 455 - 25 = 429 ps
     - Wire to the abort register
   * - AHB-Lite, ``hresetn``
     - 1.25 ns
     - 2,500 - 1,250 - 75 = 1,175 ps
     - Address and response logic of the slave
   * - Scan ports in shift
     - 2.5 ns
     - 10,000 - 2,500 - 25 = 7,475 ps
     - Wire to the first and from the last chain flip-flop

Inside the core a stage has 909 - 25 = 884 ps less setup and clock-to-output,
about 810 ps of logic and wire at SS with the 5% derates. A macro read costs
218 ps in the typical-only model and 240 ps with its 10% derate, so a stage
after a merge-buffer read, such as the packing crossbar, keeps about 570 ps
(estimate).

Hold buffers may take at most 10% of the standard-cell area, about 1,600 µm²
at 16,140 µm², or 27,600 HB1xp67 cells. With macro clocks 0 to 30 ps early, a
macro input needs at most one hold buffer, about 200 µm² for all 3,400
(estimate). The west inputs, whose minimum delay is 0, need one or two each,
about 130 µm². The total of about 330 µm² leaves about four fifths of the
budget for the flip-flop paths found after routing.

The other targets are held as the specification gives them. SLVT is at most
25% of the cells, and the tree's LVT buffers count towards that share.

Counter clear (revision 2)
--------------------------

Revision 2 adds the CNT_CLEAR command and STATUS bit CLEAR_BUSY, and changes
the ID (MAUVE-RMW interface, Counter clear and Revisions). Release 1.1 carried
it as a functional ECO on the routed database of route-7, with the RTL, bench
and model changes as patches. From route-8 on it is ordinary RTL, and the
layout is built from synthesis with the outline, pins and pin order of route-7.

RTL change
~~~~~~~~~~

A new module, ``rmw_clear_control`` (``u_control.u_clear_control``), carries
the command. Its fabric side keeps a pending flag and a level request, set and
cleared as the tag fill's are, and CLEAR_BUSY is their OR. Its core side
synchronizes the request and clears the counters in the first cycle that sees
it. It then waits for two snapshots of the mirror handshake. The first holds the
cleared counters, and the mirror takes the second only after the fabric has
loaded the first, so the acknowledge that follows proves that the mirror holds
counts from the clear. In any cycle in which the synchronized request is low,
the core side leaves its wait and drops its acknowledge, so a wait cut by a
fabric reset cannot acknowledge a later command. An event registered in the
clearing cycle loads the counter with 1.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Part
     - ``hclk`` flip-flops
     - ``clk`` flip-flops
     - Logic
   * - Clear control, fabric side
     - 4
     - 0
     - Pending and request, a two-flop acknowledge synchronizer
   * - Clear control, core side
     - 0
     - 5
     - A two-flop request synchronizer, waiting, first snapshot, acknowledge
   * - Event counters
     - 0
     - 0 (128 changed)
     - A clear term ahead of the saturating increment of each bit
   * - Register block
     - 0
     - 0
     - ID constant, STATUS bit 7, COMMAND bit 1 decode

The new crossings are the request (``hclk`` to ``clk``) and the acknowledge
(``clk`` to ``hclk``), each into an ``rmw_sync``. The constraints already bound
every path between the two clocks to one ``clk`` period without clock latency
and take them out of hold, so no constraint changes. The clear pulse and the
counters are in the core domain.

Functional ECOs
~~~~~~~~~~~~~~~

A later change to a signed-off layout follows the flow that release 1.1 used,
with the start database, the ECO's name and its patches as settings
(``ECO_START``, ``ECO_NAME``, ``ECO_PATCHES`` in ``mk/eco.mk``). The patched
RTL is synthesized with the frozen synthesis script, and the new netlist is
compared with the start's endpoint by endpoint. The fan-in cones of the
changed endpoints (flip-flop inputs, output ports, macro inputs) are copied
into the routed database, down to flip-flop outputs and ports, every gate left
without a load is removed, and new flip-flops keep their synthesis names. New
cells are placed at the centroid of the pins that they connect to while every
unchanged cell is locked, and each new flip-flop joins the nearest ungated leaf
of its clock and the nearest chain of its clock. Only the changed nets are
routed again, on M1 to M7, and setup, hold and slew are repaired on the touched
paths. The ECO gets a sign-off configuration of its own with the same limits,
a frozen table against its start and targets derived from its patch report.

Route-7 had no spare cells, so release 1.1's ECO changed every layer (run
record "Counter clear ECO"). Route-8 holds spare cells (see Spare cells), so a
small change is made in metal only by connecting them, as described next.

From route-9 on, both ECO flows stay in the tree outside the build: their make
rules (``mk/eco.mk``, ``mk/metal_eco.mk``, ``mk/eco_bench.mk``,
``mk/masks.mk``), their scripts and patches and the metal-only ECO's sign-off
configuration (``eco/mauve_rmw_eco2.toml``) run at commit ``bb73eca``, where
route-8 is the start layout.

Metal-only ECOs
~~~~~~~~~~~~~~~

A metal-only ECO changes wires and vias on M1 to M7 and nothing else: no cell
is added, removed, moved or resized, fill included, and M8, V8 and M9 stay as
they are. Every layer below the first metal is then unchanged, so the change
needs new masks for the metal and via layers only. Release 1.3's decode-error
change (``mauve_rmw_eco2``) is the first one. Its steps follow.

Patch. The patched RTL is synthesized with the frozen script and compared with
route-8's synthesis netlist endpoint by endpoint, on 32,768 random patterns in
four sets of 8,192: uniform bits, low values on every bus (bits 0 to 5 random,
the rest 0, so that address decodes near zero are reached), and single-bit
sources mostly high and mostly low. An endpoint that reads an added flip-flop
counts as changed even where the patterns do not reach the difference.

Cone. The new netlist's fan-in of each changed endpoint is cut at every net
that carries, on all patterns, the value of a net of route-8's routed netlist
or its complement. Each endpoint is then built the cheapest of these ways, by a
cost that counts gates and the wires into them: its cut cone; its old net ORed
or ANDed with one net of either polarity; or its old net joined with the AND of
two layout nets, of a layout net and a new net, or of two layout nets and an
added flip-flop. The result is a small module whose inputs are layout nets and
the added flip-flops' outputs (``scripts/eco/spare_patch.py``).

Mapping. Synthesis maps the module onto the spare types alone (INVx2, BUFx2,
NAND2x1, NOR2x1, AOI21x1, OAI21x1, XOR2x1, AO22x1), every other cell barred,
for the fewest cells. The mapped module is simulated on the same patterns and
must give every changed endpoint and added flip-flop input the new netlist's
value, or the ECO stops.

Assignment. Each added flip-flop takes the free spare flip-flop of its clock
nearest the patch's endpoints. Each gate takes a free spare that can build it,
nearest the mean of the pins it connects to, and a refinement then moves or
swaps gates while the new wire shrinks. A gate may stand on a spare of another
type where one input is repeated or left on the tie, at a cost of 4 µm of wire
against its own type.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Gate
     - Spares that build it
   * - INVx2
     - INVx2; NAND2x1 or NOR2x1 with both inputs joined; AOI21x1 or OAI21x1
       with all three joined
   * - BUFx2
     - BUFx2; AO22x1 with A1 and A2 joined and B1, B2 on the tie; XOR2x1 with
       B on the tie
   * - NAND2x1
     - NAND2x1; OAI21x1 with A1 and A2 joined; AOI21x1 with B on the tie
   * - NOR2x1
     - NOR2x1; AOI21x1 with A1 and A2 joined
   * - AOI21x1, OAI21x1, XOR2x1, AO22x1
     - their own type only

An input is tapped from whichever layout net of equal value lies nearest its
gate. A new wire is the distance from a spare pin to the nearest pin of the
existing net that it joins, or the half-perimeter of a new net. Wires longer
than the reach of 24 µm are listed with their slack in the run record. The
assignment writes a table of patch gate, spare, cluster, type, pin map, place
and longest wire (``scripts/eco/assign_spares.py``), and the nets that it
touches, from which the ECO's goal on rerouted nets is set.

Rewire. Each used spare's inputs move from the cluster's tie net to the patch
nets, except those that a stand-in leaves on the tie, and its output drives its
new net. Each changed endpoint pin moves to the patch's net. Every output port
keeps the inverter or buffer that drives it, as sign-off asks, so where an
output port changes the patch drives that cell's input, and where a port
itself would be the patch's driver, the old driver moves to a net of its own,
which the patch reads. An input port is tapped behind its port buffer. A cell whose output loses every load
stays in place with its inputs connected and drives a net with no load. Used
spares lose dont_touch, and unused spares stay tied and dont_touch. A spare
flip-flop keeps its clock leaf and its place on its chain: its QN still drives
the next scan input, so the chain order does not change, and in functional mode
it holds the new state.

Route. The changed nets are routed again on M1 to M7 in a scratch session read
from the DEF, in which every other net is a special net, so the router sees
its wires as fixed shapes and moves none of them. The shapes of the clock's
non-default-rule nets are widened there by the rule's extra spacing on M4 to
M7, so new wires keep the double spacing, and the router's violations between
held shapes that this widening creates are counted and left aside, while any
violation on a routed net stops the ECO. Their wires are then spliced
into the ECO's DEF, which the later steps read.

Repair uses wires only, or spare buffers and inverter pairs where a path
needs them, derived from the paths that they mend. The finish step extracts
parasitics and writes the final database, and it stops unless the final DEF
holds every cell and the special wiring as they were, no net is rerouted beyond
the assignment's list, and no new wire on M4 to M7 comes nearer a clock net of
the non-default rule than that rule's spacing. The GDS and the hand-off views
follow, and the GDS is compared with route-8's by an XOR of every layer and of
the top cell's instance list (``make eco-masks``). The layers that differ are the change's
mask set, and none below the first metal may differ. The ECO's sign-off
configuration keeps ports, pins, pin order, outline, placement, clock tree and
base layers frozen against route-8, with M8, V8 and M9 as frozen layers, and
has goals of zero added, removed, moved and resized cells. The ECO starts only
from route-8's final DEF as release 1.2 signed it off (its MD5 sum is checked),
and only metal layers M1 to M7 and vias V1 to V6 may differ in the GDS.

Revision 3 in RTL (route-10)
----------------------------

Route-10 is built from synthesis of revision 3, with the decode error in the
RTL and the mends below, on the outline, frozen pins, macro placement, power
grid, channels and spare-cell plan of route-8.

Lone channel starts. The ingress pairs the two channels' starts by sequence
number. A start is given up when its other channel has not started 4 cycles
later, or at once when the other channel's head belongs to a later job. A lone
write start runs a pass of its own with a reserved state in place of the tag
state, so its old line is unreadable and the job merges with zero old bytes and
its poison bit set (or forwards as usual), and it leaves late and retires in
sequence order. While a re-read is outstanding it waits, until a later job's
return presses it or a later job's ``wr_`` beat 0 comes, so that its pass cannot
keep out the re-sent return. A lone
return is dropped from the queue. A return start ages from its arrival, also
while second in the queue, so it is given up no later than the next return's
beat 0; its beats are then the newest in the read skew buffer, and the drop
takes exactly those back from the buffer's tail (a beat 0 of the next return
pushed in the same cycle stays) and refuses the rest of the return still
arriving. Beats that a running pass still reads stay at the head. A number
with no job ahead of the newest job never gets one: the job table and egress
step over it, one number a cycle, however many stand in a row, and a job that
retires takes the window base past the numbers without a job before it, so its
retirement never waits for the base to reach it. A job that
``rmw_ready`` cuts is the same case,
since the cut leaves one channel alone or short. Each write beat keeps its beat
number in the write skew buffer, and the fetch for group g takes the head only
when it holds beat g, with no byte enabled otherwise, so a job cut after some
beats leaves none behind and takes none of the next job's. A first return at or
ahead of the expected number counts as new, so the next job after a lone start
is not taken for a re-send.

A pass that starts after the later channel's beat 0, as the next job's can
behind a lone start's pass, has missed its issue slot: the ingress marks it,
the mark goes down the pass stages, and egress counts the slot as missed, so the
job leaves late with ``dw_replay`` high. A re-sent return goes ahead of an
alignment in the same cycle, because the pass header is chosen from a re-sent
candidate before the pairing is known, and its beats always come from the
ingress register. A requested re-sent return that the stream of a lone start's
pass, or of a delayed pass, keeps out is requested again. A pass on time never
meets a re-sent return that keeps the slot rules.

Re-sent return while not ready. ``rr_`` beats are taken while any job waits
for its re-sent return, and the rest of a re-sent return once its job merges,
whatever ``rmw_ready`` is, so the jobs in flight at a fabric reset complete, a
faulted one included. Each beat of a first return taken while ``rmw_ready`` is
low is dropped and counted.

Clear colour. The decompressor's clear colour is held at the pass start with
the codes, bases and mode, so every group of a pass uses one value.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Part
     - ``clk`` flip-flops
     - Logic
   * - Clear colour hold
     - 32
     - A 2:1 select into the decompressor's base
   * - Beat numbers in the write skew buffer
     - 14
     - A 2-bit compare at the head and an AND on the 64 enables
   * - Lone starts, delayed passes and re-requests
     - 37
     - Sequence compare of the two heads, age tests (the read queue's per
       entry), queue and expectation updates, the read buffer's tail count
       and cut, a delay mark in pass stages 2 to 10 and on the stream, a
       pending request, the next number to be taken, the step over numbers
       without a job in the job table and egress, and the number of the job
       retiring
   * - Merge-buffer ping-pong group by pass order
     - 53
     - One bit per job slot and the next group; the group carried with the
       job and its source in pass stages 2 to 10, with the merge write and
       with the pack read; 32:1 selects by slot

Recovery mends (route-11)
-------------------------

Route-11 is built from synthesis of route-10's RTL with three more mends of the
recovery from lone starts, on the same outline, pins, floorplan and spare-cell
plan.

Pass delay. A lone write start that waits for an outstanding re-read goes as
soon as the next ``wr_`` beat 0 comes, so a pass starts at most 4 cycles after
its own ``wr_`` beat 0, as the write skew buffer of seven entries allows. Only a
re-sent return can delay a pass further, and its slot keeps the next ``wr_``
beats away meanwhile. A pass can still start 8 cycles after its return's beat
0, when the passes of two lone starts run just before it, so the read skew
buffer holds eight beats, which are every beat of both return starts that the
read queue holds.

Merge-buffer group. The group is kept for each of the 64 sequence numbers, not
for each of the 32 job slots. A retired job stays a forwarding source for
FWD_HOLD cycles, while the job 32 numbers later can already have had its pass.

Late marks. An abort or a cancelled pack read marks late only the numbers in
its range that have a job. A number without a job is stepped over and never
sent, so a mark on it held ``dw_replay`` high until its slot was taken again.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Part
     - ``clk`` flip-flops
     - Logic
   * - Read skew buffer, four more entries
     - 2,052
     - An 8:1 select in place of the 4:1, and a fourth pointer bit
   * - Merge-buffer group by sequence number
     - 32
     - 64:1 selects in place of the 32:1
   * - Late and re-send marks
     - 0
     - A state test on each of the 32 entries

The outline was sized for 48% utilization at RTL freeze and cannot follow the
netlist, so utilization as floorplanned rises from 48.40% to 49.73% and stands
as an open item in ``signoff/pending``. After placement and repair it is
51.11%.

