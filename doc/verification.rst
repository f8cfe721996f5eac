MAUVE-RMW verification
======================

The block is verified by one self-checking testbench, ``mauve_rmw_tb``, which
drives every port of ``mauve_rmw`` and checks every output in every cycle in
which the interface specification defines it. The testbench was written from
the specification and the compressed format alone, not from the RTL. It takes
the place of the three neighbours of the block in the L2 slice:

* the tag pipeline, which sends jobs on ``wr_`` and ``rr_`` within the job
  rules, answers re-read requests and reads stored lines from an L2 model,
* the data array, which takes the ``dw_`` and ``tu_`` writes, checks them
  against the issue-slot schedule, stores them in the L2 model and drives
  ``da_abort``,
* an AHB-Lite master for the registers.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``tb/mauve_rmw_tb.sv``
     - Top: clocks, resets, the design under test, the runs
   * - ``tb/rmw_format_pkg.sv``
     - Reference model of the compressed format: decode by state and
       CLEAR_COLOR, merge with byte enables, encode with bases, widths, state
       and beat count
   * - ``tb/rmw_tb_pkg.sv``
     - Jobs, the L2 model of stored lines, and the reference of the port
       outcome
   * - ``tb/rmw_tag_pipeline.sv``
     - Tag-pipeline model on ``wr_`` and ``rr_``
   * - ``tb/rmw_data_array.sv``
     - Data-array model on ``dw_``, ``tu_`` and ``da_``
   * - ``tb/rmw_ahb_master.sv``
     - AHB-Lite master and bus monitor

Reference of the port outcome
-----------------------------

Jobs are applied to their tiles in sequence order. The outcome of a job is
fixed when its first beat is sent, because that is when the tag pipeline knows
whether the job forwards: it forwards when the newest earlier job to the tile
is unsent or sent its last beat in cycle w-24 or later, where w is the cycle
of the job's ``wr_`` beat 0. The old tile is the tile as the earlier jobs left
it, or zero at the retry limit. A job carries the poison bit at the retry
limit and inherits it when it forwards from a job that carries it, and then it
is stored as state 5. Every send of a job, first or after an abort, must give
the same beats, ``tu_`` update and ``dw_poison``.

The L2 model makes a write visible to read returns exactly 17 cycles after
its last beat, which is the oldest line that the rules allow. A job that
should have forwarded and did not therefore reads a stale line and fails its
data check. Unused beats of a read return, idle cycles on both west channels
and ``rr_poison`` on idle cycles carry random values.

The poison rules are checked cycle by cycle. A poisoned return of a job that
does not forward, on a beat that the stored state uses, must give one
``rmw_reread_valid`` pulse with the job's sequence number within 8 cycles of
the return's last beat, until the retry limit is reached. Requests must come
in fault order, and the testbench answers each one in a slot of its own after
a random delay.

The data array checks that each beat is in its issue slot (beat 0 in c0+16)
unless ``dw_replay`` is high, that writes leave in sequence order and that no
beat is missing. ``dw_replay`` must be high when a beat leaves outside its
slot, from the cycle after an accepted abort, and from c0+16 of a faulted job
until it is sent. It must be low when no fault or abort is pending, no job has
missed its slot and the last late beat left more than 2 cycles ago.
``rmw_ready`` must stay high except after a reset, a fill or a BIST start.

After each phase the counters, STICKY and REPLAY are read over AHB-Lite once
the mirror has been refreshed, and compared with the expected values.
CNT_REPLAY is checked against a range where the rules leave the count open, for
example for a job that reaches the block just as the job it depends on is
merged from the journal.

Runs
----

