Hold with joint input switching
===============================

Flat timing takes every gate one input at a time. The timer of the place-and-route tool can also
treat two inputs of one gate on the same net as switching together, which shortens the gate's early
delay, and that setting is the cause of the pessimistic ``hwdata`` and ``hsel`` arcs of the timing
models (run record "Timing models, ``hwdata`` hold"). In route-8, 20,806 cells have two or more
inputs on one net, mostly OA332x1, AO32x1, AO332x1 and OA331x1, and 516 of them are spare gates with
their inputs tied off. This record asks whether the block's hold sign-off would still hold if that
joint switching is physical.

How it is measured
------------------

``make joint-switching`` times the whole routed block in the router's timer, one corner and mode a
session, at FF and SS in both modes. Each session reads the layout's DEF with the flow's LEF and
Liberty lists, the mode's constraints as sign-off reads them (port drivers and loads included, behind
the built tree), propagated clocks, on-chip variation and the given SPEF. It fails on a cell without a
timing view and on a loaded net without parasitics. It then times the block once one input at a time
and once with joint switching, and writes the worst slack of every endpoint that is not a port, both
ways, to ``CORNER_MODE.tsv``. These endpoints are the flip-flops' D and SI pins, the SRAM inputs and
the clock-gate enables. The sessions run two at a time on four threads each. ``scripts/joint_summary.py``
then writes ``summary.txt`` with the table below.

======================  =================================================================
Variable                Meaning
======================  =================================================================
``LAYOUT_DEF``          Routed layout (default ``build/flow/final/mauve_rmw.def``)
``SPEF_SLOW``           Parasitics for SS
``SPEF_FAST``           Parasitics for FF
``SIGNOFF_RUN``         Sign-off run folder. The SPEF files default to its
                        ``parasitics/SS.spef`` and ``FF.spef``, and the summary compares
                        the one-at-a-time slacks with its ``timing`` folder.
``OUT``                 Output folder (default ``build/joint``)
======================  =================================================================

In the table, "One at a time" and "Joint" are the worst slacks. "Endpoints worse by > 1 ps" counts
the endpoints whose slack is more than 1 ps lower with joint switching, "Largest loss" is the largest
such drop at one endpoint, and "Failing" counts endpoints with a negative joint slack. The summary
also lists, for each row, whether the 20 worst endpoints are the same both ways and the lowest joint
slack among the endpoints that lose more than 1 ps.

Route-8 was timed on the parasitics of its sign-off run:

.. code-block:: shell

   make joint-switching LAYOUT_DEF=build/r8d/final/mauve_rmw.def \
     SIGNOFF_RUN=/var/cache/mauve_rmw/so_r12/signoff/mauve_rmw OUT=build/joint/r8d

Each session took 8 to 9 s, and the whole target about 20 s. Sign-off's SS and FF files are the same
extraction, byte for byte. The hand-off views of route-8 carry the same extraction (the files differ
only in the date and version lines), so route-7's second comparison on the flow's own SPEF has no
counterpart here.

Agreement with sign-off
-----------------------

Timed one input at a time, the sessions find exactly the endpoints of sign-off's timing (47,735 for
hold and 47,741 for setup) with these largest differences in slack:

==========================================  ==========  ==========  ==========
Endpoints                                   FF hold     SS hold     SS setup
==========================================  ==========  ==========  ==========
Flip-flops and clock gates, from registers  0.20        0.50        1.02
SRAM inputs, from registers                 1.12        1.42        1.48
Any, from input ports                       1.06        2.51        3.25
==========================================  ==========  ==========  ==========

The SRAM differences sit on ``u_tag_ram[3]`` and ``u_mb_ram[3]``. The endpoints from input ports differ
more because the port budgets take their reference clock pin from another register in the router's
timer. The worst hold slacks agree (+10.16 against +10.17 ps at FF, +31.36 ps in both at SS). The worst
setup slack at SS is +34.1 ps here against sign-off's +36.3 ps, because its endpoint,
``u_tag_ram[1]``'s ``addr_in[3]``, starts at the port ``wr_valid``. The worst setup slack of the
endpoints fed by a register is +51.1 ps in both timers.

