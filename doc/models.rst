Protocol models
===============

The ordering and replay rules of MAUVE-RMW are checked with two Murphi models
in ``model/murphi``. The message model follows every job from issue to
retirement at the level of port messages. The pipeline model runs the stages
cycle by cycle with the tag store, the merge buffer, the journal port and the
forwarding holding register. Both are built and run by ``make model``, which
translates each model to C with rumur, compiles it with ``-O2 -mcx16`` and runs
it on 4 threads in ``build/model``. The target fails on any counterexample, on a
missing summary line and on a run longer than five minutes.

.. list-table:: Results
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time (4 threads)
   * - ``rmw_messages.m``
     - 1,404,358
     - 9,574,404
     - 24 s
   * - ``rmw_pipeline.m``
     - 8,738,427
     - 21,889,497
     - 107 s

Message model
-------------

The model holds four sequence numbers, a window of two unretired jobs, two
tiles and a retry limit of one. This is the smallest size at which a job can
forward from a job that has just retired while its own sequence number is about
to be reused. The tag pipeline issues jobs in order, the read returns come in
order, and the data array may send ``da_abort`` with any sequence number at any
time. Each job moves through the phases issued, faulted, dependent, parked,
sent and held (retired but still a forwarding source).

A job forwards from the newest earlier job to the same tile that is not free.
A poisoned first return of a job that does not forward raises
``rmw_reread_valid``. The re-sent return may be poisoned again, and at the
retry limit the job completes with zero old bytes and ``dw_poison`` set. A job
whose source has not merged yet waits as a dependent and merges, oldest first,
as soon as its source has merged. An abort of a sent job returns it and every
later sent job to parked, and they are sent again in order without a new merge.
An abort that names a parked, retired or free sequence number changes nothing
and is counted as a protocol error. ``dw_replay`` is raised by a fault or an
accepted abort and falls once no late job is left unsent.

A message that the receiving job does not expect stops the run: a re-sent
return for a job that is not faulted, a merge of a job that has merged before,
a merge that does not fold in the previous job to the same tile, or a late
write while ``dw_replay`` is low.

.. list-table:: Properties of the message model
   :header-rows: 1

   * - property
     - how it is checked
   * - each job's data is applied exactly once, in sequence order
     - assertions at every merge (merge count, previous job to the tile)
   * - port outcome equals the jobs applied in sequence order
     - invariant on the committed line of every tile that has no unretired job
   * - poison is inherited
     - assertion at every merge against the poison of the newest merged tile
   * - a discarded write is never retired
     - only sent jobs retire, and an abort returns them to parked
   * - window and sequence wrap
     - invariant on the unretired count, issue blocked while the sequence
       number is still held
   * - no deadlock
     - rumur's deadlock check, and the liveness property that every job can
       retire from every reachable state

The model leaves out cycle timing, the data of each byte (a tile is
represented by the last job folded into it) and the counters.

Pipeline model
--------------

The pipeline model counts age from four cycles before c0, so that a ``wr_``
channel that leads ``rr_`` by four cycles is seen. Jobs start at least four
cycles apart with any gap, and each has three choices: a normal job with
``wr_`` on time, a normal job with ``wr_`` four cycles early, or a re-sent
return without ``wr_`` beats. Three tiles are used: tiles 0 and 1 share one
tag word, and tile 2 lies in another row of the same bank. Every job to a tile
with a job in flight forwards from it. A job to any other tile may either
decode its ``rr_`` line or forward from an older retired job in either
ping-pong group. The stage cycles are those of the plan:

.. list-table:: Stage cycles used by the model
   :header-rows: 1

   * - cycle
     - access
   * - c1
     - tag word read (tile from ``wr_`` beat 0)
   * - c1 to c4 (earlier by the ``wr_`` lead)
     - journal write, one cycle after each ``wr_`` beat
   * - c2 to c7
     - forwarding reads (group g due by c4+g)
   * - c4 to c7
     - journal reads of a re-sent return
   * - c5 to c8
     - merge write of groups 0 to 3
   * - c9 to c12
     - pack read of groups 0 to 3
   * - c10
     - state chosen, header table written
   * - c16
     - tag word write, with ``dw_`` beat 0

Merge-buffer mapping and forwarding schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ping-pong group (taken by successive jobs in turn) has two macro pairs, and a pair holds one
512-bit pixel group per row. Pixel groups 0 and 2 are placed on pair 0 and
groups 1 and 3 on pair 1, in both ping-pong groups. A job's own accesses to a
pair then fall in an 8-cycle span (writes at c5 to c8, reads at c9 to c12), and
the next job of the same ping-pong group starts at least 8 cycles later, so
merge writes and pack reads never meet.

Forwarding reads follow these rules:

- Requests are served in order, oldest job first and group 0 to 3 within a
  job, at most one read per cycle.
