MAUVE-RMW interface
===================

MAUVE-RMW applies partial writes to losslessly compressed 8x8 RGBA8 framebuffer
tiles for one GPU L2 slice. For each job you send 256 bytes of write data with
byte enables on the write channel, and the tile's old stored line on the
read-return channel. The block decodes the old line, merges the write, encodes
the result and sends it to the data array on the ``dw_`` port, together with the
tile's new compression state on the ``tu_`` port. It keeps the compression
state of all 8,192 tiles in its own tag store.

This document specifies what you can see at the ports and registers. The
internal structure is described in the MAUVE-RMW design plan. It describes
revision 3 of the block (ID 0x524D5703, release 1.3). Revisions 1 and 2 differ
only in the register interface, as listed under Revisions at the end.

Ports
-----

Every port on ``clk`` is sampled and driven on the rising edge of ``clk``, and
every port on ``hclk`` on the rising edge of ``hclk``.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 8 7 53

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     - Core clock, 1.1 GHz (0.909 ns)
   * - ``rst_n``
     - in
     - 1
     - clk
     - south
     - Core reset, active low, synchronous
   * - ``hclk``
     - in
     - 1
     -
     - south
     - Fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - hclk
     - south
     - Fabric reset, active low, synchronous
   * - ``wr_valid``
     - in
     - 1
     - clk
     - west
     - Write-channel beat valid
   * - ``wr_data``
     - in
     - 512
     - clk
     - west
     - Write data. Byte k of beat b is byte 64b+k of the tile.
   * - ``wr_be``
     - in
     - 64
     - clk
     - west
     - Byte enables, bit k for byte k of the beat
   * - ``wr_tile``
     - in
     - 13
     - clk
     - west
     - Tile number, read on beat 0
   * - ``wr_seq``
     - in
     - 6
     - clk
     - west
     - Sequence number, read on beat 0
   * - ``rr_valid``
     - in
     - 1
     - clk
     - west
     - Read-return beat valid
   * - ``rr_data``
     - in
     - 512
     - clk
     - west
     - Old stored line. Beat b is line bits [512b+511:512b].
   * - ``rr_poison``
     - in
     - 1
     - clk
     - west
     - This beat is poisoned
   * - ``rr_seq``
     - in
     - 6
     - clk
     - west
     - Sequence number, on every beat
   * - ``rmw_ready``
     - out
     - 1
     - clk
     - west
     - Level. High while the block accepts jobs.
   * - ``rmw_reread_valid``
     - out
     - 1
     - clk
     - west
     - One-cycle request to send the read return of ``rmw_reread_seq`` again
   * - ``rmw_reread_seq``
     - out
     - 6
     - clk
     - west
     - Sequence number of the job to re-read
   * - ``dw_valid``
     - out
     - 1
     - clk
     - east
     - Data-array write beat valid
   * - ``dw_data``
     - out
     - 512
     - clk
     - east
     - New stored line. Beat b is line bits [512b+511:512b].
   * - ``dw_beat``
     - out
     - 2
     - clk
     - east
     - Beat index, 0 to 3
   * - ``dw_last``
     - out
     - 1
     - clk
     - east
     - Last beat of this write
   * - ``dw_poison``
     - out
     - 1
     - clk
     - east
     - The line is not trustworthy (on every beat of the write)
   * - ``dw_tile``
     - out
     - 13
     - clk
     - east
     - Tile number, on every beat
   * - ``dw_seq``
     - out
     - 6
     - clk
     - east
     - Sequence number, on every beat
   * - ``dw_replay``
     - out
     - 1
     - clk
     - east
     - High while writes may leave outside their issue slots
   * - ``tu_valid``
     - out
     - 1
     - clk
     - east
     - Tag-store update, with ``dw_`` beat 0
   * - ``tu_tile``
     - out
     - 13
     - clk
     - east
     - Tile number of the update
   * - ``tu_state``
     - out
     - 4
     - clk
     - east
     - New state of the tile
   * - ``da_abort``
     - in
     - 1
     - clk
     - east
     - The data array discarded the write of ``da_abort_seq`` and every later one
   * - ``da_abort_seq``
     - in
     - 6
     - clk
     - east
     - Sequence number of the first discarded write
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - south
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     -
     - hclk
     - south
     - AHB-Lite slave outputs. ``hresp`` is one bit (0 OKAY, 1 ERROR).
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     -
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - south
     - Scan chain outputs
   * - ``bist_start``
     - in
     - 1
     - async
     - south
     - Starts the memory BIST on a rising edge
   * - ``bist_done``
     - out
     - 1
     - clk
     - south
     - BIST finished
   * - ``bist_fail``
     - out
     - 1
     - clk
     - south
     - BIST found a fault (valid with ``bist_done``)

The port budgets are the specification's, counted from the mean clock arrival
at the port registers. West inputs arrive up to 410 ps after the edge. East
outputs must be valid 360 ps before the next edge, and east inputs arrive up
to 455 ps after the edge. AHB-Lite ports have 1.25 ns in both directions. In
scan shift, at 100 MHz, the scan ports have 2.5 ns.

The top-level parameter ``CODEC_PIXELS`` is fixed at 16 and must not be
overridden.

