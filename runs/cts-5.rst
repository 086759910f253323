Tree buffers moved to their loads (cts-5, grt-7)
================================================

Stages ``make cts`` and ``make grt`` of the release build folder at commit 5481119, on 14 threads, from run signoff-3's placement (the placement's inputs did not change).

Cause
-----

Both of run signoff-3's hold misses at FF were read in sign-off's ``hold.rpt``. The worst, u_arbiter.window_count[8] to u_apb_regs.counters_held_q[8] (−3.3 ps), has a capture clock that arrives 97 ps after its launch clock, and 95 ps of that lie in one stage:

::

     15   43.1684    0.0095    0.0222    0.1686 ^ clkbuf_5_8_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
     12    9.4856    0.0163    0.0948    0.2634 ^ clkbuf_leaf_20_clk_regs/Y (BUFx12_ASAP7_75t_L)

The delay on the leaf buffer's line is the wire to its input and its own delay. A script over route-5's databases (``openroad -python``, the driver's distance from the centroid of its loads) found the cause: the tree builder put ``clkbuf_5_8_0_clk_regs`` at its point of the H-tree, x = 123.3 µm, and its 15 leaf buffers lie around x = 80 µm, so its net has 143 µm of wire (72 µm on M5, 45 on M4, 23 on M6) and 92 vias. A neighbour at level 5, ``clkbuf_5_28_0_clk_regs``, drives 8 leaf buffers over 26 µm and takes 17 ps to its leaves. The builder had placed 41 tree buffers over 20 µm from their loads (up to 58.7 µm), and they stayed there through global and detailed routing.

Fix
---

``flow/post_cts.tcl`` moves each tree buffer (``clkbuf_*``) whose output lies over ``CLOCK_BUFFER_RECENTRE`` = 20 µm (Manhattan) from the centroid of its loads to that centroid, before the SRAM clock feeds are chosen and before the repairs; the cells are legalized with the repairs at the end of the script. The buffer's own net becomes short, and the long wire moves to the net from its parent, which carries one load or a few. Delay buffers (``delaybuf_*``) stay, since their wire is part of the delay that they were put in for.

Result
------

::

    [INFO FLW-0719] clkbuf_5_8_0_clk_regs moved 43.4 um to the centroid of its 15 loads
    [INFO FLW-0720] 35 tree buffers moved to their loads

After the move, 13 clock buffers lie over 20 µm from their loads: parents of moved buffers with 2 loads, and delay buffers.

==========================================  ===================  ===================
Figure                                      route-5's run        cts-5 and grt-7
==========================================  ===================  ===================
Clock tree: setup WNS at SS                 −0.5 ps              +0.2 ps
Clock tree: hold WNS at FF                  +8.9 ps              +5.4 ps
Clock tree: hold buffers inserted           4,920                5,331
Clock tree: cells                           64,369               64,779
Clock tree: register clock spread (SS)      101.4 ps             103.1 ps
Global route: slowest clock pin at TT       106.8 ps             71.2 ps
Global route: clock nets over 50 ps at TT   4                    2
Global route: hold buffers inserted         1,174                911
Global route: wire length                   627,486 µm           612,220 µm
Global route: setup WNS at SS               +40.0 ps             +40.1 ps
Global route: hold WNS at FF                +9.8 ps              +10.0 ps
Global route: overflow                      0                    0
Global route: cells                         65,828               65,896
Global route: utilization                   52.4%                52.3%
Global route: SLVT share                    1.8%                 1.3%
Global route: stage time, 14 threads        2,025 s              1,417 s
==========================================  ===================  ===================

The clock tree figures are from ``build/flow/stages.txt`` and ``make block-report BLOCK_STAGE=cts`` (placement estimates; route-5's tree database was reported the same way for the comparison). The spread at the tree uses placement estimates, which do not show the long net's resistance; the extraction of the routed block is the test of the fix.
