Hold with joint input switching, route-7
========================================

Flat timing takes every gate one input at a time. The timer of the place-and-route tool can also
treat two inputs of one gate on the same net as switching together, which shortens the gate's early
delay, and that setting is the cause of the pessimistic ``hwdata`` and ``hsel`` arcs of the timing
models (run record "Timing models, ``hwdata`` hold"). In route-7, 19,608 cells have two or more
inputs on one net, mostly OA332x1, AO32x1, AO332x1 and OA331x1. This run asks whether the block's
hold sign-off would still hold if that joint switching is physical.

The place-and-route timer timed the whole routed block at FF and SS in both modes, one corner a
session, with the mode's constraints as read by sign-off (port drivers included), propagated clocks,
and once with and once without joint switching. Without it, and on the parasitics that sign-off
extracts, every register-to-register endpoint agreed with sign-off's flat timing within 0.55 ps at
FF and 0.70 ps at SS, and the worst hold slack was +10.0 ps at FF. The output ports differed by up to
20 ps, because the port budgets take their reference clock pin from another register in that timer;
they are left out of the comparison below.

With the flow's own SPEF, which the views hand off, only about half of the register endpoints
agreed with sign-off within 1 ps, and some differed by up to 10.8 ps at FF, although the worst slacks
agreed within 0.1 ps. The run record "Parasitics of the views against sign-off's extraction"
traces that difference to the capacitance model.

Results, in ps, on the sign-off parasitics (the flow's own SPEF gave the same worst slacks within
0.1 ps):

============================  ==============  ===========  =========================  ============  =======
Corner, mode, check           One at a time   Joint        Endpoints worse by > 1 ps  Largest loss  Failing
============================  ==============  ===========  =========================  ============  =======
FF, func, hold                +10.0           +10.0        7,186                      17.8          0
FF, shift, hold               +10.0           +10.0        7,187                      17.8          0
SS, func, hold                +29.7           +29.7        6,608                      34.1          0
SS, shift, hold               +29.7           +29.7        6,609                      34.1          0
SS, func, setup               +40.8           +37.7        1,876                      26.6          0
============================  ==============  ===========  =========================  ============  =======

No endpoint improves with joint switching. The 20 worst hold endpoints are the same both ways with the
same slacks, because all but two of them are direct scan connections from one flip-flop's QN to the
next one's SI, through no gate (the other two start at ``scan_in[9]`` and ``wr_be[23]``). Among the
endpoints that joint switching makes worse, the lowest hold slack at FF is +23.6 ps through a port
(``hresetn``) and +25.1 ps between registers (``u_core.previous_old_beat[153]``), and at SS +55.3 ps
and +63.6 ps.

An example at FF is ``u_core.u_unpack.select_data[161]``, whose hold slack falls from +41.8 to
+28.0 ps. On its path an OA331x1 has inputs B2 and B3 on the launching flip-flop's output (17.9 ps
one input at a time, 12.2 ps joint), and an AO32x1 has A2 and A3 on one net (20.8 ps against
12.8 ps).

The block's hold sign-off is therefore not at risk from joint switching: the worst slack stays
+10.0 ps at FF in both modes and no endpoint fails. Setup at SS loses 3.1 ps at its worst endpoint
(``abort_candidate`` from ``da_abort_seq``) and stays positive.

Not checked: TT, the joint-switching delays against a circuit simulation, and the output ports,
whose reference pin differs between the two timers.