While a valid output is low, the data outputs that go with it (``dw_data``,
``dw_beat``, ``dw_last``, ``dw_poison``, ``dw_tile``, ``dw_seq``, ``tu_tile``,
``tu_state``, ``rmw_reread_seq``) carry no meaning.

The figures that verification needs are collected here.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Name
     - Value
     - Meaning
   * - LATENCY
     - 16 cycles
     - From c0 of a job to ``dw_`` beat 0 of its issue slot
   * - Job spacing
     - 4 cycles
     - Least distance between job starts on one channel
   * - Channel skew
     - 4 cycles
     - Largest distance between the two channel starts of one job
   * - Window
     - 32 jobs
     - Most unretired jobs
   * - Retirement delay
     - 8 cycles
     - After the last beat of a job's latest send
   * - RR_MAX_AGE
     - 16 cycles
     - A read return reflects every write that ended more than this before it
   * - FWD_HOLD
     - 24 cycles
     - A job forwards from a same-tile job whose last beat left this recently
       before the job's ``wr_`` beat 0
   * - Journal-read window
     - 8 cycles
     - No ``wr_`` beat from beat 0 of a re-sent return for this long
   * - RETRY_LIMIT
     - 0 to 15, reset 3
     - Most re-reads of one job
   * - Tag fill
     - 256 cycles
     - Duration of a tag fill on ``clk``, after the command has crossed

Jobs
----

A job is four beats on ``wr_`` and four beats on ``rr_``, each channel on
consecutive cycles. The ``wr_`` beats carry the write data and byte enables in
tile order. ``wr_tile`` and ``wr_seq`` are read on beat 0 only. The ``rr_``
beats carry the tile's stored line, always four beats even when the tile's
state uses fewer or none, and ``rr_seq`` holds the job's sequence number on
every beat.

The cycle of beat 0 of the later of the two channels is called c0 (if both
start in the same cycle, that cycle). Most times in this document count from
a job's c0. You must keep these rules:

* The two channels of a job start at most 4 cycles apart, in either order.
* On each channel, job starts are at least 4 cycles apart. So the c0 of
  successive jobs are at least 4 cycles apart.
* Jobs arrive in sequence order on both channels. ``wr_seq`` counts up by one
  per job, modulo 64. The first job after a core reset may carry any sequence
  number. The k-th first return on ``rr_`` belongs to the k-th job on ``wr_``
  and carries the same sequence number.
* At most 32 jobs are unretired. A job counts from its first beat on either
  channel until it retires. You derive retirement from ``dw_`` and ``da_``
  as described under Retirement.
* You send beats only while ``rmw_ready`` is high, except a requested re-sent
  return (see Poison and re-read).

``rmw_ready`` is a level, not a per-beat handshake. It is high while all of
these hold: the core is out of reset, the core has loaded its copy of the
configuration since the last core reset, TAG_VALID is set, and neither BIST nor
a tag fill is running. A beat that arrives while ``rmw_ready`` is low is
dropped and counted as a protocol error. ``rmw_ready`` falls only when
``hresetn`` is asserted, when BIST starts and when a tag fill starts. Start
BIST and TAG_FILL only while no job is unretired. A job that is cut by
``rmw_ready`` falling is a protocol error. The job after it carries the next
sequence number. A cut job whose ``wr_`` beat 0 was taken still leaves, in
sequence order, and retires. Its line and new state are undefined. A job cut
before its ``wr_`` beat 0 never leaves, and it counts as unretired until every
job before it has retired.

Tile and compressed format
--------------------------

A tile is 64 pixels in row-major order. Pixel p is bits [32p+31:32p] of the
2048-bit line, with its channels R, G, B and A in bytes 0 to 3. Group g is
pixels 16g to 16g+15, which is beat g of an uncompressed line. The state of a
tile, kept in the tag store, says how its line is stored.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - State
     - Stored line
     - ``rr_`` beats used
   * - 0
     - Clear. Every pixel reads as the CLEAR_COLOR register.
     - none
   * - 1 to 4
     - Compressed in that many beats
     - 0 to state-1
   * - 5
     - Uncompressed, the 64 pixels as they are
     - 0 to 3
   * - 6 to 15
     - Reserved, read as an unreadable line (see Poison)
     - none

A compressed line begins with a 64-bit header. W is the sum of the four
channel widths.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Line bits
     - Content
   * - [2c+1:2c], c = 0 to 3
     - Width code of channel c: 0, 1, 2 or 3 for 0, 2, 4 or 8 bits
   * - [8c+15:8c+8], c = 0 to 3
     - Base of channel c
   * - [63:40]
     - Zero
   * - 64+16Wg to 64+16W(g+1)-1
     - Group g, 16W bits
   * - above the last group
     - Zero, to the end of the last beat

Inside a group the channels follow in the order R, G, B, A, and channel c
starts at bit 16(w\ :sub:`0` + ... + w\ :sub:`c-1`) of the group. The delta of
pixel i of the group (0 to 15) in channel c is w\ :sub:`c` bits at offset
w\ :sub:`c` × i from that start, least significant bit first. A channel of
width 0 has no bits.

Decoding gives channel c of a pixel as base\ :sub:`c` + delta, modulo 256. The
decoder reads only the fields above. It ignores header bits [63:40], the bits
after the last group and the beats past the state's count.