The runs are listed in the ``bench`` entry of ``design.json``. Each run ends
with ``BENCH PASS`` or ``BENCH FAIL``, prints its progress, and stops with a
watchdog after 200 us of simulated time.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it checks
   * - ``+test=workload``
     - 2,000 jobs at one job every 4 cycles with a constant channel skew, to
       random tiles with reuse, so that jobs forward at every distance and tag
       words are shared. Every job must leave in its issue slot. Gives the
       throughput and latency figures and the switching activity for power.
   * - ``+test=codec``
     - Every record of ``tests/cases/codec_vectors.hex``. The bench model is
       first compared with the vectors. Each tile is then written to the
       record's old state, and the record runs as a job with the record's
       old line on ``rr_``. ``dw_`` and ``tu_state`` must match the record.
   * - ``+test=same_tile``
     - Three and eight tiles of one tag word back to back, jobs in one tag
       bank at every gap from 4 to 16 cycles, one tile at every gap from 4 to
       27 cycles, a third job of a ping-pong group forwarding from the first,
       the edge of the forwarding window, dense traffic on four tiles, chains
       of four jobs on one to three tiles at every mix of gaps from 4 to 7,
       and random gaps of 4 to 9 cycles on three tiles.
   * - ``+test=poison``
     - A fault under full-rate traffic with parked and dependent jobs (REPLAY
       read while the job waits), retry limits 0 to 3 up to and past the
       limit, poison inherited at the edge of the forwarding window, two
       faulted jobs, poison on unused beats, an unrequested re-sent return,
       STICKY clearing, and a re-sent return inside a busy journal-read
       window, which must be counted as a protocol error.
   * - ``+test=abort``
     - Abort of the oldest job, at the retirement edge (8 cycles accepted, 9
       ignored), during a send, during a replay, naming unsent, unknown and
       already returned jobs, an abort of an older job in the cycle after an
       accepted abort (both accepted), while a fault is pending, and at random
       moments under full-rate traffic.
   * - ``+test=resets``
     - From a random start state: core reset alone and fabric reset alone in
       mid-traffic and both together, at their minimum lengths; a job in the
       first cycle of ``rmw_ready`` and an AHB-Lite access in the first cycle
       after each reset; partial writes to tiles stored before a core reset;
       a core reset in each cycle of a configuration transfer and across the
       counter snapshot; a fabric reset in each cycle of a configuration
       transfer; a fill cut by a core reset. Random beats are sent while
       ``rst_n`` is low and must not be counted.
   * - ``+test=ahb``
     - Reset value of every register, read-write patterns, writes to
       read-only and unmapped addresses, sizes, IDLE, BUSY and unselected
       transfers, back-to-back transfers, TAG_FILL and FILL_BUSY, ERROR on
       core-side registers during a core reset with the write dropped,
       STICKY write-1-to-clear, and BIST with ``bist_start``, ``bist_done``
       and ``bist_fail``. BIST started halfway through a fill, after which the
       fill must run again in full. A counter read in the first cycle after a
       fabric reset, while a core reset starts, which waits for the mirror
       and must end with ERROR when CORE_IN_RESET rises.
   * - ``+test=protocol``
     - Beats while ``rmw_ready`` is low (during a fill and after a fabric
       reset), each cycle counted once; beats during a core reset, not
       counted; unrequested re-sent returns; and breaks of the job rules
       (skew of 6, starts 2 cycles apart, skipped sequence number, wrong
       return sequence number, a gap inside a job, a 33rd job, two writes
       waiting for their returns, returns 9 cycles ahead of their writes),
       each of which must be counted without a hang and be cleared by a core
       reset.
   * - ``+test=random +seed=N``
     - Phases of mixed traffic from a seed, with faults, retry limits,
       aborts, core and fabric resets, configuration changes and unrequested
       returns, checked against the same reference.
   * - ``+test=bist_fault``
     - Two BIST runs with read bit 5 of the byte-enable journal macro stuck at
       1, each of which must end with ``bist_fail`` and BIST_FAIL set, and
       the result kept over a fill and cleared by a core reset.

Revision 2
----------

Revision 2 (release 1.1, the counter clear) is part of the RTL, and the
testbench and the reference model in the tree check it. Its eight cases run
inside the 12 runs of ``design.json``, because the sign-off design check allows
no more, so a run may name several cases (``+test=ahb,clear_id``). Each case
after the first starts from a new power-up with both resets, and each case can
also run alone. ``codec`` and ``same_tile`` share one run, so that the reset
cases of revision 2 get a run of their own from a random start state.