Results
-------

Results on route-8, in ps, on sign-off's parasitics:

============================  ==============  ===========  =========================  ============  =======
Corner, mode, check           One at a time   Joint        Endpoints worse by > 1 ps  Largest loss  Failing
============================  ==============  ===========  =========================  ============  =======
FF, func, hold                +10.2           +10.2        6,915                      19.1          0
FF, shift, hold               +10.2           +10.2        6,915                      19.1          0
SS, func, hold                +31.4           +31.4        6,306                      33.4          0
SS, shift, hold               +31.4           +31.4        6,306                      33.4          0
SS, func, setup               +34.1           +33.9        1,581                      25.2          0
============================  ==============  ===========  =========================  ============  =======

No endpoint improves with joint switching by more than 0.01 ps. The two modes give the same hold
figures, as they do in sign-off. The 20 worst hold endpoints are the same both ways with the same
slacks, because each is wired straight from one flip-flop's QN, through no gate. All 20 at FF and 19 at
SS are scan inputs (SI), and the other one at SS is the D input of a shift register stage. Among the
endpoints that joint switching makes worse, the lowest hold slack at FF is +21.0 ps between registers
(``u_core.u_ingress.u_write_head.gen_chunk[8].bits[62]``) and +25.1 ps from a port (``hwdata[24]`` into
``u_control.u_registers.clear_color_q[24]``), and at SS +70.9 ps and +63.1 ps.

The first of these is an example. Its hold slack at FF falls from +25.9 to +21.0 ps, because the joint
timing finds a faster path from another flip-flop
(``u_wr_buffer.gen_entry[4].u_entry.gen_chunk[8].bits[62]``). On that path an OA332x1 has inputs B2
and B3 on the flip-flop's output, and its delay is 17.5 ps one input at a time and 10.0 ps joint. The
largest loss at FF is at ``u_core.u_unpack.select_data[378]``, from +107.3 to +88.2 ps.

Setup at SS loses 0.2 ps at its worst endpoint, whose path starts at ``wr_valid``, and 25.2 ps at
most (``u_core.u_pack.packed_data[219]``, from +187.5 to +162.3 ps). Every setup endpoint keeps a
positive slack.

The block's hold sign-off is therefore not at risk from joint switching on route-8 either. The worst
hold slack stays +10.2 ps at FF in both modes and no endpoint fails.

Route-9
-------

Route-9 (release 1.4) was timed in the same way on the parasitics of its whole sign-off run, with
CHECKOUT the clean checkout of ``a4eb674`` in which that run was made:

.. code-block:: shell

   make joint-switching LAYOUT_DEF=CHECKOUT/build/flow/final/mauve_rmw.def \
     SPEF_SLOW=CHECKOUT/build/signoff/mauve_rmw/parasitics/SS.spef \
     SPEF_FAST=CHECKOUT/build/signoff/mauve_rmw/parasitics/FF.spef OUT=build/joint9
   python3 scripts/joint_summary.py --dir build/joint9 \
     --signoff-timing CHECKOUT/build/signoff/mauve_rmw/timing

One input at a time the sessions find the same endpoints as sign-off (47,864 for hold, 47,870 for
setup), and the worst slacks agree: +9.51 against +9.42 ps for hold at FF, +29.09 against +29.10 ps at
SS, and +30.00 against +30.12 ps for setup at SS. Between registers the largest difference is 1.25 ps
for hold at FF and 1.50 ps for setup at SS.

============================  ==============  ===========  =========================  ============  =======
Corner, mode, check           One at a time   Joint        Endpoints worse by > 1 ps  Largest loss  Failing
============================  ==============  ===========  =========================  ============  =======
FF, func, hold                +9.5            +9.5         6,862                      18.6          0
FF, shift, hold               +9.5            +9.5         6,858                      18.6          0
SS, func, hold                +29.1           +29.1        6,496                      36.4          0
SS, shift, hold               +29.1           +29.1        6,494                      36.4          0
SS, func, setup               +30.0           +30.0        2,376                      22.9          0
============================  ==============  ===========  =========================  ============  =======