Merging takes each byte from the write where its enable is set and from the
old tile where it is clear.

Encoding chooses for each channel the base as the minimum over the 64 pixels,
and the width as the smallest of 0, 2, 4 and 8 bits for which the maximum minus
the minimum is below 2\ :sup:`width`. A channel that is constant has width 0.
Because the widths are 0, 2, 4 or 8, W is always even and never 30, so W is
above 28 exactly when all four channels need 8 bits.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - W
     - State and beats
     - Stored as
   * - 0 to 6
     - 1
     - Compressed
   * - 8 to 14
     - 2
     - Compressed
   * - 16 to 22
     - 3
     - Compressed
   * - 24 to 28
     - 4
     - Compressed
   * - 32
     - 5, 4 beats
     - Uncompressed

The beat count of a compressed line is ceil((64 + 64W) / 512). The block
never writes state 0, and it stores every job whose poison bit is set as state
5 (see Poison). For example, a tile whose every pixel is 0x11223344 is stored
as state 1 with the header 0x0000_0011_2233_4400 in beat 0 and every other bit
zero.

The reference model (``model/mauve_model.py``) implements this format, and
``tests/cases/codec_vectors.hex`` holds vectors made from it.

Data-array write and tag update
-------------------------------

Each job's new line leaves on ``dw_`` in 1 to 4 beats, as many as its state
uses, on consecutive cycles. ``dw_beat`` counts from 0, ``dw_last`` marks the
last beat, and ``dw_tile``, ``dw_seq`` and ``dw_poison`` are the same on every
beat. ``tu_valid``, ``tu_tile`` and ``tu_state`` go with beat 0, and
``tu_state`` equals the state that the block writes into its own tag store.

The data array schedules the write when it issues the job, and it gives no
backpressure. Each job therefore has an issue slot. Beat 0 leaves in cycle
c0+16, and beat k in c0+16+k. Writes leave in sequence order. While no fault
or abort is pending and egress is not behind (see Late writes), every job
leaves exactly in its issue slot, so the block takes one job every 4 cycles.
A job can only meet its issue slot with its first send. A send outside the
issue slot is late, and only happens while ``dw_replay`` is high (see Late
writes).

Retirement
----------

Let t be the cycle of the last beat of a job's latest send. The job retires at
the end of cycle t+8, unless an accepted abort in cycles t+1 to t+8 names it or
an earlier job. Jobs retire in sequence order, because they are sent in
sequence order. A job that has not been sent, or that an abort returned to the
unsent state, does not retire.

Old tile source
---------------

The outcome at the ports is the same as applying every job to its tile in
sequence order. The read return cannot always show that, because a write may
still be on its way into the data array. Your side guarantees that the ``rr_``
line reflects every ``dw_`` write whose last beat left more than RR_MAX_AGE (16)
cycles before the return's beat 0. The block covers the younger ones by
forwarding.

Let w be the cycle of a job's ``wr_`` beat 0, where the block learns its tile.
The job forwards when the newest earlier job to the same tile either is
unretired in cycle w, or retired with the last beat of its latest send in cycle
w-24 or later (FWD_HOLD). The old tile of a forwarding job is that earlier job's
merged tile, taken from the merge buffer. Its ``rr_`` data and ``rr_poison``
are ignored, so they cause no fault and no count, and the job inherits the
earlier job's poison bit. A job that does not forward decodes its ``rr_`` line
by the tile's state in the tag store. Its return starts in cycle w-4 or later,
at least 21 cycles after the last write to the tile, so the line is up to date.

Forwarding never delays a job. Every gap of 4 cycles or more between jobs to
one tile keeps the 16-cycle latency.

Tag store
---------

The block holds the 4-bit state of each of the 8,192 tiles. Every job reads its
tile's state and writes the new one. The store keeps its contents over a core
reset alone, and only the TAG_FILL command writes state 0 into it (into all
8,192 tiles, in 256 cycles). Tiles that differ only in ``tile[4:2]`` share one
32-bit tag word. Jobs to such tiles may follow each other at any spacing, and
no update is lost.

Poison and re-read
------------------

A job that does not forward faults when one of its used ``rr_`` beats (see the
state table) has ``rr_poison`` set. Poison on an unused beat is ignored. A
faulted job sends nothing in its issue slot. At most 8 cycles after the last
beat of the poisoned return, the block raises ``rmw_reread_valid`` for one
cycle with ``rmw_reread_seq`` set to the job's sequence number. Requests for
different jobs come in the order of their faults, apart from a request made
again after a skew error (see Protocol errors).

You answer each request by sending that job's return again, as four ``rr_``
beats with the same ``rr_seq`` and no ``wr_`` beats with them. Re-sent returns come
in the order of the requests, at any time after the request, in an issue slot
of their own:

* Beat 0 of the re-sent return is at least 4 cycles away from beat 0 of every
  other job's channels, before and after it.
* No ``wr_`` beat arrives in the journal-read window, which is the 8 cycles
  starting at beat 0 of the re-sent return.

A re-sent return that was not requested is ignored and counted as a protocol
error. One that breaks the slot rules is a protocol error too.