The configuration write of the testbench ends on an idle bus cycle. A write
that ended on an ``hclk`` edge let the next command be sampled early, which
made the resets, protocol and ``+test=abort +seed=2`` runs fail on the
simulator. Two more faults of the testbench showed only at other seeds and are
fixed. The ahb run (``+seed=6``) read READY before the fall of ``rmw_ready``
could cross into ``hclk``, and now waits 3 ``hclk`` cycles first. The
clear_traffic case (``+seed=5``) could queue the job at the retry limit on the
tile of a poisoned job queued in the same cycle, so that it forwarded and its
poison did not count. Each poisoned job of the clear cases now gets a tile of
its own. With both fixes every case passes alone on the simulator with
``+seed=2`` to ``+seed=6``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - What it checks
   * - ``clear_id``
     - ID reads 0x524D5702 and CLEAR_BUSY is 0 after start-up. COMMAND without
       bit 1, and bit 1 written to ten other addresses, start no clear.
       CNT_CLEAR alone and with every other bit sets CLEAR_BUSY in the next
       read, starts no fill, and CLEAR_BUSY falls within 40 ``hclk`` cycles.
   * - ``clear_traffic``
     - Four clears under full-rate jobs inside a run of ignored aborts in every
       cycle, with a poisoned return and an accepted abort aimed into the
       clear. Events before the window are cleared, events after it count
       exactly, and a clear with a fault pending keeps REPLAY and STICKY.
   * - ``clear_repeat``
     - A second CNT_CLEAR in every ``hclk`` cycle of a first clear, and four
       writes back to back, with and without reads between. CLEAR_BUSY stays
       set from the first write and falls within 80 ``hclk`` cycles of it.
   * - ``clear_fill``
     - COMMAND 3 starts a fill and a clear at once, a clear during a fill, and a
       fill in the cycle after a clear.
   * - ``clear_in_reset``
     - CNT_CLEAR and COMMAND 3 while CORE_IN_RESET is set get ERROR and start
       nothing, with writes in each of the first six ``hclk`` cycles after
       ``rst_n`` falls and rises.
   * - ``clear_resets``
     - From a random start state, a core reset, a fabric reset and both, each
       at its minimum length, starting in every ``hclk`` cycle from the write
       until CLEAR_BUSY falls and at three ``clk`` offsets, each checked
       against the outcome table. A new clear after a fabric reset acts in
       full.
   * - ``clear_first_access``
     - After each reset that cuts a clear, CNT_CLEAR in the first ``hclk``
       cycle after the reset ends and a job in the first cycle with
       ``rmw_ready`` high, then exact counts.
   * - ``clear_bist``
     - BIST started before a clear and at four points during it. CLEAR_BUSY
       falls within 40 ``hclk`` cycles while BIST runs, and BIST passes.

The revision-2 bench fails on the frozen revision-1 RTL, at the ID read and in
every clear case (run record "Counter clear ECO"). The hand-made mutants of the
clear logic are described under Mutants.

Revision 3
----------

