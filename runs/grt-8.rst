Global route of the changed design (grt-8)
==========================================

The first global route of release 1.1's design: the register file tie (commit 3414783) and the tree of run cts-6, trial e (commit 21c1df3). ``make grt NUM_CORES=14`` ran in a copy of the build folder, from the tree stage of cts-6, beside the first start of the release run. The stage report and the repair hook's report give:

::

    stage   setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps overflow drc   cells cell_area_um2 util_pct slvt_pct time_s
    cts             -0.4         -0.4         8.6         0.0        -     -   61921        8811.8     51.3      0.2    223
    grt             26.0          0.0         1.8         0.0        0     -   63215        8945.2     51.7      1.5   1631

    second func repair     func  slow      40.1         0.0      20.1         0.0
    second func repair     func  fast     223.1         0.0      14.0         0.0
    legalized 1            func  slow      26.0         0.0      12.2         0.0
    legalized 1            func  fast     223.0         0.0       1.8         0.0

=====================================  ======================  ======================
Figure, global route estimates         Release 1.0 (grt-7)     grt-8
=====================================  ======================  ======================
Cells                                  65,896                  63,215
Hold buffers, tree and global route    5,331 and 911           2,720 and 1,038
Setup WNS at SS, functional            +40.1 ps                +26.0 ps
Setup WNS at FF, functional            +227.7 ps               +223.0 ps
Hold WNS at SS and FF, functional      +15.8 ps, +10.0 ps      +12.2 ps, +1.8 ps
Setup and hold at SS and FF, shift     +645.4, +770.0; +29.4,  +565.6, +719.9; +28.1,
                                       +10.1 ps                +14.0 ps
Overflow                               0                       0
``clk`` arrival at SS                  291.4 to 411.0 ps       334.0 to 417.7 ps (83.7 ps)
Port registers, farthest (``clk``)     −42.1 ps                −19.5 ps
Port registers, farthest (``pclk``)    +3.9 ps                 +30.6 ps
SLVT share                             1.3%                    1.5%
=====================================  ======================  ======================

The repair before detailed routing met both margins (setup 40 ps, hold 14 ps), and legalizing its cells then took 14 ps of setup and 12 ps of hold at FF. The hook repaired again only when a slack fell below zero, so it stopped there. In release 1.0 the first legalization had broken hold (−5.5 ps at FF), which started the second round and brought it back to +10.0 ps. The worst setup path is hop buffer 3's accumulator into its merge registers (21 levels), and the worst hold paths are two fronthaul inputs into stage 0 (``fh_in_data[231]``, ``[41]``). Commit c3a9895 therefore repairs again when a slack falls below half its margin. Since setup usually moves further at the detailed route, the ECO now repairs setup to 25 ps on the extraction, so that the block keeps the 20 ps asked of it at SS.

The ``pclk`` registers spread from 235.0 to 282.8 ps here, against 221.8 to 233.8 ps at the tree. The late ones are the configuration's held data (``u_apb_regs.held_q``), which the placement puts near the core logic that reads them, as in release 1.0 (x 88 to 99 µm). Sign-off holds ``pclk`` port registers to 5% of its 10 ns period. Why the spread grew from the tree to global route was not traced.

Not checked
-----------

* The run stopped at global route. Detailed routing, the ECO and sign-off ran only in the release run (signoff-6), with commit c3a9895.
* The figures are global route estimates. In release 1.0 hold estimates came within 2 ps of the extraction on the worst path (the routing settings' notes), and setup WNS fell from +40.1 ps at global route to +25.8 ps on the routed base, on another path.