A requested re-sent return may be sent while ``rmw_ready`` is low, and the
block takes it. While any job waits for its re-sent return, ``rr_`` beats are
taken whatever ``rmw_ready`` is, and a first return sent while ``rmw_ready`` is
low is dropped as a beat while ``rmw_ready`` is low. After a fabric reset you
must still answer every request, because the faulted job and the jobs behind it
complete before TAG_FILL.

While a job waits for its clean return, later jobs to other tiles are merged
and parked, and wait in order. Later jobs to the same tile are dependent. They
wait as well, and are merged from the journal in sequence order after the
faulted job, in cycles with no ``wr_`` beat. Such cycles must come, because no
job after the faulted one retires and the 32-job window fills. When the clean
return arrives, the faulted job is merged from the journal, and egress resumes
with it and sends every parked job in order. These sends are late. Jobs before
a faulted job are sent as if no fault were pending. A faulted job that is the
oldest unsent job leaves within 48 cycles after beat 0 of its clean
re-sent return.

RETRY_LIMIT (reset 3) bounds the re-reads of one job. If the return after the
last allowed re-read is poisoned as well, or the first return when RETRY_LIMIT
is 0, the job completes without another request. Its old bytes are taken as
zero, it is merged from the journal, and it sets its poison bit and the sticky
POISON_LIMIT bit. Every poisoned return counts once in CNT_POISON, so with
RETRY_LIMIT = 3 a line that is always poisoned gives three requests and four
counts. Each poisoned return is judged against the core's copy of
RETRY_LIMIT when it arrives.

Every job has a poison bit. It is set at the retry limit, by inheritance when
the job forwards from a job whose bit is set, and by a reserved old state. A
job whose poison bit is set is stored as state 5 in 4 beats, and every send of
it drives ``dw_poison`` high on every beat.

A reserved old state (6 to 15) is treated as an unreadable line. The old bytes
are taken as zero, the poison bit is set and the job is counted as a protocol
error. There is no re-read, no CNT_POISON count and no POISON_LIMIT. The tag
store only ever holds states 0 to 5 through the ports, so this case arises only
from a memory fault and is covered by the reference model alone.

Abort and replay
----------------

``da_abort`` in cycle u with ``da_abort_seq`` = s means that the data array
discarded the write of s and every later write. The block accepts it when beat
0 of the latest send of s left before cycle u and s has not retired. Then:

* s and every later job whose beat 0 left in cycle u+2 or earlier return to
  the unsent state. A send that has started completes its beats, and the data
  array discards them with the rest.
* The next beat 0 to leave after cycle u+2 is that of the re-send of s. The
  block then re-sends the jobs in sequence order and continues with the jobs
  that were never sent. A send whose beat 0 leaves in cycle u+1 or u+2 is the
  one that would have left without the abort.

A re-send packs the job's parked merged tile again with the widths, bases,
state, beat count and poison bit kept for it, so it gives exactly the same
beats, ``tu_`` update and ``dw_poison`` as the first send. No job's write data
is merged a second time. The retirement count of a job restarts after the last
beat of its latest send.

An abort that names a retired job, an unsent job or a sequence number that the
block does not hold is ignored and counted as a protocol error. Aborts are
taken one per cycle, in order, so an abort that names a job that the previous
abort returned to the unsent state is ignored as well. If a fault is pending,
the re-sends stop at the faulted job, which waits for its clean return as
described under Poison.

Late writes
-----------

Normally the data array takes ``dw_`` beats only in issue slots. After a fault
or an abort, writes leave late, and ``dw_replay`` tells the data array to keep
its write port free and take ``dw_`` beats in any cycle. You can rely on these
rules:

* ``dw_replay`` is high in every cycle in which a beat leaves outside its issue
  slot.
* It rises no later than cycle u+2 after an abort accepted in cycle u, and no
  later than cycle c0+16 of a faulted job.
* It is low from the second cycle after the last beat of the last late send,
  once no fault is pending and no later job has missed, or must miss, its
  issue slot. It is low whenever no job is unretired.

Beats 0 of successive sends are at least 4 cycles apart, whatever their beat
count, so a job whose issue slot comes less than 4 cycles after beat 0 of a
late send leaves late as well. Under sustained full-rate traffic egress
therefore cannot catch up after a fault or an abort, and ``dw_replay`` stays
high until the traffic eases.

Protocol errors
---------------

The block never hangs on a protocol error, and it recovers when the traffic
follows the rules again. Each cycle in which it detects at least one protocol
error adds one to CNT_PROTOCOL and sets the sticky PROTOCOL_ERROR bit.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Error
     - Outcome
   * - Beat while ``rmw_ready`` is low
     - Beat dropped. One count per cycle with a dropped beat. Beats while
       ``rst_n`` is low are ignored and not counted. A requested re-sent
       return is taken (see Poison and re-read).
   * - A channel start whose other channel does not start within 4 cycles
       (skew), or starts a later job first
     - At least one count. A lone ``wr_`` start leaves and retires like a cut
       job, and a lone ``rr_`` start is dropped like a job cut before its
       ``wr_`` beat 0 (see Jobs). The next job carries the next sequence
       number. The tile of the job has undefined contents afterwards. A
       requested re-sent return that meets the pass of a lone start, or of a
       job whose pass a lone start delayed, may be dropped, and the block then
       requests it again.
   * - Abort naming a retired, unsent or unknown job
     - Ignored, one count per abort
   * - Re-sent return without a request
     - Ignored, one count
   * - Reserved old state
     - As under Poison, one count per job
   * - Any other break of the job rules (spacing, sequence, window,
       re-sent return slot)
     - At least one count. The data of the jobs involved is undefined. A
       job whose number skips ahead of the expected one is taken, and the
       numbers that it skips are stepped over like those of jobs cut before
       their ``wr_`` beat 0, so it and the jobs after it leave.