Revision 3 adds the decode error. From route-9 on its RTL, testbench and
reference model are in the tree. The testbench reads the new ID, expects the
two-cycle ERROR with no effect at every unlisted offset, and has the cases
below, which run inside the 12 runs next to earlier ones:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - What it checks
   * - ``decode_map``
     - ID 0x524D5703, then all 1,024 words read back to back in random order at
       any byte and size, and every unlisted word written (0x01C, 0x030 and
       0xFFC among them): listed words answer as in revision 2, unlisted ones
       get ERROR with ``hreadyout`` 0 then 1 and ``hresp`` 1 in both cycles and
       ``hrdata`` 0, and no write has an effect, read back at every register it
       could have hit. IDLE and BUSY to unlisted offsets and transfers of
       another slave stay OKAY and set nothing.
   * - ``decode_sticky``
     - DECODE_ERROR set at the end of the unlisted address phase (a STICKY
       read just before reads 0, one in the ERROR's second cycle reads 1),
       cleared by writing 1 and kept by writing 0, kept through a core reset,
       and a STICKY write of bit 2 followed back to back by an unlisted access,
       after which the bit reads 1, with bits 0 and 1 cleared as usual.
   * - ``decode_meets``
     - An unlisted transfer straight after a listed one and the reverse,
       writes landing once, ERROR after ERROR, a transfer held through the
       ERROR's first cycle or dropped to IDLE there, a decode error in the
       last cycle of a mirror wait, and an unlisted access during a core reset
       beside a core-side register, which gets its ERROR without setting
       DECODE_ERROR.
   * - ``decode_resets``
     - From a random start state, ``hresetn`` sampled low at the edge that ends
       the unlisted address phase, in the ERROR's first cycle and in its second,
       for reads and writes: OKAY from the reset on, STICKY 0, and an unlisted
       access in the first cycle after the reset gets its ERROR.
   * - ``ahb``, ``resets``
     - As in revision 2, with ERROR expected where they read or write an
       unlisted offset, and the new ID.
   * - ``cut_job_reset``
     - ``hresetn`` sampled low one cycle before a job starts, so that
       ``rmw_ready`` falls inside it, with two ``wr_`` beats and no ``rr_``
       beat, with both channels started, and with two ``rr_`` beats and no
       ``wr_`` beat. A job cut after its ``wr_`` beat 0 leaves in order with
       any line and state and retires, and one cut before it never leaves.
       After the fill, a job in the first cycle of ``rmw_ready`` and the 20
       behind it, numbered on from the cut job, all leave in their issue
       slots. CNT_PROTOCOL rises for the cut and not after it.
   * - ``fault_in_reset``
     - A job poisoned on a used beat, five jobs to other tiles behind it, and a
       fabric reset 20 cycles after the re-read request. The re-sent return is
       sent while ``rmw_ready`` is low, once during the reset and once 200
       cycles after the request. The faulted job and the five jobs leave late
       with ``dw_replay`` high and retire before the fill, and the re-sent
       beats are not counted in CNT_PROTOCOL.
   * - ``clear_color_change``
     - A job with no byte enabled to a clear tile while CLEAR_COLOR changes,
       with the end of the write's data phase in each cycle from 12 before to
       12 after the job's ``rr_`` beat 0. Each tile leaves as state 1 in one
       beat, with every pixel in the old colour or every pixel in the new one.
   * - ``lone_starts``
     - A lone ``rr_`` start followed 5, 6 and 8 cycles later by jobs every 4
       cycles, and a lone ``wr_`` start followed 4, 5, 6 and 8 cycles later.
       Every later job is written with its merged tile, the lone ``wr_`` job
       leaves and retires, and CNT_PROTOCOL rises. Then a requested re-sent
       return 4 to 9 cycles after a lone ``wr_`` start, sent again if the
       block drops it and requests it again, and a first return sent while
       ``rmw_ready`` is low with a re-read outstanding, which adds 4 to
       CNT_PROTOCOL while the faulted job still completes.
   * - ``lone_return_tail``
     - A lone ``rr_`` start with the next job's ``wr_`` beat 0 on its beat
       3, 2 or 1 at several skews, that job poisoned on beat 3 (a re-read on
       a state-4 tile, the poison ignored on a state-3 tile), a clean job
       behind to the same tag word, then 34 jobs that use every job slot
       again. The lone start is counted, no clean return draws a
       re-read, and every job leaves its own merged line.
   * - ``lone_return_parity``
     - A lone ``rr_`` start between two jobs whose numbers then share their
       parity, over 11 shapes of skew and offset, two of them with a 4-beat
       job and a 1-beat job that leave and retire within a few cycles across
       the dropped number. Both jobs and the traffic after them leave their
       merged tiles.
   * - ``missing_run``
     - Two and three lone ``rr_`` starts in a row, then twenty jobs; behind a
       long gap every job leaves in its issue slot. Then a job whose number
       is one, two or three ahead of the expected one, after a 4-beat job:
       it leaves and counts (its own line and state are open), every job
       after it leaves with its merged tile, and enough jobs follow for the
       skipped numbers to carry jobs again.
   * - ``lone_write_burst``
     - Two or three lone ``wr_`` starts 4 to 6 cycles apart, then a job to a
       compressed tile whose ``rr_`` beat 0 comes 1 to 4 cycles after the
       last of them, at skews -4 to 0, and a second job 5 cycles later, over
       10 shapes. The passes of the lone starts delay both jobs' passes, and
       both leave their own old lines merged with their writes.
   * - ``forward_after_hole``
     - A poisoned job, then 31 numbers at full rate with a lone ``rr_`` start
       at one of five places, so the window stays full until the clean
       re-sent return. The job 32 numbers after the source has its pass after
       the source retires, and a partial write to the source's tile within
       FWD_HOLD forwards from it and leaves the source's result merged with
       its write.
   * - ``late_mark_hole``
     - An accepted abort, or a cancelled pack read, whose range holds a
       number without a job (a lone ``rr_`` start), over 6 abort shapes and
       12 shapes of two lone ``wr_`` starts and a lone ``rr_`` start in a row.
       ``dw_replay`` must fall once no job is unretired and stay low for 40
       cycles.
   * - ``lone_write_reread``
     - A lone ``wr_`` start while a re-read is outstanding, then 10 to 16
       jobs at full rate whose ``rr_`` comes 3 or 4 cycles after their
       ``wr_`` (or 4 before), then the clean re-sent return, over 6 shapes.
       Every job other than the lone start leaves its merged line.

The last eleven cases check how the block recovers from a job cut by
``rmw_ready`` falling and from lone channel starts, a re-read across a fabric
reset, and a CLEAR_COLOR write during the decode of a clear tile. The first
four fail on the RTL of release 1.3; ``lone_return_tail``,
``lone_return_parity`` and ``missing_run`` fail on the RTL of release 1.4
(21, 32 and 21 errors, seed 1) and pass on route-10's RTL, seeds 1 to 10 each.
The last four fail on route-10's RTL (seeds 1 to 5: 21 to 26, 20 to 21, 21 and
23 to 27 errors, where a run stops after 20) and pass on route-11's,
seeds 1 to 5 each. In ``late_mark_hole`` the rollback shapes hit the fault in
1 round of 12 at seed 1, the abort shapes in every round.

