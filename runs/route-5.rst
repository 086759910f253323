Detailed route of the release run (route-5)
===========================================

Stages ``make route`` and ``make final`` of the release run from an empty build folder (run signoff-3) at commit 7573dcc, on the global-routed block of run grt-6, on 14 threads with the router stopped after iteration 12 at the latest. Nothing else ran on the machine during detailed routing.

The router's violations after each iteration, against route-4 (8 threads, without the changes of grt-6):

=========  ========  ========  ==================
Iteration  route-4   route-5   route-5 elapsed
=========  ========  ========  ==================
0          26,157    25,715    12 min 40
1          5,339     5,377     17 min 40
2          3,999     4,071     12 min 28
3          611       392       10 min 08
4          283       120       7 min 19
5          72        59        6 min 34
6          50        6         12 min 35
7          23        5         5 min 21
8          17        5         5 min 42
9          9         0         10 min 38
10 to 12   5, 3, 3   not run
=========  ========  ========  ==================

The router ended after iteration 9 with no violation (``Elapsed time: 1:43:56``, peak memory 28.8 GB), against 3 markers after iteration 12 in 3 h 24 min on 8 threads for route-4. In the report of iteration 5 (``5_route_drc.rpt-5.rpt``) the markers still gathered in the register file between x = 99 and 105 µm and y = 28 and 36 µm, beside the supply via stacks, among them M4 shorts of ordinary register file nets to VDD at x = 99.7 µm; iterations 6 to 9 cleared them. That the dropped clock rules (run grt-6) cleared the spot is likely but not proven: no route of the same block with the rules kept ran on 14 threads.

The flow's own timing of the extracted block (``build/flow/stages.txt``, the SDC's derates and uncertainty):

======================  ===================  ===================
Figure                  route-4              route-5
======================  ===================  ===================
Setup WNS at SS         +20.0 ps             +23.2 ps
Hold WNS at FF          +3.0 ps              −5.3 ps (TNS −8.7 ps)
Router's markers        3                    0
Cells                   65,557               65,828
Utilization             52.2%                52.4%
SLVT share              1.5%                 1.8%
Route time              12,248 s, 8 threads  6,247 s, 14 threads
======================  ===================  ===================

From global route to extraction, hold at FF lost 15.1 ps of its 9.8 ps (route-4: 7.0 of 10.0). The flow's two failing endpoints:

::

    Worst hold endpoints (fast corner)
      slack    -5.3 ps   2 levels  fh_in_data[252] -> u_fh_stage_0.out_data[252]$_DFF_P_/D
      slack    -3.3 ps   3 levels  u_arbiter.window_count[8]$_SDFFE_PN0P_/QN -> u_apb_regs.counters_held_q[8]$_DFFE_PP_/D

Sign-off reads the second alike (−3.3 ps) and the first at −0.3 ps (run signoff-3). On the second, the capture clock spends 94.8 ps at FF from the output of ``clkbuf_5_8_0_clk_regs`` to that of ``clkbuf_leaf_20_clk_regs``, against 15 to 25 ps for every other stage of either clock path, so the capture leaf arrives late. Why that stage is slow (a long wire, or the layer that the router gave it) was not read.
