Detailed route after the repair before routing (route-4)
========================================================

``make final NUM_CORES=8`` ran at commit 71c8b02 on the global-routed block of run grt-5, with the router stopped after iteration 12 as in run route-3. The machine also ran CI (run ci-9) on 6 threads during the first 21 minutes.

The router's violations after each iteration, against route-3:

=========  ========  ========
Iteration  route-3   route-4
=========  ========  ========
0          25,686    26,157
1          5,258     5,339
2          4,446     3,999
3          679       611
4          224       283
5          122       72
6          108       50
7          92        23
8          49        17
9          30        9
10         3         5
11         3         3
12         2         3
=========  ========  ========

The detailed route took 3 h 24 min (``Elapsed time: 3:23:52``, peak memory 27.8 GB), as long as route-3's. It left three markers, all beside register file clock gate outputs and the supply via stacks between x = 99.6 and 104.9 µm, y = 31.0 and 35.4 µm, where route-3 left its two:

::

    violation type: Metal Spacing
        srcs: net:clknet_0_u_regfile\/g_entry\[31\].gated_clk net:VDD
        bbox = (99.6920, 35.3820) - (99.7960, 35.4240) on Layer M4
    violation type: Metal Spacing
        srcs: net:VSS net:u_regfile/g_entry\[20\].gated_clk
        bbox = (104.8860, 34.5430) - (104.9070, 34.5770) on Layer M3
    violation type: Short
        srcs: net:VDD net:u_regfile/g_entry\[29\].gated_clk
        bbox = (99.6990, 31.0330) - (99.7020, 31.0670) on Layer M3

The same few gated clock nets of the register file end up against the supply stacks in both routes, so the cause lies in that spot of the layout, not in the repairs of grt-5. It has not been diagnosed further. The ECO's reroute of the marked nets (``make eco``) cannot end in a session (run eco-2).

The flow's own timing of the extracted block (``build/flow/stages.txt``):

======================  ===================  ===================
Figure                  route-3              route-4
======================  ===================  ===================
Setup WNS at SS         −16.1 ps             +20.0 ps
Hold WNS at FF          −9.2 ps              +3.0 ps
Router's markers        2                    3
Cells                   65,457               65,557
Utilization             52.1%                52.2%
SLVT share              0.5%                 1.5%
======================  ===================  ===================

From global route to extraction, setup lost 20.1 ps of its 40 ps margin and hold 7.0 ps of its 10 ps.