The data array's check of ``dw_replay`` against the issue slots is known to be
too strict in one shape that no run of the bench contains: a job sent in its
issue slot while a lone ``wr_`` start behind it has not yet been sent, where
the block raises ``dw_replay`` early for the lone start. The check then fails
although the rule allows it. The ``late_mark_hole`` rollback shapes put the
lone starts first to avoid it.

``make strict-read``, the first step of ``make test``, reads the RTL with a
strict SystemVerilog front end (slang inside Yosys) against the Liberty views
of the SRAMs and the clock gate and fails on any error or warning. It is shown
first to reject a small case with a net used before its declaration, and it
fails on release 1.4's ``rmw_core.sv``.

The four decode cases fail on route-8's RTL at the ID read and in every decode
case (``make eco2-bench-frozen`` at ``bb73eca``). The reference model's register
block follows revision 3 (50 tests, 17 of them new). The figures of the
sign-off bench, coverage and mutants on route-10's RTL are in the run record
"Route-10" (the whole sign-off run of r10b).

The bench does not check the bound of 48 cycles from the clean re-sent return
to the send of a faulted job that is the oldest unsent one (MAUVE-RMW
interface, Poison and re-read); random runs with seeds 1 to 14 saw 20 to 27
cycles. ``+test=random +seed=8``, which is not among the 12 runs, fails on
CNT_REPLAY (13 where the bench expects 14 to 18 after phase 7). The fault is
the bench's: ``commit()`` in ``tb/rmw_tb_pkg.sv`` passes the must-count mark
of a dependent job down a chain of forwarding jobs after the chain's faulted
job has merged, so it expects a count for a job (seq 57) that forwards
normally and is never merged from the journal. The run fails in the same way
on the RTL of release 1.3, and the check is not yet corrected.

