SRAM clock arrival and hold, route-7
====================================

``make macro-report`` (scripts/signoff/macro_clock.tcl) on the routed layout of route-7, the layout of
the whole sign-off run from a clean checkout of ``97daac2``. Arrivals are rising ``clk`` edges in ps,
midway between early and late. Launching (into the SRAM) and capturing (out of it) flip-flops are
given as flip-flop minus SRAM pin. The lead is the earliest launching flip-flop minus the pin, and the
plan's window is 0 to 30 ps. Hold slack is the worst min-delay slack into the SRAM's data pins and from
its clock pin, and the hold cells are the hold-repair cells in those fan-ins and fan-outs. Mode
``shift`` gives the same figures, since hold does not depend on the period.

One SRAM leaves the window: ``u_mb_ram[6]`` leads by 30.2 ps at SS and 20.9 ps at FF. The clock-tree
stage trims each SRAM's clock chain toward a 15 ps lead at both corners, judged on placement-estimated
wires, and keeps the choice nearest that lead. After routing, the lead of this SRAM at SS came out 0.2 ps
over the window, with its flip-flops' arrivals spread from 30.2 to 58.9 ps after its pin. The cause of
the extra lead at SS was not traced further. Hold into it is +85.4 ps at FF, so the lead costs no hold
buffers. Every other SRAM lies inside the window at both corners.

.. code-block:: text

   SUMMARY mode func corner SS: lead 14.0 (u_tag_ram[0].u_sram.u_macro) to 30.2 ps (u_mb_ram[6].u_sram.u_macro), worst 30.2 ps at u_mb_ram[6].u_sram.u_macro, outside 0 to 30 ps: u_mb_ram[6].u_sram.u_macro, worst hold 69.6 ps in, 143.5 ps out (not judged), hold-fix cells 13 in (0.76 um2), 14 out (0.82 um2)
   SUMMARY mode func corner FF: lead 13.3 (u_mb_ram[2].u_sram.u_macro) to 20.9 ps (u_mb_ram[6].u_sram.u_macro), worst 20.9 ps at u_mb_ram[6].u_sram.u_macro, outside 0 to 30 ps: none, worst hold 15.5 ps in, 157.4 ps out, hold-fix cells 13 in (0.76 um2), 14 out (0.82 um2)

Mode func, corner SS

.. code-block:: text

   macro                                pin | launch    min   mean    max |  capt    min   mean    max |   lead window | hold in     out | n_in    um2 n_out    um2
   ----------------------------------------------------------------------------------------------------------------------------------------------------------------
   u_jb_ram.u_macro                   272.7 |   124   17.8   21.8   27.6 |    65   16.1   18.3   22.3 |   17.8 inside |   155.9   143.5 |    0   0.00    2   0.12
   u_jd_ram[0].u_sram.u_macro         270.1 |   315   17.8   22.2   30.2 |   260   13.7   24.2   29.1 |   17.8 inside |   141.9   166.1 |    0   0.00    0   0.00
   u_jd_ram[1].u_sram.u_macro         265.6 |   315   24.0   28.8   34.8 |   260   25.1   28.9   35.8 |   24.0 inside |   133.2   191.9 |    0   0.00    0   0.00
   u_jd_ram[2].u_sram.u_macro         271.0 |   315   16.9   21.4   29.4 |   260   17.4   23.5   28.5 |   16.9 inside |   194.2   190.0 |    0   0.00    0   0.00
   u_jd_ram[3].u_sram.u_macro         270.0 |   315   19.6   24.4   30.3 |   260   19.3   24.4   31.4 |   19.6 inside |   201.3   212.1 |    0   0.00    0   0.00
   u_mb_ram[0].u_sram.u_macro         258.7 |  1598   17.7   37.5   46.5 |   900   35.1   39.4   46.5 |   17.7 inside |   190.0   189.5 |   10   0.58    0   0.00
   u_mb_ram[1].u_sram.u_macro         254.2 |  1598   27.3   40.0   47.6 |   900   27.1   41.2   47.1 |   27.3 inside |   192.4   177.9 |    4   0.23    0   0.00
   u_mb_ram[2].u_sram.u_macro         254.3 |  1598   22.2   42.0   50.9 |   900   39.5   43.9   50.9 |   22.2 inside |   194.6   202.4 |   10   0.58    0   0.00
   u_mb_ram[3].u_sram.u_macro         253.2 |  1598   28.3   41.0   48.6 |   900   28.1   42.2   48.1 |   28.3 inside |   207.9   203.8 |    4   0.23    0   0.00
   u_mb_ram[4].u_sram.u_macro         258.0 |  1598   18.4   38.2   47.2 |   900   35.8   40.1   47.2 |   18.4 inside |   141.1   210.4 |   10   0.58    0   0.00
   u_mb_ram[5].u_sram.u_macro         253.5 |  1598   27.9   40.7   48.3 |   900   27.7   41.8   47.7 |   27.9 inside |   148.5   192.8 |    4   0.23    0   0.00
   u_mb_ram[6].u_sram.u_macro         246.3 |  1598   30.2   50.0   58.9 |   900   47.5   51.9   58.9 |   30.2 WARN   |   197.8   231.2 |   10   0.58    0   0.00
   u_mb_ram[7].u_sram.u_macro         257.4 |  1598   24.1   36.8   44.4 |   900   23.9   38.0   43.9 |   24.1 inside |   195.2   211.9 |    4   0.23    0   0.00
   u_tag_ram[0].u_sram.u_macro        275.0 |    77   14.0   19.1   25.7 |   746   13.0   20.0   27.0 |   14.0 inside |    90.4   204.2 |    0   0.00   12   0.70
   u_tag_ram[1].u_sram.u_macro        271.9 |    77   17.1   22.2   28.8 |   746   16.1   23.1   30.1 |   17.1 inside |   104.7   227.2 |    0   0.00   12   0.70
   u_tag_ram[2].u_sram.u_macro        272.6 |    77   16.4   21.5   28.2 |   746   15.5   22.4   29.5 |   16.4 inside |    94.5   232.2 |    0   0.00   12   0.70
   u_tag_ram[3].u_sram.u_macro        272.8 |    77   16.2   21.3   28.0 |   746   15.2   22.2   29.3 |   16.2 inside |    69.6   237.2 |    2   0.12   12   0.70
   
