Clock tree and global route on the five-cycle beat (cts-2, grt-2)
=================================================================

This run took the RTL of commit 5f0454b, in which the hop buffer forms each sum in a cycle of its own, from synthesis through the clock tree and global routing on 8 threads. Figures from ``build/flow/stages.txt``:

::

    stage   setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps overflow cells cell_area_um2 util_pct slvt_pct time_s
    place            0.4          0.0       -13.2     -6050.9        -  61255        8651.5     49.5      0.0     98
    cts              0.1          0.0         6.5         0.0        -  72952        9617.7     52.3      0.1    203
    grt             -4.8        -10.0         4.6         0.0        0  74092        9704.7     52.6      0.3    802

The block report on the tree (``make block-report BLOCK_STAGE=cts``):

::

    SLVT share                0.1 % (79 cells, limit 25 %)
    register file area        1915.1 um2 (18488 cells)
    register file read        setup 350.5 ps, hold 11.0 ps
    register file write-back  setup 191.9 ps, hold 9.9 ps
    clk   insertion delay at the slow corner: mean 335.4 ps, min 297.4 ps, max 375.4 ps, spread 78.0 ps over 8628 register clock pins
    pclk  insertion delay at the slow corner: mean 272.5 ps, min 265.5 ps, max 277.6 ps, spread 12.1 ps over 313 register clock pins

On the database after the tree, the scan flush shifted a pattern through all 16 chains, and the four-state reset check found no unknown control output on the netlist.

Global routing used 0.3 of M2 and M3 and 0.2 of the layers above as adjustments, because 0.5, 0.4 and 0.3 left overflow over the middle SRAM pair. It ended with no overflow at 22% usage, and setup 4.8 ps short at the slow corner with global-route parasitics.

Detailed routing started from this database. Its first pass ended with 30,158 violations and its first optimization iteration with 7,481 (about 27 minutes each on 8 threads), and the second iteration was still running when the session's work was committed, so no routed figure, GDS or sign-off run exists for this commit yet. OpenSTA's setup skew for ``clk`` (239 ps) counts clock-gate pins as targets; the spread over register clock pins is 78 ps. Whether the registers at ports lie within signoff's limit of their mean arrival has not been checked.

In the next session detailed routing of this database was started again on 8 threads. It repeated the figures exactly (30,158 violations after the first pass, 7,481 after the first iteration) and was stopped in its second iteration, because the RTL had changed (run trial-2) and the new run (route-1) needed the memory. At 74,000 cells the router took 27 GB.
