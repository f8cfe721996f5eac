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
       and ``bist_fail``.
   * - ``+test=protocol``
     - Beats while ``rmw_ready`` is low (during a fill and after a fabric
       reset), each cycle counted once; beats during a core reset, not
       counted; unrequested re-sent returns; and breaks of the job rules
       (skew of 6, starts 2 cycles apart, skipped sequence number, wrong
       return sequence number, a gap inside a job, a 33rd job), each of
       which must be counted without a hang and be cleared by a core reset.
   * - ``+test=random +seed=N``
     - Phases of mixed traffic from a seed, with faults, retry limits,
       aborts, core and fabric resets, configuration changes and unrequested
       returns, checked against the same reference.
   * - ``+test=bist_fault``
     - Two BIST runs with read bit 5 of the byte-enable journal macro stuck at
       1, each of which must end with ``bist_fail`` and BIST_FAIL set, and
       the result kept over a fill and cleared by a core reset.

Mutants
-------

The sign-off mutant check changes one operator or condition of the RTL at a
time, inverted or stuck, and at least one run must fail on each mutant. Six
mutants outlived the runs at one point. The abort run now catches one of them.
The other five cannot change any port while the job rules hold, for the
reasons below, so no bench case can catch them. That is an argument from
the pipeline's rules, supported by monitors in the 12 runs, not a formal
proof. Line numbers are those of the mutant report.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Mutant
     - Result
   * - ``rmw_egress.sv`` line 142, the order test of an abort against the
       abort taken in the cycle before it, stuck at 1
     - Caught by the abort run (abort of an older job right after an
       abort). The second abort is ignored, so the older job is not sent
       again and the data array sees the wrong sequence number.
   * - ``rmw_job_table.sv`` line 326, ``retry_left`` stuck at 1 in the retry
       count
     - Not observable. The count is read only by the next fault of the same
       job. After a fault at the limit the job is merged with a zero old
       tile, no re-read is requested, a re-sent return for it is dropped as
       unrequested, and the count is cleared when the slot takes its next
       job.
   * - ``rmw_core.sv`` line 392, ``pass_seq == view_source[k]`` stuck at 0,
       and line 401, ``forward_first_busy[3]`` stuck at 0 in
       ``forward_blocked``
     - Not observable. Both matter only when the pass entering c1 is the
       source of a forwarding job in c2 to c7 that is not cancelled. The
       source of a new job starts at least 4 cycles before it. A re-sent pass
       belongs to a faulted job, and a job that forwards from it sees the
       fault in its own c2 and is marked dependent. A journal merge starts
       only into an empty pipeline. A monitor on this condition found no
       such cycle in the 12 runs.
   * - ``rmw_core.sv`` line 397, ``view_valid[k] && view_forward[k] &&
       !view_cancel[k]`` stuck at 1
     - Not observable for stages 2 and 3, and caught by every forwarding run
       for stages 4 to 7. A view in stage 2 is not cancelled yet, and the
       extra candidate there only reads when no other job needs the port or
       the holding entry. In stage 3 it only takes the read port from the
       job in its c2.
   * - ``rmw_core.sv`` line 401, ``view_valid[j] && view_seq[j] ==
       view_source[k]`` stuck at 1
     - Not observable where it only blocks the earliest read of a group,
       group g in c2+g (stage k and source stage j of 2 and 2 to 5, 3 and 6,
       4 and 7, or 5 and 8), or a read that the group order never allows (2
       and 6 to 8, 3 and 7 or 8, 4 and 8). Caught by the forwarding runs for
       every other pair of stages.

The forwarding mutants of lines 397 and 401 only take away the earliest slot
of a read (group g in c2+g), or add reads in stage 2 where no job needs the
port or the holding entry. No group is needed that early. The deadline c4+g
is free unless a pack read of the other group of the pair falls on it (the
source at a gap of 7 cycles, or a job of the source's ping-pong group 5 cycles
ahead), and in those cases the cycle before the deadline is free. The chains
of four jobs at every mix of gaps from 4 to 7 and the random gaps of 4 to 9 in
the same_tile run were added to look for a counter-example. With each of these
mutants built in, all 12 runs still pass and no forwarding read reaches its
deadline without a grant.

Running a run
-------------

Build the testbench with the RTL named in ``design.json`` and the macro
models, then run it from the repository root::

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
     - the second cycle after the edge