Mode func, corner FF

.. code-block:: text

   macro                                pin | launch    min   mean    max |  capt    min   mean    max |   lead window | hold in     out | n_in    um2 n_out    um2
   ----------------------------------------------------------------------------------------------------------------------------------------------------------------
   u_jb_ram.u_macro                   168.9 |   124   18.2   23.9   29.1 |    65   14.1   15.9   26.9 |   18.2 inside |    50.3   157.4 |    0   0.00    2   0.12
   u_jd_ram[0].u_sram.u_macro         173.8 |   315   16.2   19.0   24.2 |   260   14.0   17.4   19.4 |   16.2 inside |    49.2   174.3 |    0   0.00    0   0.00
   u_jd_ram[1].u_sram.u_macro         170.3 |   315   18.4   22.0   27.7 |   260   19.3   22.5   27.1 |   18.4 inside |    46.5   184.9 |    0   0.00    0   0.00
   u_jd_ram[2].u_sram.u_macro         173.5 |   315   16.5   19.3   24.5 |   260   15.1   17.8   21.8 |   16.5 inside |    89.0   200.1 |    0   0.00    0   0.00
   u_jd_ram[3].u_sram.u_macro         170.2 |   315   18.5   22.2   27.8 |   260   15.4   22.6   27.3 |   18.5 inside |    78.4   199.6 |    0   0.00    0   0.00
   u_mb_ram[0].u_sram.u_macro         164.2 |  1598   18.9   29.0   34.5 |   900   27.3   30.8   34.9 |   18.9 inside |    84.3   186.6 |   10   0.58    0   0.00
   u_mb_ram[1].u_sram.u_macro         169.7 |  1598   13.3   22.1   29.0 |   900   12.0   22.5   27.5 |   13.3 inside |    75.9   184.8 |    4   0.23    0   0.00
   u_mb_ram[2].u_sram.u_macro         169.8 |  1598   13.3   23.4   28.9 |   900   21.7   25.2   29.3 |   13.3 inside |    88.6   206.3 |   10   0.58    0   0.00
   u_mb_ram[3].u_sram.u_macro         168.5 |  1598   14.5   23.3   30.2 |   900   13.2   23.7   28.7 |   14.5 inside |   100.0   208.8 |    4   0.23    0   0.00
   u_mb_ram[4].u_sram.u_macro         162.7 |  1598   20.3   30.4   36.0 |   900   28.8   32.3   36.4 |   20.3 inside |    62.0   212.4 |   10   0.58    0   0.00
   u_mb_ram[5].u_sram.u_macro         169.0 |  1598   14.0   22.8   29.7 |   900   12.7   23.1   28.2 |   14.0 inside |    56.6   203.7 |    4   0.23    0   0.00
   u_mb_ram[6].u_sram.u_macro         162.2 |  1598   20.9   31.0   36.5 |   900   29.3   32.8   36.9 |   20.9 inside |    85.4   225.7 |   10   0.58    0   0.00
   u_mb_ram[7].u_sram.u_macro         164.0 |  1598   19.0   27.8   34.7 |   900   17.7   28.2   33.2 |   19.0 inside |    92.3   198.3 |    4   0.23    0   0.00
   u_tag_ram[0].u_sram.u_macro        170.2 |    77   15.8   21.5   28.2 |   746   13.8   23.6   32.1 |   15.8 inside |    31.2   184.1 |    0   0.00   12   0.70
   u_tag_ram[1].u_sram.u_macro        168.1 |    77   17.9   23.5   30.3 |   746   15.9   25.7   34.2 |   17.9 inside |    37.5   196.2 |    0   0.00   12   0.70
   u_tag_ram[2].u_sram.u_macro        168.6 |    77   17.4   23.0   29.8 |   746   15.4   25.2   33.7 |   17.4 inside |    34.5   198.5 |    0   0.00   12   0.70
   u_tag_ram[3].u_sram.u_macro        172.7 |    77   13.3   19.0   25.7 |   746   11.3   21.1   29.6 |   13.3 inside |    15.5   205.9 |    2   0.12   12   0.70
   