Resets
------

Both resets are synchronous to their own clock at the port and are asserted and
released on its rising edge, as AMBA defines HRESETn. A reset acts from the
first edge that samples it low. Every valid output of its domain is low from
the cycle that begins at the next edge after the one that samples the reset
low, and stays low until the reset ends. The two resets may overlap in any
way, as long as each meets its own minimum length.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n`` alone
     - 16 ``clk`` cycles and at least 10 ns (4 ``hclk`` cycles)
     - Every unretired job, the counters, REPLAY, the core's configuration copy
       (reloaded from the registers), BIST status and a running BIST. A running
       tag fill starts again after the reset, and an outstanding counter clear
       is applied again.
     - Tag store contents, TAG_VALID, every fabric register, every STICKY bit
       (DECODE_ERROR included)
   * - ``hresetn`` alone
     - 4 ``hclk`` cycles and at least 16 ``clk`` cycles (6 ``hclk`` cycles at
       400 MHz)
     - Every fabric register to its reset value, every STICKY bit
       (DECODE_ERROR included), TAG_VALID (so
       ``rmw_ready`` falls), an outstanding TAG_FILL or CNT_CLEAR, the mirror
       of core-side registers
     - Every job in flight, which completes normally, the counters, the tag
       store contents
   * - Both
     - Each its own
     - All of the above
     - Tag store contents, unused until the next TAG_FILL

After a core reset alone the core reloads its configuration by handshake, and
``rmw_ready`` rises once that is done, about 6 ``clk`` cycles after ``rst_n``
rises. If the reset cut a tag fill, the fill runs again first.
A job that was unretired at the reset is lost. The tiles written by lost jobs
have undefined contents afterwards, because their state and line may disagree,
and must be written in full or filled before use. Every other tile keeps its
state and line.

After a fabric reset alone, ``rmw_ready`` falls within one ``hclk`` and four
``clk`` cycles after ``hresetn`` is sampled low. If a core reset or a tag fill
ends in those cycles, ``rmw_ready`` can rise in them before it falls.
TAG_VALID is clear, so you must let the jobs in flight retire and then issue
TAG_FILL before ``rmw_ready`` rises again. A fill that was running completes, but it does not
set TAG_VALID. The
fabric sends its reset configuration to the core, and the core-side registers
wait for the mirror's first refresh, which comes at most 40 ``hclk`` cycles
after ``hresetn`` rises.

A transfer in the first cycle after a reset ends is handled normally. On
AHB-Lite it is accepted in the first ``hclk`` cycle after ``hresetn`` rises, and
a job is accepted in the first cycle in which ``rmw_ready`` is high.

Registers
---------

The registers are reached over 32-bit AHB-Lite on ``hclk`` and decoded from
``haddr[11:2]``. ``haddr[1:0]`` and ``hsize`` are ignored, so every access acts
on the whole word. IDLE and BUSY transfers get OKAY and have no effect, at any
offset. Every OKAY response has no wait state, except a read of a core-side
register while its mirror is being refreshed after a reset (see below). Writes
to read-only registers are ignored with OKAY.

An ERROR response takes two cycles. In the first ``hreadyout`` is 0 and
``hresp`` 1, in the second both are 1. ``hrdata`` is 0 in both cycles.
Outside its own data phases the block drives ``hreadyout`` 1 and ``hresp`` 0.

The block accepts a transfer when ``hsel`` is 1, ``htrans`` is NONSEQ or SEQ and
``hready`` is 1. An accepted transfer to an offset that is not listed in the
table below (0x01C, and 0x030 to 0xFFC) is a decode error. It gets the ERROR
response, whether it reads or writes, and a write has no effect. A decode error
sets DECODE_ERROR in STICKY and is not counted in CNT_PROTOCOL.

.. list-table::
   :header-rows: 1
   :widths: 9 17 8 11 13 42

   * - Offset
     - Name
     - Side
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - fabric
     - RO
     - 0x524D5703
     - Constant, revision 3
   * - 0x004
     - CLEAR_COLOR
     - fabric
     - RW
     - 0x00000000
     - Colour of state-0 pixels, R in [7:0] to A in [31:24]
   * - 0x008
     - RETRY_LIMIT
     - fabric
     - RW
     - 0x00000003
     - [3:0] most re-reads per job. Other bits read 0.
   * - 0x00C
     - COMMAND
     - core
     - WO, reads 0
     - 0x00000000
     - Bit 0 TAG_FILL: fill all 8,192 states with 0. Bit 1 CNT_CLEAR:
       clear the four counters.
   * - 0x010
     - STATUS
     - fabric
     - RO
     - see below
     - Ready, tag, fill, core reset, BIST and counter clear state
   * - 0x014
     - STICKY
     - fabric
     - RW1C
     - 0x00000000
     - Bit 0 POISON_LIMIT, bit 1 PROTOCOL_ERROR, bit 2 DECODE_ERROR
   * - 0x018
     - REPLAY
     - core
     - RO
     - 0x00000000
     - Fault and replay state
   * - 0x020
     - CNT_POISON
     - core
     - RO
     - 0x00000000
     - Poisoned returns
   * - 0x024
     - CNT_ABORT
     - core
     - RO
     - 0x00000000
     - Accepted aborts
   * - 0x028
     - CNT_REPLAY
     - core
     - RO
     - 0x00000000
     - Jobs merged from the journal and re-sends after aborts
   * - 0x02C
     - CNT_PROTOCOL
     - core
     - RO
     - 0x00000000
     - Cycles with a protocol error

