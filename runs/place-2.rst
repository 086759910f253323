Placement after the write-data fix (place-2)
============================================

This run placed the RTL of commit 9d7fc68, in which the hop buffer registers its merged word before the SRAM write. Everything else was as in place-1. Global placement took 599 s and detailed placement 248 s on 8 threads.

::

    Cells 60971 (SLVT 0), cell area 8636.8 um2, SRAM area 8426.9 um2, core 34479.9 um2, utilization 49.5%
    Setup WNS -67.4 ps, TNS -7383.0 ps
    register file read   slack  446.2 ps
    lane write-back      slack  267.0 ps
    arbiter loop         slack   24.6 ps
    lanes                slack   60.5 ps
    SRAM read            slack  -67.4 ps  g_cell[1].u_hop_buffer.u_sram.u_ram/rd_out[0] -> merged_q[40]
    SRAM write           slack   82.8 ps

Diagnosis
---------

The SRAM write data now has 82.8 ps of slack, and the failing paths moved to the read side of the same accumulation. The path report shows the SRAM output at 239.8 ps (218 ps derated by 10%), then a ripple of six MAJ cells for the 17-bit add (260 to 605 ps), the saturation select with a fanout of 13, and the slot merge, arriving at 890.7 ps against 823.3 ps required.

Fix
---

Commit 25a95f5 replaces the two accumulator adds with a Kogge-Stone adder (``prefix_adder``), five prefix levels in place of the ripple. The beat schedule does not change. All 15 model cases and the ingress harness still pass.

The scan flush check ran on this database: all 16 chains flushed a pattern (chains 0 to 14 of 574 or 575 flops on ``clk``, chain 15 of 313 flops on ``pclk``), and the self-test with chain 3 one flop too long failed as it must.

============  ===========  ===========
Figure        place-1      place-2
============  ===========  ===========
WNS           −99.8 ps     −67.4 ps
TNS           −19.5 ns     −7.4 ns
Worst group   SRAM write   SRAM read
Cells         59,888       60,971
============  ===========  ===========
