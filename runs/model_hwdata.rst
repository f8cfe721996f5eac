Timing models, ``hwdata`` hold
==============================

``make check-models`` on route-7 (release 1.0) left two AHB-Lite hold rows
untraced: ``hwdata`` on ``hclk`` differs from flat timing by 7.86 ps at SS and
3.24 ps at FF, with the model the pessimistic side. The trace below was run on
the released build (route-7, the views of ``make views``), mode ``func``, at
SS and FF.

The row compares two different bits, because ``scripts/views/model_check.py``
takes the worst bit of each side on its own.

======  =========================  ==========================
Corner  Model, worst bit           Flat timing, worst bit
======  =========================  ==========================
SS      ``hwdata[16]``, 8.79 ps    ``hwdata[9]``, 0.93 ps
FF      ``hwdata[23]``, 16.26 ps   ``hwdata[9]``, 13.02 ps
======  =========================  ==========================

Bit by bit, bits 0 to 15 agree within 1 ps. Bits 16 to 31 differ by 16.22 to
16.96 ps at SS and 8.13 to 8.98 ps at FF. Both sides time the same cells. Bit
16 runs from the port through ``port_buffer15665`` (BUFx4) into two inputs,
A2 and A3, of the AO32x1 ``_143515_`` and on to the D pin of
``u_control.u_registers.clear_color_q[16]``. Bits 4 to 15 enter their AO32x1
on B1 alone.

Stages of ``hwdata[16]`` falling at SS, hold effect given as model less flat:

==========================================  =========  =========  =======
Stage                                       Model      Flat       Effect
==========================================  =========  =========  =======
Capture clock at the register               80.255     80.271     -0.016
Port wire and port buffer                   43.682     43.676     -0.006
Wire to the AO32x1                          8.657      8.661      +0.004
AO32x1, A2 to Y, fall                       27.228     42.478     +15.250
Library hold (D slew 11.2 against 14.6 ps)  8.135      7.123      +1.012
Bit 16, model less flat                     8.792      -7.452     +16.244
==========================================  =========  =========  =======

Parasitic reduction, cell tables, derate (0.95), clock arrival and port
driver agree within 0.02 ps. The difference is all in the AO32x1. The model
writer's delay calculator reports for that arc "inputs that switch together:
delay -16.044" and times A2 and A3 as switching at once, giving
(44.705 - 16.044) x 0.95 = 27.228 ps, where the sign-off timer takes one input
at a time (44.705 x 0.95 = 42.47 ps). At FF the same correction is -8.3 ps.

With the joint-input timing turned off in a scratch session, the writer's own
timing matched flat timing on every ``hwdata`` bit within 0.06 ps, and
rewritten ``func`` models passed the model check at SS and FF with a largest
difference of 0.68 ps:

=====================  ===========  ======================
Row                    Released     Joint-input timing off
=====================  ===========  ======================
``hsel`` hold, SS      20.20        0.03
``hsel`` hold, FF      3.29         -0.07
``hwdata`` hold, SS    7.86         0.02
``hwdata`` setup, SS   4.24         -0.02
``hrdata`` late, FF    3.30         0.33
=====================  ===========  ======================

The released models stay as written. They ask for more hold than flat timing
on every ``hwdata`` bit (0.09 to 16.96 ps, never less), so a chip's hold check
made with them is safe, and two inputs on one net do switch together.

Not checked: mode ``shift`` and TT (the check gives the same ``shift``
figures), the ``hsel`` path cell by cell, the joint switching against a
circuit simulation, and port slews other than zero. The model check of release 1.0
took each side's worst bit separately, so a larger difference on one bit
(16.96 ps at ``hwdata[22]``) was hidden behind the row. It now compares every
bit and names the bit with the largest difference, and every per-bit
difference is within the 25 ps pessimistic bound. Flat timing of the block takes every gate
one input at a time, and 19,608 cells have two or more inputs on one net.
The run record "Hold with joint input switching, route-7" measures the
block's own hold with joint switching: the worst slack stays at +10.0 ps at
FF.