The counters are 32 bits wide and saturate at 0xFFFFFFFF. They are cleared by a
core reset and by the CNT_CLEAR command, and by nothing else. CNT_REPLAY counts each job merged from the journal (a faulted job,
also at the retry limit, and each of its dependent jobs) and each re-send after
an abort.

.. list-table::
   :header-rows: 1
   :widths: 15 22 63

   * - Bits
     - STATUS field
     - Meaning
   * - 0
     - READY
     - ``rmw_ready`` as seen in the fabric domain
   * - 1
     - TAG_VALID
     - A tag fill has completed since the last fabric reset and the last BIST
       run. Cleared by ``hresetn`` and while BIST runs.
   * - 2
     - FILL_BUSY
     - A TAG_FILL command is outstanding or its fill is running
   * - 3
     - CORE_IN_RESET
     - ``rst_n`` as seen in the fabric domain
   * - 4
     - BIST_BUSY
     - BIST is running
   * - 5
     - BIST_DONE
     - ``bist_done``
   * - 6
     - BIST_FAIL
     - ``bist_fail``
   * - 7
     - CLEAR_BUSY
     - A CNT_CLEAR command is outstanding, or its clear has not yet reached
       the counters' mirror

.. list-table::
   :header-rows: 1
   :widths: 15 22 63

   * - Bits
     - REPLAY field
     - Meaning
   * - [5:0]
     - OLDEST_FAULTED_SEQ
     - Sequence number of the oldest faulted job, valid with FAULT_PENDING
   * - 8
     - FAULT_PENDING
     - A faulted job waits for its clean return
   * - [17:16]
     - REPLAY_STATE
     - 0 idle, 1 waiting for a clean return, 2 merging from the journal,
       3 re-sending after an abort. When more than one applies, the lowest
       is shown.

While a re-sent return is read, its job counts as merging (FAULT_PENDING 0,
REPLAY_STATE 2) until a poisoned beat puts it back to waiting.

The core-side registers are read from a mirror in the fabric domain that the
core refreshes by handshake, so a value read is at most 40 ``hclk`` cycles old.
After a fabric reset, and after a core reset until the core has sent its first
refresh, the mirror holds no value. A read of a core-side register then waits,
with ``hreadyout`` low, until the mirror is refreshed. A read of COMMAND
returns 0 at once and never waits for the mirror.
Writes of CLEAR_COLOR and RETRY_LIMIT reach the core's copy by handshake within
20 ``hclk`` cycles. A job in flight during a change may use either value, so
change the configuration while no job is in flight. The same holds for the
reset values that the fabric sends after a fabric reset.

A TAG_FILL command crosses to the core by handshake. The fill waits while BIST
runs, and a fill that BIST overlaps, or that a core reset cuts, starts again
from the beginning. A command written while another is outstanding adds one
more fill. Further writes before that fill has started are merged into it.
TAG_VALID is set when a fill completes and is not cleared by the
command itself, but ``rmw_ready`` is low while the fill runs.

Counter clear
~~~~~~~~~~~~~

Writing COMMAND with bit 1 set clears CNT_POISON, CNT_ABORT, CNT_REPLAY and
CNT_PROTOCOL in the core, without a core reset. The command crosses to the core
by handshake, as TAG_FILL does. CLEAR_BUSY is set from the write on, so a STATUS
read that follows the write reads it as 1. It falls once the core has cleared
the counters and a mirror refresh taken after the clear has reached the fabric.
To read counters that count from the clear, poll STATUS until CLEAR_BUSY is 0.
With ``clk`` and ``hclk`` at their specified frequencies and no reset in
between, CLEAR_BUSY falls within 40 ``hclk`` cycles after a write made while it
reads 0. A write made while it reads 1 adds one more clear, and CLEAR_BUSY then
falls within 80 ``hclk`` cycles after the last such write.