Mutants
-------

The sign-off mutant check changes one operator, condition, constant or
register of the RTL at a time, inverted or stuck, and at least one run must
fail on each mutant. The whole sign-off run of route-11 (run record
"Route-11") gives the score below, with the 12 runs of ``design.json``. The place, change and verdict of
every mutant are listed in ``mutants/mutants.csv`` of the output folder.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Draw
     - Caught
     - Bar
     - Not counted
   * - All modules
     - 28 of 30 (93%)
     - 85%
     - 1 set aside (RAM pins only)
   * - Control logic
     - 17 of 20 (85%)
     - 70%
     - 2 proved equivalent

The same run gives 99.87% of lines (1,594 of 1,596) and 99.46% of branches
(734 of 738) for the coverage check. The points not reached are the second
entry of the write pairing queue, and the saturation of a channel's age in
``rmw_ingress.sv``, which earlier runs reached by two skew breaks in a row
but which a lone start no longer reaches, since it is given up at the skew
limit or at once against a later job, and the request held back a cycle behind
a fault's own request in ``rmw_job_table.sv``, which needs a re-sent return
kept out in the cycle of another job's fault. No case drives them.

The testbench sees the design only at its ports. The sign-off design check
rejects a bench that names a signal inside ``dut`` or binds a checker into a
module of the design, and the mutant runs simulate a flattened netlist in
which those names do not exist. The RTL, the bench and the netlist runs are
all built with the same defines, so a check cannot be switched on for the RTL
alone. Rules of the design plan that leave no trace at the ports, such as the
forwarding-read schedule and the retry count, are therefore checked only
through their effect on the outputs. The testbench does check the port side of
both (one re-read request for each poisoned return up to RETRY_LIMIT and none
after it, and the data of every forwarding job against the reference).

Five mutants survive. Each is one instance of an expression inside a
loop, and the stage k, source stage j and group g below are those of the
instance drawn, as traced on route-9's draw; route-11's draw holds the same
five expressions under new numbers and lines, and their instances were not
traced again. The mutant of the pack unit that survived route-10's draw
(``rmw_pack.sv`` line 235, shown below to change no value) is not in
route-11's draw. None of them can change a port while the job rules hold, for the
reasons given, so no bench case can catch them. That is an argument from the
pipeline's rules, supported by the monitor run described after the table, not
a formal proof. Line numbers and the numbers in brackets are those of the
mutant report.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Mutant
     - Reason it survives
   * - ``rmw_job_table.sv`` line 365, ``retry_left`` stuck at 1 in the retry
       count (93, control)
     - The count also rises at the fault that reaches the limit. It is read
       only by a later fault of the same job, and there is none. At the
       limit the job is merged from the journal with a zero old tile, no
       re-read is requested, a re-sent return for it is ignored as
       unrequested, and the count is cleared when the slot takes its next
       job.
   * - ``rmw_core.sv`` line 433, ``pass_seq == view_source[k]`` stuck at 0,
       stage 4 (103, control)
     - A pass entering c1 then no longer blocks the read of the job in c4
       that forwards from it. A new pass is never the source of a job ahead
       of it, and a re-sent return 3 cycles after the beat 0 of another job
       breaks the slot rule of re-sent returns.
   * - ``rmw_core.sv`` line 438, ``view_valid[k] && view_forward[k] &&
       !view_cancel[k]`` stuck at 1, stage 3 and group 1 (30, all)
     - Adds a read of group 1 for whatever holds stage 3. It is picked only
       when stages 4 to 7 have no candidate, is never at its deadline and
       never displaces a pack read. It can take the read port, or holding
       entry 1 for one cycle, from the job in c2, which then loses only the
       earliest slot of a group.
   * - ``rmw_core.sv`` line 442, ``view_valid[j] && view_seq[j] ==
       view_source[k]`` stuck at 1, stage 5, source stage 8 and group 3
       (98, control)
     - Blocks the read of group 3 in c5, its earliest slot. The read still
       issues in c6 or c7, as explained below.
   * - ``rmw_pack.sv`` line 235, bit 0 of ``7'(w)`` inverted in
       ``7'(w) < packed_end`` for word w = 0 (91, control)
     - Word 0 is then written when the group's end is above 1 in place of
       above 0. Word 0 is written only by a group that starts at word 0: an
       uncompressed group 0 (end 16), a compressed group 0 with the header
       (end 16, or 2 and more), or no group (end 0). No group ends at word
       1, so the mask is the same in every reachable state; the row was
       found by tracing the mutant's net in the mutant netlist to the
       instance for w = 0 and reading the three sources of the end.
   * - ``rmw_replay.sv`` line 49, bit 2 of ``oldest[4:0] + 5'(k)`` inverted
       for k = 24 (13, all)
     - The search for the oldest dependent job reads offset 20 or 28 in place
       of offset 24. A wrong find names a slot that is not ready, and a missed
       dependent job is found as soon as the oldest job retires and the
       offsets move. The journal merge of that job is only delayed, and its
       send is late in any case, with ``dw_replay`` high.