- The read of group g issues in the earliest cycle that is at or after c2 of
  the forwarding job, at or after the cycle after the source's merge write of
  group g, with no merge write or pack read on that pair, and with a free entry
  in the holding register.
- The holding register has two 512-bit entries. An entry is taken when the
  read issues and is free again in the merge cycle of its group (c5+g).
- The read of group g must issue by c4+g. The model proves that it always
  does.

A fixed read offset cannot work, because the free pair cycles depend on the
gap. The mappings {0,1}/{2,3} and {0,3}/{1,2} both miss a deadline, and a
single-entry holding register misses one at a gap of 5 cycles.

Tag-store rules
~~~~~~~~~~~~~~~

A read has priority over a write. The write waits in the pending register and
drains in the next cycle without a read. Reads see the pending word, and a read
in the cycle in which a write arrives also takes the arriving word. A job keeps
a copy of the tag word that it read, and every tag write to the same row
replaces that copy, so the word that the job writes at c16 holds the newest
state of every other tile in it. Because reads come at most once every four
cycles, the pending register is always empty when the next write arrives.

The copy is refreshed by writes and is not rebuilt from the jobs still in
flight. A job sent late after a fault can write long after the jobs that wrote
its word before it have left the forwarding hold, so a rule that looks only at
jobs in flight would restore a stale state in that case.

Journal read window
~~~~~~~~~~~~~~~~~~~

The journal port is written one cycle after every ``wr_`` beat. A re-sent
return with beat 0 in cycle r reads the journal in r+4 to r+7. With no
``wr_`` beat in r to r+7, as the slot rule requires, the reads never meet a
write, whether ``wr_`` of the neighbouring jobs is on time or four cycles
early.

What the pipeline model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To finish within five minutes the model offers a ``wr_`` lead of four cycles
only while a re-sent return is in flight, the only place where the lead
matters, and leaves out the merging of dependent
jobs from the journal, late sends after a fault or an abort, the re-pack reads
of the header table, and the codec data itself. The order and the deadlock
freedom of those replays are covered by the message model. The header table is
indexed by ``seq[4:0]`` and cannot alias within the 32-job window, so the model
keeps each job's state in its own record. Merge-buffer slots are indexed by
the whole sequence number, and the model checks only that a forwarding read
comes after the source's write.

Counterexamples
---------------

The first counterexample below was reported by rumur while the pipeline model
was written, and the model was corrected. The others come from runs in which
one rule was removed from a copy of a model, to show that the model catches
its loss. Each has a testbench case.

.. list-table::
   :header-rows: 1

   * - name
     - model and change
     - what rumur reported
     - testbench case
   * - ``cex_tag_read_meets_write``
     - pipeline, as first written (a read saw only the pending register)
     - invariant "tag word settles to the newest states" failed: a job read
       its tag word in the cycle in which an older job's write to the same row
       arrived and was parked, so it kept the old word and later wrote back a
       stale nibble
     - two jobs to one tag word (tiles 0x004 and 0x000) with a c0 gap of 15,
       then a job to tile 0x004 after both retire, which must decode with the
       state written by the first job
   * - ``cex_tag_word_b2b``
     - pipeline, word copy not refreshed by writes
     - invariant "tag word settles to the newest states" failed after 324,853
       states: two jobs to tiles 0 and 1 of one word at a gap of 4 cycles
     - three jobs to tiles 0x000, 0x004 and 0x008 back to back, and the same
       pair of jobs at every gap from 4 to 16 cycles
   * - ``cex_fwd_pair_map``
     - pipeline, groups 0 and 1 on pair 0
     - assertion "forwarding read missed its merge" after 27,762 states: a job
       forwarding from a retired job, followed 6 cycles later by a job to the
       same tile. Groups 0 and 3 on one pair fail the same way, and a holding
       register with one entry fails at a gap of 5 cycles
     - same-tile jobs at gaps 4, 5, 6, 7 and 8, a job forwarding from a job
       that retired within the hold, and a third job of one ping-pong group
       forwarding from the first
   * - ``cex_resend_window``
     - pipeline, slot rule shortened to the 4 ``rr_`` beats
     - assertion "journal read of a re-sent return meets a write" after 7,710
       states: a job whose ``wr_`` leads by 4 cycles has c0 8 cycles after
       the re-sent return
     - poison case with dependents under full-rate traffic, a re-sent return
       with a ``wr_`` beat 8 cycles after its beat 0 (legal) and one with a
       ``wr_`` beat 7 cycles after it (flagged as a protocol error)
   * - ``cex_hold_dependent``
     - message, forwarding hold ended at retirement
     - deadlock after 1,054 states: a job issued before its source retired
       found the source's entry freed and waited for ever with the window full
     - two jobs to one tile where the second's read return arrives after the
       first has retired, with the hold counted from the first's last
       ``dw_`` beat