The clear takes effect in one core cycle, which is not visible at the ports.
An event that reaches its counter in that cycle or later counts after the
clear, and an earlier one is cleared, so every event is either cleared or
counted once. Events reach the counters a few cycles after they are seen at
the ports, and the clear reaches the core through a synchronizer, so which
side an event falls on is fixed only outside a window. An event seen at the
ports within 24 ``clk`` cycles before or after the end of the write's data
phase, or while an earlier clear is outstanding, may fall on either side. An
earlier event is cleared, and a later one counts after the clear. The event is
the poisoned ``rr_`` beat for CNT_POISON, the ``da_abort`` cycle for CNT_ABORT,
the cycle of the error for CNT_PROTOCOL, and for CNT_REPLAY the first ``dw_``
beat of a re-send after an abort or the merge of a job from the journal. A
faulted job merges at beat 0 of its clean re-sent return, and a dependent job
or a job at the retry limit in any cycle from beat 0 of the return that ends
the fault up to its first ``dw_`` beat.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - The clear meets
     - Outcome
   * - An event in the core cycle in which the clear takes effect
     - The event counts after the clear. No event is lost or counted twice.
   * - A second CNT_CLEAR while one is outstanding
     - One more clear runs after the current one, and CLEAR_BUSY stays set
       until it has completed. Further writes before that clear has started
       are merged into it.
   * - CNT_CLEAR and TAG_FILL in one write
     - Both commands act, each by its own handshake, in no fixed order.
   * - CNT_CLEAR while CORE_IN_RESET is set
     - ERROR response, the write is dropped (both bits), and CLEAR_BUSY is
       unchanged.
   * - A core reset in any cycle of the handshake
     - The reset clears the counters. If the core had not yet acknowledged
       the clear, the clear stays outstanding and is applied again after the
       reset, and CLEAR_BUSY falls after ``rst_n`` has risen and the mirror
       has been refreshed. If it had, CLEAR_BUSY may fall during the reset.
   * - A fabric reset in any cycle of the handshake
     - The command is dropped and CLEAR_BUSY reads 0 after the reset. The
       counters may or may not have been cleared. A CNT_CLEAR written after
       the reset acts in full, as if no clear had been outstanding.
   * - Both resets in any cycle of the handshake
     - As the fabric reset, and the counters are cleared by the core reset.
   * - BIST in any cycle of the handshake
     - No effect. The clear completes while BIST runs.
   * - A counter read while CLEAR_BUSY is set
     - Returns the mirror, which may hold values from before or after the
       clear.
   * - STICKY and REPLAY
     - Not changed by the clear.

POISON_LIMIT and PROTOCOL_ERROR are set by events in the core, and
DECODE_ERROR by a decode error in the fabric domain. Each bit is cleared by
writing 1 to it, and writing 0 leaves it unchanged. If an event and the
clearing write fall in the same cycle, the bit stays set. The core's events
reach STICKY with the mirror, so an event less than about 33 ``clk`` cycles
before a core reset may not set its bit.

DECODE_ERROR does not wait for the mirror. It is set by every decode error, at
the clock edge that ends the address phase of the unlisted transfer, so it reads
1 from the first cycle of the ERROR response on. A STICKY read whose address
phase is the second cycle of that ERROR already returns bit 2 as 1. The bit is
cleared by ``hresetn`` and kept through a core reset alone, like bits 0 and 1.

A clearing write meets a decode error when an unlisted transfer follows a STICKY
write with ``hwdata[2]`` = 1 back to back, because the unlisted transfer's address
phase is then the write's data phase. DECODE_ERROR reads 1 after that pair.
Writing 1 to bit 2 in any other cycle clears it.

While CORE_IN_RESET is set, an access to a core-side register (COMMAND, REPLAY
and the counters) gets the ERROR response and a write is dropped. This ERROR
does not set DECODE_ERROR. A read that is waiting for the mirror when
CORE_IN_RESET rises ends with the same ERROR response. A decode error during a
core reset gets the ERROR response and sets DECODE_ERROR, as at any other time,
and fabric registers answer normally. CORE_IN_RESET follows ``rst_n`` through a
synchronizer, so it rises within 3 ``hclk`` cycles (plus one ``clk`` cycle)
after ``rst_n`` is sampled low, and falls as long after ``rst_n`` rises. An
access to a core-side register in those cycles may get either response.

BIST and scan
-------------

A rising edge of ``bist_start``, synchronized into ``clk``, starts a march test
of all 17 memories. Hold each level of ``bist_start`` for at least 3 ``clk``
cycles. A rising edge while BIST runs, or while ``rst_n`` is low, is ignored,
and so is a level that is already high when ``rst_n`` rises. A start clears
``bist_done`` and ``bist_fail``, and TAG_VALID clears while BIST runs, so
``rmw_ready`` falls. A run takes about 2,600 ``clk`` cycles.
``bist_done`` rises when the test ends and stays high, with ``bist_fail``
valid, until the next start or core reset. BIST destroys the contents of every
memory, so start it only while no job is unretired, and issue TAG_FILL after
it.

While ``scan_en`` is high every clock gate is open and the flip-flops shift
along 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. No chain mixes
``clk`` and ``hclk``. After scan, apply both resets before functional use.

Where requests meet
-------------------

