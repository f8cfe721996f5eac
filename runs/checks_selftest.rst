Own checks on bad inputs, release 1.0.1
=======================================

``make checks-selftest`` gives each of the project's own checks one bad input and passes only when
every check fails on it with the expected line. It was run whole on the scripts of release 1.0.1,
on route-7 as rebuilt with those scripts (the same final DEF, netlist and SPEF), after
``make views``, ``make check-models`` and ``make own-checks`` had passed there. All 14 cases failed
as expected, in 13 min.
A first whole run on the scripts of release 1.0 had also passed (14 min 20 s), without the abstract
case.

=====================  ==========================================  ==================================================
Check                  Bad input                                   Line it failed with
=====================  ==========================================  ==================================================
check-clock            limits of 1 ps                              ``FAIL mode func corner SS: clk insertion 330.1 ps
                                                                   over 1.0, clk skew 67.9 ps over 1.0``
check-clock            a missing SPEF file                         ``FAIL cannot read CHECK_SPEF``
check-clock-slew       a clock-path limit of 1 ps in the SDC       ``FAIL mode func corner SS: 24808 of 24808 clock
                                                                   tree pins over their limit``
check-macro-clock      a hold floor of 1000 ps at FF               ``FAIL mode func corner FF: hold into
                                                                   u_tag_ram[3].u_sram.u_macro/addr_in[6] 15.5 ps
                                                                   below 1000.0``
check-hold-area        a limit of 0.01%                            ``FAIL hold-fix cells 3.08% of standard-cell area``
check-vt               every cell renamed to SLVT in the DEF       ``FAIL SLVT 100.00% of 101369 standard cells``
check-util             a target of 60%                             ``FAIL placed layout utilization 48.05%``
check-util             a missing DEF                               ``FAIL cannot read CHECK_DEF``
check-scan             ``scan_en`` tied low in the netlist         ``FAIL 32 of 2239 bits wrong at scan_out``
check-reset            control outputs cut from their reset        ``FAIL 401 unknown control outputs after reset``
check-models           ``rmw_ready`` arc scaled in the slow model  ``FAIL rmw_ready clock_to_output_min on clk (func,
                                                                   slow): 1 of 1 bits over the optimistic tolerance``
check-abstract         M1 to M7 obstructed over the whole die      ``FAIL 1812 of 1812 pin windows obstructed``
check-abstract-access  the same abstract in the test top           ``abstract_top: FAIL 0 of 1812 pin nets reach
                                                                   their pins clear of the obstructions``
=====================  ==========================================  ==================================================

The last line of the run:

.. code-block:: text

   checks-selftest: PASS every check failed on its bad input

The sign-off command's checks are not part of this run.
