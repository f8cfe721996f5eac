First whole sign-off runs
=========================

Two sign-off runs read the routed layout of the frozen RTL. The whole run
(``signoff run signoff/mauve_rmw.toml``) started while a second back-end run
rewrote the finish stage, so the database, netlist and GDS that it read came
from two runs. A partial run (``--only routing,lvs,slack,electrical``) then
read the finished route-3 layout alone.

Whole run, lines from its report::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    FAIL  structure    5 of 6 items passed
            fail unread_input: 6 unread inputs not listed: haddr[0], haddr[1], hsize[0], ...
    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    ERROR mutants      0 of 1 items passed
            error run: with no mutant on, run test=workload does not pass on the RTL as Yosys reads it
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    FAIL  crossings    2 of 3 items passed
            fail unlisted/func: 188 crossings with no [[crossing]] entry
    FAIL  lvs          0 of 3 items passed
            fail gds/cells: 283127 cells differ between the GDS and the database
    FAIL  drc          1 of 4 items passed
            fail rule/M6.W.2: 297 of 'Max. vertical width of M6 : 640nm'
    PASS  grid         7 of 7 items passed
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 3 ports meet logic with no buffer or pad between: hrdata[0], hrdata[4], hrdata[5]
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed

Partial run on route-3 alone: routing, lvs, slack (36 of 36) and electrical
(13 of 13) passed, with setup slack +31.0 ps at SS and hold slack +10.4 ps at FF
in ``func``, and the same hold slack in ``shift``.

Causes and fixes
----------------

* The unread inputs are the byte address bits and transfer size, which word
  registers do not use. They are now listed under ``[[allow]]``.
* The crossings are the request, acknowledge and status synchronizers and
  the two handshake data registers of the control block. They are now listed
  as synchroniser, reset and qualified entries.
* The LVS and GDS failures come from reading two runs at once. Route-3 alone
  passed LVS.
* M6.W.2 comes from the M5 to M8 via stacks of the power grid. The grid now
  limits them to five rows of cuts, which passed DRC on a repeat of the same
  placement. The whole run has not been repeated on the new grid.
* The port buffer miss is of the mixed layout. Route-3 passed electrical.
* The mutant run's failure is open (see ``signoff/pending``).

Not run or not finished: the clock check, whose per-register audit ran over
40 minutes for each mode and corner, power and IR drop.