Requests can meet on one tile, tag word, memory or port. The outcome of each
case follows.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Jobs to one tile, any gap of 4 cycles or more
     - Applied in sequence order by forwarding. Latency stays 16 cycles.
   * - Jobs to tiles in one tag word, back to back or any gap
     - Every state update lands, and each tile reads the state of its newest
       earlier job
   * - Merge-buffer writes, pack reads and forwarding reads on one macro pair
     - Scheduled inside the block, no delay and no effect at the ports
   * - Journal written by ``wr_`` beats and read by a replay
     - Reads happen only in the journal-read window of a re-sent return and in
       cycles with no ``wr_`` beat. A ``wr_`` beat in the window is a protocol
       error.
   * - Re-sent return next to another job's channels
     - Allowed 4 cycles or more from any other beat 0. Closer is a protocol
       error.
   * - Poisoned return of a forwarding job
     - Ignored. The job inherits the poison bit of the job it forwards from.
   * - Dependent job of a faulted job
     - Merged from the journal after the faulted job, in sequence order. At the
       retry limit it inherits the poison bit.
   * - Two faulted jobs
     - One request each, in fault order. Egress resumes at the oldest.
   * - Abort while a send is in progress
     - The send completes and is discarded by the data array, and the job is
       re-sent
   * - Abort during a replay or re-send
     - Every sent, unretired job from s on returns to unsent. Re-sending
       restarts at s.
   * - Abort naming a retired, unsent or unknown job
     - Ignored, protocol error
   * - Abort while a fault is pending
     - Re-sends run up to the faulted job, which then waits for its clean
       return
   * - Configuration write while jobs are in flight
     - Each job uses the old or the new value, in no fixed order
   * - Core reset with jobs in flight
     - Jobs lost, their tiles undefined, other tiles intact
   * - Fabric reset with jobs in flight
     - Jobs complete, a faulted one once you send its requested re-sent
       return while ``rmw_ready`` is low. ``rmw_ready`` falls until the next
       TAG_FILL. A job cut by the fall leaves as a cut job (see Jobs).
   * - AHB-Lite access to a core-side register during a core reset
     - ERROR, write dropped
   * - Decode error during a core reset
     - ERROR, and DECODE_ERROR is set. A core-side register access in the same
       reset gets its own ERROR and leaves DECODE_ERROR unchanged.
   * - Decode error right after an ERROR (of a core reset or a decode error)
     - The transfer is sampled in the second cycle of the first ERROR or later
       and gets a full ERROR of its own, and DECODE_ERROR is set again. ERROR
       responses can follow each other back to back.
   * - Transfer presented in the first cycle of an ERROR
     - Not sampled, because ``hready`` is 0 in that cycle. You can hold the
       transfer or change it to IDLE, as AHB-Lite allows during an ERROR. A
       held transfer is sampled in the second cycle and is handled as a
       transfer of its own. A listed register gives its normal response and an
       unlisted offset its own ERROR.
   * - Decode error after a read that waits for the mirror
     - The transfer is sampled in the last cycle of the read, when
       ``hreadyout`` rises, and then gets its ERROR.
   * - ``hresetn`` sampled low in either cycle of an ERROR
     - The reset acts from that edge. ``hreadyout`` is 1 and ``hresp`` 0 from
       then on, and STICKY reads 0, DECODE_ERROR included.
   * - ``hresetn`` sampled low at the edge that ends an unlisted transfer's
       address phase
     - No ERROR starts and DECODE_ERROR stays 0
   * - Unlisted transfer in the first ``hclk`` cycle after ``hresetn`` rises
     - Accepted and answered with ERROR, as at any other time, and
       DECODE_ERROR is set
   * - DECODE_ERROR set in the cycle of a STICKY write that clears it
     - DECODE_ERROR stays set. Bits 0 and 1 are cleared by the write as
       usual.
   * - IDLE or BUSY transfer to an unlisted offset
     - OKAY with no wait state and no effect. DECODE_ERROR is not set.
   * - TAG_FILL or BIST start while jobs are unretired
     - Not allowed. The outcome for those jobs is undefined, and the block
       does not hang.
   * - TAG_FILL while a fill or BIST runs
     - One more fill runs after the current fill or after BIST
   * - CNT_CLEAR next to events, another command, a reset or BIST
     - As listed under Counter clear

Revisions
---------

Revision 2 adds a software clear of the event counters. Ports, timing, reset
values and every other register are as in revision 1.

Revision 3 answers a transfer to an unlisted offset with an ERROR response and
records it in the DECODE_ERROR bit of STICKY. Everything else is as in revision
2. Revision 3 is release 1.3, made as the metal-only ECO mauve_rmw_eco2 of the
route-8 layout. Route-8 itself stays revision 2 as release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Register
     - Revision 1 (releases 1.0, 1.0.1)
     - Revision 2 (releases 1.1, 1.2)
     - Revision 3 (release 1.3)
   * - ID
     - 0x524D5701
     - 0x524D5702
     - 0x524D5703
   * - COMMAND bit 1
     - Ignored
     - CNT_CLEAR
     - CNT_CLEAR
   * - STATUS bit 7
     - Reads 0
     - CLEAR_BUSY
     - CLEAR_BUSY
   * - STICKY bit 2
     - Reads 0
     - Reads 0
     - DECODE_ERROR
   * - CNT_POISON, CNT_ABORT, CNT_REPLAY, CNT_PROTOCOL
     - Cleared only by a core reset
     - Also cleared by CNT_CLEAR
     - Also cleared by CNT_CLEAR
   * - Unlisted offsets
     - Read 0, writes ignored, OKAY
     - Read 0, writes ignored, OKAY
     - ERROR, writes ignored