The 20 worst hold endpoints are the same both ways with equal slacks. Among the endpoints that joint
switching makes worse, the lowest hold slack at FF is +23.2 ps between registers (the write head of the
ingress) and +23.0 ps from a port (``hresetn`` into STICKY bit 2), and the largest loss is at
``u_core.u_unpack.delta_data[434]`` (+141.3 to +122.7 ps). No endpoint fails either way, so route-9's
hold sign-off is not at risk from joint switching.

r10b
----

r10b, the first build of route-10's RTL (run record "Route-10"), was timed in the same way on the
parasitics of its whole sign-off run, with CHECKOUT the clean checkout of ``98d0133`` in which that run
was made, and the layout DEF of the working tree at the time, which was byte for byte that checkout's
(md5 ``22d80fb5``). Route-10 adds 1,045 port buffers to it and was not measured:

.. code-block:: shell

   make joint-switching SIGNOFF_RUN=CHECKOUT/build/signoff/mauve_rmw OUT=build/joint10
   python3 scripts/joint_summary.py --dir build/joint10 \
     --signoff-timing CHECKOUT/build/signoff/mauve_rmw/timing

The first command stopped at the summary, because the run's timing folder was not yet written; the
second, once it was, wrote the summary. One input at a time the sessions find the same endpoints as
sign-off (47,996 for hold, 48,002 for setup), and the worst slacks agree: +8.08 against +7.81 ps for
hold at FF, +17.06 against +17.26 ps at SS, and +55.47 against +55.59 ps for setup at SS. Between
registers the largest difference is 0.31 ps for hold at FF and 0.90 ps for setup at SS.

============================  ==============  ===========  =========================  ============  =======
Corner, mode, check           One at a time   Joint        Endpoints worse by > 1 ps  Largest loss  Failing
============================  ==============  ===========  =========================  ============  =======
FF, func, hold                +8.1            +8.1         7,054                      19.9          0
FF, shift, hold               +8.1            +8.1         7,054                      19.9          0
SS, func, hold                +17.1           +17.1        6,951                      35.0          0
SS, shift, hold               +17.1           +17.1        6,951                      35.0          0
SS, func, setup               +55.5           +55.2        3,068                      27.3          0
============================  ==============  ===========  =========================  ============  =======

The 20 worst hold endpoints are the same both ways with equal slacks. Among the endpoints that joint
switching makes worse, the lowest hold slack at FF is +24.2 ps between registers (the ingress's write
queue) and +22.3 ps from a port (``hwdata[21]`` into CLEAR_COLOR), and the largest loss is at
``u_core.u_unpack.delta_data[210]`` (+125.2 to +105.3 ps). No endpoint fails either way, so r10b's
hold sign-off is not at risk from joint switching.

Route-11
--------

Route-11 (run record "Route-11") was timed in the same way on the parasitics of a sign-off run of the
slack check alone (``signoff run --only slack`` on the working tree's build ``build/tr34a`` of
``1668a68``, final DEF md5 ``bd5f549b``):

.. code-block:: shell

   make joint-switching SIGNOFF_RUN=build/so_r11_slack LAYOUT_DEF=build/tr34a/final/mauve_rmw.def \
     OUT=build/joint11

One input at a time the sessions find the same endpoints as sign-off (52,208 for hold, 52,214 for
setup), and the worst slacks agree: +10.08 against +10.03 ps for hold at FF, +30.66 against +30.55 ps
at SS, and +36.76 against +38.23 ps for setup at SS. Between registers the largest difference is
0.43 ps for hold at FF and 1.24 ps for setup at SS.

============================  ==============  ===========  =========================  ============  =======
Corner, mode, check           One at a time   Joint        Endpoints worse by > 1 ps  Largest loss  Failing
============================  ==============  ===========  =========================  ============  =======
FF, func, hold                +10.1           +10.1        6,771                      17.6          0
FF, shift, hold               +10.1           +10.1        6,771                      17.6          0
SS, func, hold                +30.7           +30.7        5,980                      33.0          0
SS, shift, hold               +30.7           +30.7        5,980                      33.0          0
SS, func, setup               +36.8           +36.5        1,865                      18.6          0
============================  ==============  ===========  =========================  ============  =======