The forwarding mutants only take away the earliest slot of a read (group g in
c2+g), or add reads for stage 3 where no older job needs the port. No group is
needed that early. The deadline c4+g is free unless a pack read of the other
group of the pair falls on it (the source at a gap of 7 cycles, or a job of the
source's ping-pong group 5 cycles ahead), and in those cases the cycle before
the deadline is free. The chains of four jobs at every mix of gaps from 4 to 7
and the random gaps of 4 to 9 in the same_tile run were added to look for a
counter-example.

For release 1.1 the arguments were checked on a copy of the revision-1 RTL
with each of the five mutants of the job table and the forwarding logic in
that draw built in, one at a time, and a monitor inside the copy. They were
the four above and ``forward_first_busy[3]`` stuck at 0 at line 401, which the
revision-2 draw does not hold. The monitor compares the retry count of every
job with its re-read requests, and checks that every forwarding read is
granted by c4+g. On the unchanged RTL the 12 runs pass and the monitor stays
silent. With the retry-count mutant the 12 runs still pass, but the monitor
fails in the poison, resets and random runs at the first fault at the limit,
so the mutant changes the count and nothing at the ports. With each of the
four forwarding mutants all 12 runs pass and no read misses its deadline.

The order test of an abort against the abort taken in the cycle before it
(``rmw_egress.sv`` line 142, stuck at 1) survived an earlier draw and is now
caught by the abort run, with an abort of an older job right after an accepted
abort.

Hand-made mutants of the counter clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The draws hold few mutants of the clear logic, so 29 mutants of
``rmw_clear_control.sv``, of the clear path in ``rmw_event_counters.sv`` and of
CNT_CLEAR and CLEAR_BUSY in ``rmw_registers.sv`` were made by hand. Each was
built into a copy of the RTL and run through the 12 runs on the simulator, as
``make bench-sim`` runs them.
22 are caught, most of them by several runs. The 7 survivors below change
nothing that the interface specification lets a port show.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Mutant
     - Reason it survives
   * - ``first_taken`` set by every snapshot, not only while ``waiting``
       (``rmw_clear_control.sv``)
     - Equivalent. ``first_taken`` is read only while ``waiting`` is set, and
       the ``apply`` that sets ``waiting`` clears ``first_taken`` in the same
       cycle.
   * - ``first_taken`` without its core reset
     - Equivalent, for the same reason. During a core reset ``apply`` is low
       and ``first_taken`` keeps its value, which the next ``apply`` clears
       before it is read.
   * - ``waiting`` without its core reset
     - The request synchronizer is reset by ``rst_n``, so ``request_seen`` is
       low from the first cycle of a core reset and ``waiting`` clears in the
       second. A core reset lasts at least 16 ``clk`` cycles.
   * - ``acknowledge`` without its core reset
     - ``acknowledge`` clears in the second cycle of a core reset, so it can
       stay high one ``clk`` cycle longer and the fabric may take it during
       the reset. The outcome table allows CLEAR_BUSY to fall during a core
       reset once the core has acknowledged, and the ports cannot tell the
       acknowledge cycle from the one before it.
   * - ``acknowledge`` set at the end of the wait without ``request_seen``
     - Adds a one-cycle acknowledge when ``request_seen`` falls while the core
       waits for its snapshots. Only a fabric reset drops the request at that
       point, and the pulse ends within 5 ``clk`` cycles of ``hresetn`` being
       sampled low, while the fabric's acknowledge synchronizer is still held
       in reset. A monitor in a copy of the RTL found 5 such pulses, all in
       the clear_resets case and all inside a fabric reset.
   * - Reset value of the fabric's acknowledge synchronizer 0 instead of 1
     - A new request could leave before the core's acknowledge of a dropped
       one has fallen. That acknowledge falls within 4 ``clk`` cycles of
       ``hresetn`` being sampled low, and a fabric reset lasts at least 16
       ``clk`` cycles, so it is low whenever the synchronizer leaves reset.
   * - Counter loaded with 0 on a clear instead of the event of the clearing
       cycle (``rmw_event_counters.sv``)
     - The event of the clearing cycle is lost. At the ports this is the same
       as a clear that takes effect one ``clk`` cycle later, and the
       specification leaves the clearing cycle open by 24 ``clk`` cycles on
       either side of the write.

Running a run
-------------

To run all 12 runs on the simulator, use::

   make bench-sim

The target reads the runs from ``design.json``, runs four at a time from the
repository root, and prints one PASS or FAIL line for each run and a count at
the end. A run passes when the simulator exits 0 and the log ends with
``BENCH PASS``. The target fails if any run fails, times out after 900 s, or
does not run. The logs and the command of each run are placed in
``build/bench_sim/runs``, so you can repeat one run with ``sh
build/bench_sim/runs/NN.cmd``. The simulator runs in four states, so the two
runs that ask for a random start state with ``+verilator+rand+reset+2`` start
from X there instead.

The sign-off command builds the testbench with Verilator. To build it yourself
with the RTL named in ``design.json`` and the macro models, run from the
repository root::

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module mauve_rmw_tb \
       --Mdir build/tb/obj -o bench macros/*.sv <RTL files> <bench files>
   build/tb/obj/bench +test=poison +seed=3

The clock period is taken from ``+period_ns`` (0.909 ns by default), and the
fabric clock runs at 2.5 ns with a phase drawn from the seed. Add ``+trace``
to print every job start, re-read, re-send, abort and ``dw_`` beat, and
``+jobs=N`` to change the length of the workload run. The macro models
take a read fault from ``+stuck_macro=TEXT``, which makes every macro whose
instance path contains TEXT return bit ``+stuck_bit`` (5 by default) of each
word read stuck at ``+stuck_value`` (1 by default). The sign-off command
runs all of them with ``signoff run signoff/mauve_rmw.toml --only
design,bench``.

Figures
-------

The workload run prints two figures for the throughput and latency targets.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Figure
     - Meaning
   * - ``cycles_per_tile``
     - Cycles from the first to the last ``dw_`` beat 0, divided by the number
       of jobs less one, at an offered rate of one job every 4 cycles
   * - ``latency_cycles``
     - Largest distance from c0 (beat 0 of the later west channel) to ``dw_``
       beat 0 over all jobs sent in their issue slot

Timing allowances
-----------------

Where the specification gives a bound rather than an exact cycle, the
testbench waits up to the bound below before it reports an error.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Allowance
   * - ``rmw_ready`` after a core reset or a fill
     - 400 ``clk`` cycles
   * - Fill
     - at least 240 and at most 656 ``clk`` cycles
   * - Configuration write to the core copy
     - 24 ``hclk`` cycles
   * - Counter mirror after an event
     - 48 ``hclk`` cycles
   * - Wait states of a core-side read after a reset
     - 48 ``hclk`` cycles
   * - BIST run
     - 2,000 to 4,000 ``clk`` cycles
   * - Valid outputs low after a reset edge
     - low from the cycle that begins at the next edge after the one that
       samples the reset low
