Clock gates, scan order and SRAM data at the tree (cts-6)
=========================================================

Run tree-1 found the causes of release 1.0's clock spread and hold buffers. This run puts a fix at each cause into ``flow/post_cts.tcl`` and judges it at the tree stage, on the placement of the changed RTL (commit 3414783, ``make place`` on 14 threads). Each trial is ``make cts`` on that placement. The last two ran in a copy of the build folder, one on 8 and one on 14 threads, and gave the same tree to the cell.

Changes
-------

* Clock gates that the builder hangs high. After the tree, the registers behind each clock gate are measured. A gate whose registers arrive more than 15 ps (``GATE_EARLY_LIMIT``) before the mean of the ``clk`` registers gets a chain of BUFx4 cells ahead of its clock pin, enough to bring them to that mean. The count comes from 25 ps a buffer, then again from the delay that the first round measured (23.5 ps). The target stays the mean before any delay is added, because delayed registers move the mean.
* SRAM write data. The merge gates of the hop buffers aim 15 ps past the mean (``SRAM_DATA_LAG``), while each SRAM clock aims 25 ps ahead of its hop buffer's registers, as before.
* SRAM feeds. A feed that lands late scores worse than any early one (run margins-1), and an SRAM clock that still lands more than 15 ps early gets delay buffers ahead of its own buffer.
* Scan order. Each chain is stitched again by clock leaf: the leaves follow the strip's order (up the west half, down the east half, by their centroids), the flops of a leaf follow each other by distance, and a synchronizer's two stages stay together. Buffers left without a load are removed (17). The chain end swap that follows may now pass a buffer shared with functional loads and move the port's own buffer (run margins-1).

The flow's log of the last trial:

::

    [INFO FLW-0724] round 1: target 347.3 ps, 25.0 ps a delay buffer
    [INFO FLW-0725] u_detector.u_b_gate.u_icg: 1 delay buffers, registers from 314.5 to 341.4 ps (mean 353.3 ps)
    [INFO FLW-0725] u_fh_stage_1.u_clock_gate.u_icg: 1 delay buffers, registers from 316.1 to 344.8 ps (mean 353.3 ps)
    [INFO FLW-0726] 39 delay buffers ahead of clock gates, mean clk register arrival 354.8 ps
    [INFO FLW-0729] chain 13: 469 hops between clock leaves before, 98 after
    [INFO FLW-0730] 16 chains ordered by clock leaf, 17 unloaded buffers removed

Trials
------

======================================  ==============  ==============  ==============  ==============  ==============
Tree stage, placement estimates         1.0 (cts)       c               d               e (final)       f
======================================  ==============  ==============  ==============  ==============  ==============
Gates delayed, delay buffers            none            34, 36          34, 36          37, 39          38, 43
SRAM clocks padded                      none            none            1               none            1
Merge gate lag                          none            none            none            15 ps           30 ps
Hops between clock leaves               5,584 (routed)  1,518           1,518           1,518           1,518
Hold buffers inserted                   5,331           3,184           3,382           2,720           2,447
Cells                                   64,779          62,378          62,577          61,921          61,655
Setup WNS at SS, hold WNS at FF (ps)    +0.2, +5.4      −0.4, +8.1      −0.4, +7.3      −0.4, +8.6      −0.4, +8.3
``clk`` arrival at SS (ps)              289.8 to 392.9  305.1 to 399.7  319.7 to 399.7  316.2 to 399.7  324.1 to 408.9
Spread, of it the flops alone (ps)      103.1           94.6            80.0, 75.6      83.5, 75.6      84.7, 84.7
Port registers, farthest from the mean  −31.8 ps        not read        +15.2 ps        −15.9 ps        −17.8 ps
======================================  ==============  ==============  ==============  ==============  ==============

The first trial (b) stopped in the scan order, which read clock arrivals before the timer had been updated after the new stitch. It also chased its own mean: delayed gates raised the mean, so the second round delayed the register file's gates too. Trial c fixed both. In c, SRAM 3's best early feed landed 24 ps before its target (306.7 ps) and set the spread's minimum, and the pad in d moved it to 332.6 ps. The 1.0 column is the tree stage of run signoff-5's build folder; its placement came from the frozen RTL. On the new placement, the stitch after placement left 5,481 hops between clock leaves in the 16 chains, and the new order 1,518.

Hold buffers by what they fix, traced as in run tree-1:

==============================  ======  ======  ======
Hold buffers at the tree        1.0     d       e
==============================  ======  ======  ======
SRAM write data                 —       1,994   1,305
Scan inputs alone               n.t.    682     730
Functional D inputs             n.t.    607     588
Scan input and D on one path    n.t.    41      41
==============================  ======  ======  ======

The 1.0 column is not given here, because run tree-1 traced the routed netlist of release 1.0 and not its tree stage. In d the SRAM clocks led their hop buffers' registers by 25 ps on the mean, but the merge registers, which alone drive the write data, often arrived with the SRAM clock or before it. One write data path of d at FF: merge register at 190.1 ps, SRAM clock at 196.2 ps, 18.6 ps of reconvergence credit, and one hold buffer left 15.4 ps. The lag of e took 689 buffers off the write data. Trial f (30 ps) took 273 more, but its merge registers became the latest sinks and raised the spread to 84.7 ps, so e was kept. A larger SRAM lead instead is limited by the SRAM inputs' setup: the address, enable and write inputs had 5.8 to 44.8 ps of setup slack in d.

Not checked
-----------

* Every figure is the tree stage's estimate. Global route of trial e is run grt-8.
* Trial b's failure left no tree to measure.
* The scan flush of the new order was not simulated at this stage; ``make signoff`` runs it on the routed block.