The 20 worst hold endpoints are the same both ways with equal slacks. Among the endpoints that joint
switching makes worse, the lowest hold slack at FF is +25.0 ps between registers (a read skew buffer
entry into the decompressor's previous beat) and +22.6 ps from a port (``hwdata[23]`` into
CLEAR_COLOR), and the lowest setup slack at SS is +42.8 ps between registers (the replay engine's
candidate search). No endpoint fails either way.

Earlier result, route-7
-----------------------

On route-7 the same measurement was made by hand, one session a corner and mode, without a committed
script. On sign-off's parasitics every register-to-register endpoint agreed with sign-off's flat timing
within 0.55 ps at FF and 0.70 ps at SS. With the flow's own SPEF, which the views then handed off, only
about half of the register endpoints agreed within 1 ps, although the worst slacks agreed within
0.1 ps (run record "Parasitics of the views against sign-off's extraction"). In route-7, 19,608 cells
had two or more inputs on one net.

============================  ==============  ===========  =========================  ============  =======
Corner, mode, check           One at a time   Joint        Endpoints worse by > 1 ps  Largest loss  Failing
============================  ==============  ===========  =========================  ============  =======
FF, func, hold                +10.0           +10.0        7,186                      17.8          0
FF, shift, hold               +10.0           +10.0        7,187                      17.8          0
SS, func, hold                +29.7           +29.7        6,608                      34.1          0
SS, shift, hold               +29.7           +29.7        6,609                      34.1          0
SS, func, setup               +40.8           +37.7        1,876                      26.6          0
============================  ==============  ===========  =========================  ============  =======

The lowest hold slack among the endpoints that lost was +23.6 ps through a port (``hresetn``) and
+25.1 ps between registers at FF, and +55.3 ps and +63.6 ps at SS. Setup at SS lost 3.1 ps at its
worst endpoint (``abort_candidate`` from ``da_abort_seq``).

Where the figures come from
---------------------------

The route-8 tables, the agreement with sign-off and the lowest slacks come from the
``make joint-switching`` run above (``summary.txt`` and the four ``.tsv`` files). The count of cells with
shared inputs is printed by each of its sessions. That the 40 worst hold endpoints are wired straight
from a flip-flop was read from route-8's final netlist. The example path, with its gate delays, comes
from a separate session on the same inputs at FF in mode ``func`` that reported the path through the
OA332x1 both ways. The route-7 figures come from the earlier sessions made by hand.

ECO layout
----------

The metal-only ECO of revision 3 (``mauve_rmw_eco2``) was measured the same way, on its final layout
and the parasitics of its sign-off run in the clean-checkout run of commit ``b905f1b``
(``make joint-switching LAYOUT_DEF=build/eco2/final/mauve_rmw.def SIGNOFF_RUN=build/signoff/mauve_rmw_eco2``):

============================  ==============  ===========  =========================  ============  =======
Corner, mode, check           One at a time   Joint        Endpoints worse by > 1 ps  Largest loss  Failing
============================  ==============  ===========  =========================  ============  =======
FF, func, hold                +10.2           +10.2        6,923                      19.1          0
FF, shift, hold               +10.2           +10.2        6,923                      19.1          0
SS, func, hold                +31.4           +31.4        6,304                      33.4          0
SS, shift, hold               +31.4           +31.4        6,304                      33.4          0
SS, func, setup               +34.1           +33.8        1,579                      25.2          0
============================  ==============  ===========  =========================  ============  =======

The ECO layout has eight more endpoints worse by more than 1 ps at FF than route-8 and no other worst slack; the 20 worst hold
endpoints are the same both ways, with the same slacks. The spare gates that the ECO uses hold no two
inputs on one net, since no stand-in type was needed. One input at a time, every register endpoint
agreed with sign-off within 1.48 ps; the worst setup reads +34.05 ps here against sign-off's +36.90 ps,
at a port path whose reference pin differs between the two timers.

Not checked: TT, the joint-switching delays against a circuit simulation, the output ports (whose
reference pin differs between the two timers), and setup at FF and in mode ``shift``.
