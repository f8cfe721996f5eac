MAUVE-RMW design review
=======================

The plan was reviewed against the specification before design work began, by
working concrete cases through it. Later changes to the architecture were
reviewed in the same way, the spare cells and the SRAM clock trim of route-8
among them (R29 to R37), and revision 3 with its metal-only ECO (R38 to R46),
which a reviewer read against the requirements before the first layout trial.
R47 to R49 are faults of revision 3 that inputs within the interface's rules
showed after release 1.3; route-9's RTL mends them. A reviewer then worked
cases through the first form of that mend, before layout, and found R50 to
R55. R56 to R60 are faults of release 1.4's recovery from lone channel
starts, each shown by inputs in which only the lone start breaks a rule;
route-10's RTL mends them. Each fault below is shown
by its failing case. The
fix is part of the MAUVE-RMW design plan, the MAUVE-RMW interface or the flow,
or the row gives the reason why none is needed, and the last column names the
testbench run, model or script that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Tiles 0x000, 0x004 and 0x008 share bank 0, row 0 of the tag store. Sent
       back to back, each job reads the word before the previous write has
       landed, and the last write brings back a stale state for tile 0x004.
       At a gap of 14 cycles a state read and an earlier state write need the
       single-port bank in the same cycle.
     - high
     - The read wins. The write waits in a pending register and drains in the
       next cycle without a read, reads see the pending word, and the other
       seven nibbles come from the newest in-flight state of each tile.
     - ``make model`` (pipeline model). Testbench ``test=same_tile``: three
       jobs to one tag word back to back, and every gap from 4 to 16 cycles in
       one bank.
   * - R2
     - Job B to the same tile as job A, 7 cycles later, needs A's group 0 in
       the cycle in which A's pack reads group 2 from the same macro pair. No
       fixed read offset and no fixed mapping of groups to pairs serves every
       gap.
     - high
     - Forwarding reads take any free pair cycle before the merge and are
       held in a two-entry register. Groups 0 and 2 use pair 0, groups 1 and 3
       pair 1.
     - ``make model`` over gaps 4 to 27. ``test=same_tile`` at gaps 4, 5, 7
       and 8, and a third job of the same ping-pong group forwarding from the
       first.
   * - R3
     - Job 5 is poisoned, and its clean return arrives while ``wr_`` carries
       a beat in every cycle. The byte-enable journal, one single-port macro
       written by every beat, has no free cycle to read job 5's rows. The
       return is lost or merged with wrong enables, and the slice stops once
       32 jobs are parked.
     - high
     - A re-sent return has a slot of its own with no ``wr_`` beat in its
       8-cycle journal-read window. Dependent jobs merge only in cycles with
       no ``wr_`` beat, which the 32-job window forces.
     - ``make model`` (deadlock and data). ``test=poison``: one fault at full
       rate with parked and dependent jobs, and a re-send inside a busy window,
       which must count as a protocol error.
   * - R4
     - A job sent in the first cycle after ``rst_n`` or ``hresetn`` ended was
       lost in a two-flop synchronizer, and the tag pipeline could not tell
       when jobs might start. A tag fill after reset also overwrote the states
       of the first jobs.
     - high
     - Both resets are synchronous at the port, ``rmw_ready`` tells when jobs
       are accepted, and the tag store is only filled on command.
     - ``test=resets``: a job and an AHB-Lite access in the first cycle after
       each reset. ``test=protocol``: beats while ``rmw_ready`` is low.
   * - R5
     - A core reset alone refilled all 8,192 states with clear and lost the
       core's copy of CLEAR_COLOR. The next partial write to a compressed tile
       merged onto the clear colour and lost 248 bytes.
     - high
     - The tag store keeps its contents over a core reset alone, and the core
       reloads its configuration before ``rmw_ready`` rises.
     - ``test=resets``: core reset alone in mid-traffic, then a partial write
       to a tile compressed before it, and a fabric reset alone in
       mid-traffic.
   * - R6
     - A line with a hard error is poisoned on every re-read. The job waits
       for ever, 31 later jobs park and the tag pipeline stops at the window.
     - high
     - RETRY_LIMIT bounds the re-reads. At the limit the old bytes are zero,
       the tile is stored uncompressed with ``dw_poison`` on every beat, and
       POISON_LIMIT is set.
     - ``make model`` (no deadlock). ``test=poison`` up to and past the limit.
       Reference model tests of the limit.
   * - R7
     - Job 20 is aborted six cycles after its last beat. The width choice
       already holds job 23's header and the merge-buffer slot has no room for
       one, so the re-pack uses wrong widths and bases.
     - medium
     - A header table of 32 entries by ``seq[4:0]``, counted in the area
       estimate.
     - ``test=abort``: the oldest job, a job during a replay, and aborts
       naming a retired or unsent job.
   * - R8
     - At full rate, job B's merge of group 0 in c9 changes the minimum and
       maximum before job A chooses its widths in c10, so every header at full
       rate is wrong.
     - medium
     - The final minimum and maximum are copied at the end of c9.
     - ``test=workload`` and ``test=random`` at full rate against the
       reference model, ``test=codec``.
   * - R9
     - A sizing rule of "nearest to 50,000 cells" with an estimate of about
       63,000 at 16 pixels picks 8 pixels per cycle. Beat 0 then leaves 8
       cycles late and a tile takes 8 cycles, failing latency and throughput.
     - high
     - ``CODEC_PIXELS`` stays at 16, and the planned size is corrected from
       the synthesis count instead.
     - First synthesis count in the run records. ``test=workload`` figures
       ``cycles_per_tile`` and ``latency_cycles``.
   * - R10
     - The limits held 100,000 cells, so the size check allowed 150,000, three
       times the plan.
     - medium
     - 66,667 cells, a ceiling of 100,000. Clock latency and skew are measured
       by the project's own script, because the sign-off figures leave out the
       macro clock pins.
     - Sign-off size check. Clock script in ``make signoff``.
   * - R11
     - With a macro clock 30 ps late at FF against its driving flip-flops,
       each of about 3,400 macro inputs needs two hold buffers, about 500 µm².
       With scan that is about 11% of the cell area, over the 10% cap.
     - medium
     - Macro clock pins arrive 0 to 30 ps before their driving flip-flops, HB
       delay cells are allowed and hold area is budgeted.
     - Macro clock arrival report and hold-buffer area script.
   * - R12
     - From a south-edge clock pin to a sink 340 µm away in RVT, with a gate
       level, insertion is about 370 ps at SS, over the 350 ps target.
     - medium
     - LVT tree buffers, an M5 and M7 trunk whose wire RC is given to the tree
       builder, and clock gates at the leaf level.
     - Insertion and skew script at every corner.
   * - R13
     - After a fault or an abort, writes leave after their issue slots, but
       the data array only takes beats in scheduled slots and gives no
       backpressure. A re-sent or parked job's write had nowhere to land.
     - high
     - ``dw_replay`` is high while writes may leave outside their slots, and
       the data array then keeps its port free. A beat outside its slot only
       leaves while ``dw_replay`` is high.
     - ``test=abort``, ``test=poison`` and ``test=random`` check every beat
       outside its slot.
   * - R14
     - Job A to tile 9 retires 8 cycles after its last beat. Job B to tile 9
       starts 2 cycles later, and its read return, read in the tag pipeline up
       to 16 cycles earlier, does not hold A's write. B decodes the stale line.
     - high
     - The tag pipeline guarantees RR_MAX_AGE = 16 cycles. Forwarding goes on
       for FWD_HOLD = 24 cycles after the source's last beat, past its
       retirement.
     - ``test=same_tile``: forwarding window edges, with stale returns inside
       RR_MAX_AGE. Reference model ``forwards()``.
   * - R15
     - A job at the retry limit sends ``dw_poison``, but a later job that
       forwards from it, and its own re-send after an abort, come out clean.
     - high
     - A poison bit per job in the header table, inherited by forwarding and
       driven on every send.
     - ``test=poison`` with a job forwarding from a poisoned one,
       ``test=abort`` of a poisoned job. Reference model tests.
   * - R16
     - After a fault the tag pipeline only sees a missing write, so it cannot
       tell which return to send again.
     - medium
     - ``rmw_reread_valid`` and ``rmw_reread_seq`` request each re-send.
     - ``test=poison``.
   * - R17
     - An abort names job 10 while job 11, already sent, is 8 cycles past its
       last beat. Job 11 retires although the data array discarded its write.
     - high
     - An abort returns s and every later sent job to the unsent state, and a
       job's retirement count restarts after the last beat of its latest send.
     - ``test=abort``: the retirement edge (accepted 8 cycles after the last
       beat, ignored after 9) with later sent jobs. ``make model``.
   * - R18
     - The re-sent return of job 5 arrives 2 cycles after beat 0 of job 9's
       ``wr_`` channel. Both need the decompressor and the merge in the same
       cycles.
     - medium
     - Beat 0 of a re-sent return is at least 4 cycles away from beat 0 of
       any other job's channels. The pipeline model keeps the same rule.
     - ``make model``. ``test=poison`` with re-sends exactly 4 cycles from
       other jobs. ``test=protocol``: a closer one is counted and the block
       recovers.
   * - R19
     - Route-4 with the grid of the plan (M8 every 20 µm, M5 straps of
       0.12 µm over the macros, one feed point a bump): a fakeram7_128x64
       draws about 6.6 mA through M5 straps of 3.9 Ω/µm, and the static drop
       reaches 8.4% on VDD and 5.8% on VSS at the tag-store macros, against
       3%.
     - high
     - M8 every 10 µm for each rail, M5 straps of 0.408 µm over the macros,
       and each bump fed over its 16 µm pad on the M9 strap.
     - Sign-off ``ir`` (1.78% and 1.36% on route-5).
   * - R20
     - The bump map of R19 puts each VDD bump and its VSS neighbour on one
       row 10 µm apart, each on a 16 µm pad, so the pads of the two rails
       overlap and no package can be built to it. The drop of R19 rests on
       that map.
     - high
     - Bump sites on a 40 µm grid with the rails in a checkerboard, 16 µm
       pads 24 µm apart, each centred between a VDD and a VSS M9 strap and
       feeding its own rail's strap. Each rail has half the bumps it had.
     - Sign-off ``ir`` on route-6 with the new map: 2.52% on VDD and 2.37%
       on VSS (run record "Power grid and IR drop").
   * - R21
     - The tree is built to 55 ps of transition, but the constraints set no
       clock-path limit, so neither the clock-slew script nor the chip's
       timing holds the built tree to it. On route-6 one SRAM clock pin had
       84 ps and its driver 111 ps, from a weak buffer chosen for its delay.
     - medium
     - An 80 ps clock-path limit in both modes, derived in the plan's clock
       tree section. The SRAM clock trim refuses drivers over 70 ps before
       routing, and the clock-slew script fails where the SDC sets no limit.
     - The project's clock-slew script at each corner and mode in
       ``make signoff``.
   * - R22
     - Revision 2 (counter clear ECO): the nearest clock-tree leaf is often a
       gated one. Around the counters 40% of the sites have their nearest
       ``clk`` sink behind the mirror's hold gate, which opens only on a
       snapshot, and around the register block 39% have their nearest
       ``hclk`` sink behind the mirror's target gate. A pending flip-flop
       placed at x 175, y 55 µm would join ``clknet_leaf_0__025454_`` and
       clock once per mirror refresh, so a CNT_CLEAR write that misses that
       edge is lost.
     - high
     - Each added flip-flop joins the nearest leaf whose path from the clock
       port holds no clock gate (for example ``clknet_leaf_3_hclk`` and
       ``clknet_leaf_450_clk``). The plan states the rule.
     - The ECO's clock and scan report, which names each added flip-flop's
       leaf. Sign-off ``equiv`` against the resynthesized patched RTL and the
       patched bench on the ECO netlist (``gatesim``).
   * - R23
     - Revision 2: a fabric reset while the core side waits for its two
       snapshots does not stop the wait. CNT_CLEAR at 0 ns, the core clears
       at 7.2 ns, ``hresetn`` is low from 17.5 ns for 6 ``hclk`` cycles,
       software writes CNT_CLEAR again at 35 ns, and the old wait
       acknowledges the new request at 47.2 ns. CLEAR_BUSY falls with no
       clear after the second write.
     - high
     - The core side leaves its wait, and drops its acknowledge, in any cycle
       in which the synchronized request is low, and acknowledges only while
       it is high.
     - Testbench: a fabric reset of minimum length in each ``hclk`` cycle of
       the handshake, then CNT_CLEAR in the first cycle after it, with the
       counters checked against the events after the second write.
   * - R24
     - Revision 2: a bound of 40 ``hclk`` cycles does not hold for a second
       CNT_CLEAR. A single clear ends 12 to 22 ``hclk`` cycles after its
       write, but a second write 1 to 5 ``hclk`` cycles after the first ends
       up to 46 cycles after the first.
     - medium
     - The interface gives 40 ``hclk`` cycles for a write made while
       CLEAR_BUSY reads 0, and 80 after the last write made while it reads
       1, which adds one more clear.
     - Testbench: back-to-back CNT_CLEAR writes with CLEAR_BUSY timed
       against both bounds.
   * - R25
     - Revision 2: a core reset can end the command during the reset. The
       core acknowledges at 42.6 ns, ``rst_n`` is sampled low at 45.3 ns, the
       ``hclk`` edge at 45.0 ns catches the acknowledge, and CLEAR_BUSY falls
       while ``rst_n`` is still low, against a row that said it falls only
       after the reset.
     - low
     - The interface says that CLEAR_BUSY may fall during a core reset once
       the core has acknowledged, and otherwise falls after the reset and a
       mirror refresh.
     - Testbench: a core reset of minimum length in each cycle of the
       handshake.
   * - R26
     - Revision 2: the row for CNT_CLEAR while CORE_IN_RESET is set said that
       CLEAR_BUSY stays 0. With a clear outstanding over the core reset, the
       rejected write leaves it at 1.
     - low
     - The interface says that the dropped write leaves CLEAR_BUSY
       unchanged.
     - Testbench: CNT_CLEAR during a core reset, with and without an
       outstanding clear.
   * - R27
     - Revision 2: the outcome for an event in the core cycle in which the
       clear takes effect cannot be tested at the ports. That cycle lies 7.5
       to 8.5 ``clk`` cycles after the write's data phase, one more under
       metastability and later when a clear is outstanding, and events reach
       the counters a few cycles after the ports.
     - medium
     - The interface states the outcome at the ports: an event within 24
       ``clk`` cycles of the end of the data phase may fall on either side,
       an earlier one is cleared and a later one counted, and none is lost
       or counted twice.
     - Testbench: events around the write in mid-traffic, with each counter
       checked against both ends of the window.
   * - R28
     - Revision 2: the plan's estimate of 150 to 300 gates is the logical
       change, but the ECO copies in the whole new cone of each changed
       endpoint. On route-7 the cones of the 128 counter inputs and of three
       ``hrdata`` bits hold 646 cells, 460 of which feed nothing else, so
       every counter path is placed and routed again, including the carry
       path to ``count[0][31]`` with 57.2 ps of setup slack at SS.
     - low
     - The plan estimates about 650 added and 460 removed cells, and shows
       the room beside the counters (969 µm² of filler within 10 µm).
     - The ECO's patch report before layout, and sign-off ``slack`` on the
       ECO level.

   * - R29
     - Route-8 SRAM trim: the trim on the extracted routes chose the weakest
       driver that centred a lead and had no transition check. On the first
       trial layout five clock-tree pins were over the 80 ps limit at SS
       (112.5 ps at the output of a BUFx3 that replaced a BUFx8), and three of
       the six trimmed SRAMs had leads of 22 to 25 ps, already inside the
       window.
     - high
     - The routed trim refuses a size whose transition at the SRAM pin or at
       the driver's output is over 70 ps, as the tree stage does, trims only
       leads within 5 ps of an edge of the window or outside it, and logs the
       transition at every trimmed pin after routing.
     - Own clock-slew check at every corner and mode on the final layout, and
       the trim lines of the ECO stage's log.
   * - R30
     - Route-8 spares: spare flip-flops off the scan chains leave 88
       flip-flops unscanned, against full scan, and the CI chain check fails
       on the placed design.
     - high
     - The spares stage runs before the chains are stitched, so every spare
       flip-flop is stitched into a chain of its own clock, with D tied low
       and SE on the scan enable.
     - CI floorplan and scan check; own scan-shift check through every chain;
       own spare check (scan item).
   * - R31
     - Route-8 spares: the plan called the counter clear (about 160 gates and
       9 flip-flops in its smallest form) the largest change for spares, but
       only four clusters lie within 24 µm of the 128 counter bits, with 40
       gates and 4 core-clock flip-flops.
     - high
     - The plan states the capacity in reach of one point (20 to 40 gates, two
       to four flip-flops) and gives a change of the counter clear's size to
       the all-layer ECO flow.
     - The listing that ``make check-spares`` writes, counted in reach of a
       group of cells.
   * - R32
     - Route-8 spares: the reach was derived with a 25 ps gate, but AO22x1
       takes 37 ps unloaded and 47 ps with 1.44 fF at SS, so a spare with its
       wires and the 5% derate needs about 107 ps of slack, and 404 endpoints
       have less.
     - medium
     - The plan derives the slack that a spare needs, 85 to 107 ps by type,
       and counts the endpoints under it. The reach stays 24 µm, and a change
       on those paths takes a fast gate or a closer cluster.
     - An STA count of endpoints under 90 and 107 ps of setup slack on the
       final layout (run record "Route-8").
   * - R33
     - Route-8 spares: the reach is judged from flip-flops only, and 2,719 of
       the 3,409 SRAM data inputs lie more than 24 µm from every cluster.
     - medium
     - None. The pins lie on the SRAMs' edges, which the clusters keep clear
       of, and a spare on a path into an SRAM goes beside the flip-flop that
       drives the pin, which is within reach, so it adds the same two wires.
       The plan says so.
     - Own spare check (reach item, from every flip-flop).
   * - R34
     - Route-8 SRAM trim: the resized drivers share their input nets with
       other tree buffers, so a trim moves up to 3,418 flip-flop clock pins by
       up to 1.15 ps, and the trims cut hold into the trimmed SRAMs at FF by up
       to 7 ps (56.3 to 49.3 ps into ``u_jd_ram[0]``).
     - low
     - None needed. Both trims keep the lead at FF inside the window where a
       size allows it, and hold into every SRAM stays met at FF on route-8.
       The tree stage's comments say that the trim moves the sinks on its
       net by a picosecond at most.
     - Own SRAM clock report at FF (hold into every SRAM).
   * - R35
     - Route-8 spares: the spare check passed a spare flip-flop whose clock
       pin sits on the ``clk`` port net itself, with no tree stage.
     - low
     - The check asks for at least one tree stage ahead of a spare
       flip-flop's clock pin.
     - Check self-test: a spare clock moved onto the port net must fail.
   * - R36
     - Route-8 spares: the stage's budget left out the ties and the ``hclk``
       flip-flops, so 1,129 cells came against a budget of 1,042, and the
       plan's smallest drive did not match the INVx2 inverters.
     - low
     - The budget counts every cell that the stage adds, and the plan gives
       the reason for INVx2.
     - The spares stage's log line against its budget.
   * - R37
     - Route-8 spares: four logic gates and 237 buffers and inverters lie
       beyond 24 µm of every cluster.
     - low
     - None needed. Buffers are not changed by a logic change, and a change
       at those four gates can be made at their fan-in or fan-out.
     - Own spare check (reach item).
   * - R38
     - Revision 3 ECO: ``eco/`` held no bench patch, so the ECO level ran
       route-8's bench on revision-3 RTL. It expected ID 0x524D5702 and OKAY
       from unlisted offsets (0x01C to 0xFFC), failed 14 of 16 runs, and
       tested no revision-3 rule.
     - high
     - ``eco/bench.patch`` gives the bench revision 3: the new ID, ERROR
       checks on unlisted offsets and cases for every new meeting point of the
       interface.
     - Sign-off bench of ``mauve_rmw_eco2``; ``make eco2-bench-frozen`` must
       fail on route-8's RTL in every new case.
   * - R39
     - Revision 3 ECO: the mask comparison let every layer named M or V plus a
       digit differ, V0 below M1 and the supply layers M8, V8, M9 among them,
       so an added V0 or M8 shape passed.
     - medium
     - Only M1 to M7 and V1 to V6 may differ. Every other layer, and the top
       cell's instance list, must be the same.
     - ``make eco-masks`` and its self-test (a moved cell must fail).
   * - R40
     - Revision 3 ECO: the ECO started from whatever ``build/flow`` held, and
       a rebuild of route-8 that differed from release 1.2 would have served
       as start, frozen reference and XOR reference alike.
     - medium
     - The ECO's first steps check the start DEF's MD5 sum against release
       1.2's (4db0f194), and stop on any other.
     - The cone and rewire steps of ``make functional-eco``.
   * - R41
     - Revision 3 ECO: the assignment took every added register's spare from
       the ``hclk`` flip-flops and used its QN, whatever clock and output the
       register had, so a core-side register would have been clocked by
       ``hclk``.
     - medium
     - The spare flip-flop is taken by the register's clock, and a register
       whose output is not QN stops the assignment.
     - Sign-off ``equiv`` of the ECO level; the assignment's log names the
       spare and its clock.
   * - R42
     - Revision 3 ECO: the held clock nets lost their non-default rule in the
       scratch route, so new wires could run at single spacing beside a clock
       trunk. The first trial had seven such places (24 against 48 units on M4
       and M5, 32 against 64 on M6).
     - low
     - The held shapes of those nets are widened by the rule's extra spacing on
       M4 to M7, and the finish step fails if a new wire comes nearer. Route-8
       itself has 68 such places among its own nets.
     - The finish step's held-wire check (nearest new wire 60 units beyond the
       spacing on the trial that was signed off).
   * - R43
     - Revision 3 ECO: the spare set holds one AOI21, OAI21, NAND2 and NOR2
       each, so this patch needs at least four sets and spread over six
       clusters, with nine wires beyond the 24 µm reach. Two such wires would
       cost a ``clk`` path about 113 ps. The plan also said 14 to 28 gates of
       two inputs or more (12 to 24) and 107 ps (112 ps).
     - low
     - The plan's figures are corrected. Stand-in types widen the choice, and
       the assignment lists every wire beyond the reach. On ``hclk`` the patch
       keeps over 500 ps of setup slack.
     - The assignment's log and the run record's path table.
   * - R44
     - Revision 3 ECO: every touched existing net is routed again whole
       (``net19``, the ``hresetn`` buffer, has 27 loads), and only the
       patch's endpoints were timed.
     - low
     - The path report also times each touched net through its driver, which
       covers every load.
     - ``make metal-eco-paths``; sign-off slack.
   * - R45
     - Revision 3 ECO: a goal of at most 49 rerouted nets fits one assignment,
       so an assignment of 48 nets with one stray reroute would pass.
     - low
     - The finish step checks that the rerouted nets are exactly within the
       assignment's list, and the goal is taken from that list.
     - The held-wire check and its self-test (a list short of one net must
       fail).
   * - R46
     - Revision 3 ECO: the plan said that an output port's old driver moves to
       a net of its own and that the finish step writes the GDS, which the
       scripts did not do.
     - low
     - The plan states that every port keeps its driving inverter or buffer
       and that the GDS and its comparison follow the finish step.
     - Reading of the plan against ``flow/metal_eco`` and ``mk/metal_eco.mk``.
   * - R47
     - A fabric reset in traffic cuts seq 45 after two ``wr_`` beats and no
       ``rr_`` beat. The ingress keeps the lone write start and its beats for
       ever, the return of seq 46 after the fill is dropped as an unrequested
       re-send, and 20 later legal jobs raise CNT_PROTOCOL by 24 with none
       written. Any skew break does the same.
     - high
     - A start whose other channel has not come 4 cycles later is given up. A
       lone write start runs its pass with an unreadable old line and leaves
       and retires in order, a lone return is dropped with its beats, and the
       other channel expects the next sequence number. Write beats carry their
       number, so a cut job leaves none behind.
     - Testbench case ``cut_job_reset``.
   * - R48
     - A job poisoned just before a fabric reset never completes: ``rr_``
       beats are taken only while ``rmw_ready`` is high, which stays low until
       a fill that must wait for the job. 3,000 cycles later six jobs are
       unretired and ``dw_replay`` is high.
     - high
     - ``rr_`` beats are taken while any job waits for its re-sent return,
       and the interface tells you to send that return while ``rmw_ready`` is
       low.
     - Testbench case ``fault_in_reset``.
   * - R49
     - CLEAR_COLOR reaches the core's copy while a clear tile's groups are
       decoded, and the tile mixes the two colours (state 5 in 4 beats where
       one colour gives state 1).
     - medium
     - The clear colour is held at the pass start with the codes, bases and
       mode.
     - Testbench case ``clear_color_change``.
   * - R50
     - First mend: a lone ``rr_`` start (a job cut before its ``wr_`` beat 0)
       is dropped, but its number never gets a job, so egress and the window
       wait for it: after the fill no later job is written.
     - high
     - The job table reports a number with no job whose successor has one,
       and egress and the window base step over it. The interface says that
       such a job counts as unretired until the jobs before it retire.
     - Testbench case ``lone_starts``; ``cut_job_reset``.
   * - R51
     - First mend: a requested re-sent return 5 to 7 cycles after a lone
       ``wr_`` start meets that start's pass on the stream and is dropped with
       no new request, and the faulted job waits for ever.
     - high
     - A lone write start waits while a re-read is outstanding unless a later
       return presses it, a re-sent return goes ahead of an alignment in its
       cycle, and one that the stream of a lone start's pass or of a delayed
       pass keeps out is requested again.
     - Testbench case ``lone_starts``.
   * - R52
     - First mend: beats 2 and 3 of a re-sent return taken while
       ``rmw_ready`` is low are refused, because its job stops being awaited
       at the pass start, and the faulted job merges a wrong line.
     - high
     - The rest of a re-sent return is taken once its job merges.
     - Testbench case ``fault_in_reset``.
   * - R53
     - First mend: after a lone ``wr_`` start, the next job's return 4 or 5
       cycles later is taken for an unrequested re-send, and every later job
       is poisoned.
     - high
     - A first return at or ahead of the expected number is new, and the two
       channels pair by sequence number, giving up the older of two unequal
       heads at once. A pass that starts after its job's later beat 0 is
       marked, and the job leaves late with ``dw_replay`` high.
     - Testbench case ``lone_starts``.
   * - R54
     - First mend: a lone return dropped in the cycle in which a re-sent
       return's pass starts lets that pass decode the dropped beat 0.
     - medium
     - A re-sent pass always reads the ingress register.
     - Testbench case ``lone_starts``.
   * - R55
     - First mend: a first return taken while ``rmw_ready`` is low and a
       re-read is outstanding counts once, where the interface counts each
       dropped beat.
     - low
     - Each beat of such a return counts.
     - Testbench case ``lone_starts``.
   * - R56
     - A lone ``rr_`` start is given up while its return is still arriving
       (the next job's ``wr_`` beat 0 comes first). The read skew buffer
       keeps the beat pushed in the drop cycle and takes the rest of the
       return, so every later pass decodes the beats of the job before it:
       wrong ``dw_data`` and ``tu_state``, and clean returns draw re-reads.
     - high
     - A return start ages from its arrival, so a dropped return's beats
       are the newest in the buffer. The drop takes exactly those back from
       the tail and refuses the rest of the return; a later return's beat 0
       in the drop cycle and the beats that a running pass still reads stay.
     - Testbench case ``lone_return_tail``.
   * - R57
     - With a lone ``rr_`` start between them, two successive jobs have
       numbers of one parity. The merge buffer placed a job by ``seq[0]``,
       so the later job's merge writes meet the earlier job's pack reads on
       the same macro pair, and the earlier job leaves a group of another
       part of its tile.
     - high
     - Each new pass takes the other ping-pong group than the pass before
       it, and the job slot keeps it for the job's later reads and merges.
     - Testbench case ``lone_return_parity``.
   * - R58
     - Two or more numbers in a row without a job (two lone ``rr_``
       starts, or a job whose number skips two ahead) stop egress for good:
       the job table and egress stepped over a number only when the next
       number had a job.
     - high
     - A number with no job ahead of the newest job is stepped over, one a
       cycle, however many stand in a row.
     - Testbench case ``missing_run``.
   * - R59
     - ``rmw_core.sv`` connected two nets to the ingress instance before
       declaring them, which the language makes implicit one-bit nets; a
       strict front end stops on it.
     - low
     - The nets are declared ahead of the instance.
     - ``make strict-read``, in ``make test``.
   * - R60
     - A job that leaves one or two cycles after the job before a number
       without a job (a 4-beat job, a dropped lone return, then a 1-beat
       job) never retires: its retirement looked for the number after the
       retiring job, which has no job, and was dropped. The window then
       stops and stale jobs leave 32 numbers later.
     - high
     - A due job retires when no job stands between the window base and
       it, and the base moves past it and the numbers without a job before
       it.
     - Testbench case ``lone_return_parity``.
   * - R61
     - Two or three lone ``wr_`` starts in a row, then a job whose return
       comes during the last one's beats. Each lone start's pass holds the
       stream for four cycles, so that job's pass starts up to eight cycles
       after its return's beat 0, and the next return's beat 0 overwrites the
       head of the four-entry read skew buffer: the job leaves with a wrong
       line and state.
     - high
     - The read skew buffer holds eight beats, every beat of both queued
       return starts. The outline is fixed, so utilization as floorplanned
       rises to 49.73% and stands as an open item.
     - Testbench case ``lone_write_burst``.
   * - R62
     - While a re-read is outstanding a lone ``wr_`` start waited until a
       later return pressed it. With returns 4 cycles after their writes,
       every later pass then ran 8 cycles after its ``wr_`` beat 0, more
       than the seven-entry write skew buffer holds: later jobs leave with
       wrong data or beat counts.
     - high
     - The lone start also goes once the next ``wr_`` beat 0 comes, so a
       pass runs at most 4 cycles after its ``wr_`` beat 0 (later only
       behind a re-sent return, whose slot keeps ``wr_`` beats away).
     - Testbench case ``lone_write_reread``.
   * - R63
     - A job forwards from a retired source while the job 32 numbers after
       the source has its pass, with a number without a pass between them.
       The merge-buffer group was kept by ``seq[4:0]``, so that pass wrote
       the source's entry, and the forwarding job read the other group.
     - high
     - The group is kept for each of the 64 numbers, for the source, journal
       merges and egress alike.
     - Testbench case ``forward_after_hole``.
   * - R64
     - An accepted abort, or a cancelled pack read, whose range holds a
       number without a job marked that number late. It is never sent or
       retired, so ``dw_replay`` stayed high with no job unretired until the
       slot was taken again.
     - medium
     - Only numbers that have a job are marked late, or marked for a
       re-send.
     - Testbench case ``late_mark_hole``.
