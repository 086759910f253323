Global route with the pclk leaves on their nearest branch (grt-10)
==================================================================

Run signoff-7 left the ``pclk`` port registers 30.5 ps from their mean at SS, against the 30 ps that release 1.1 aims at. Its tree report named the cause: the builder had hung leaves 18, 19 and 22 of ``pclk`` (x = 131 to 136 µm, among the APB registers) on ``clkbuf_1_1__f_pclk``, which the move to the centroid had taken to x = 162 µm, so that their clock arrived 25 ps after the leaves beside them. Commit db103d8 hangs a leaf of ``pclk`` on the sibling branch buffer nearest it when that one is nearer than its own by more than 10 µm, and then moves only the branch buffers that it touched to their new centroids.

``make grt NUM_CORES=14`` ran in a clone of main with that change, in a copy of signoff-7's build folder from the placed database on (synthesis, floorplan and placement have the same inputs), from 21:27 to 22:02 on 27 December 2026. Its CTS inputs equal those of commit db103d8, but for the wrapping of one comment. It moved the three leaves and no other:

::

    [INFO FLW-0732] clkbuf_leaf_22_pclk moved from clkbuf_1_1__f_pclk (32.4 um) to clkbuf_1_0__f_pclk (13.0 um)
    [INFO FLW-0732] clkbuf_leaf_19_pclk moved from clkbuf_1_1__f_pclk (29.8 um) to clkbuf_1_0__f_pclk (15.6 um)
    [INFO FLW-0732] clkbuf_leaf_18_pclk moved from clkbuf_1_1__f_pclk (34.7 um) to clkbuf_1_0__f_pclk (13.9 um)
    [INFO FLW-0733] 3 leaf buffers hung on a nearer branch buffer
    [INFO FLW-0720] 0 branch buffers moved to their loads

Every other line of the tree step's log that names a tree buffer moved to its loads, a clock gate's delay buffers, an SRAM clock feed or a scan chain end is the same as signoff-7's, so the ``clk`` tree is the one that signoff-7 built. Global route, from the stage report (``build/flow/stages.txt`` and ``timing_grt.txt``):

::

    legalized 2            func  slow      40.2         0.0      23.1         0.0
    legalized 2            func  fast     222.9         0.0      13.5         0.0
    legalized 2            shift slow     535.2         0.0      33.9         0.0
    legalized 2            shift fast     686.6         0.0      14.1         0.0

    stage   setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps overflow drc   cells cell_area_um2 util_pct slvt_pct time_s
    grt             40.2          0.0        13.5         0.0        0     -   62946        8923.1     51.6      1.3   1744

      clk: 8617 registers, arrival 336.4 to 418.9 ps, mean 372.5 ps. 735 port registers, worst -21.8 ps from the mean (u_detector.low_low_q[54]$_DFF_P_)
      pclk: 313 registers, arrival 239.5 to 263.2 ps, mean 247.5 ps. 218 port registers, worst +15.7 ps from the mean (u_apb_reset_sync.q$_DFF_P_)

=====================================  ======================  ======================
Figure, global route estimates         signoff-7 (grt-9)       grt-10
=====================================  ======================  ======================
Cells                                  63,262                  62,946
Hold buffers, tree and global route    2,720 and 1,061         2,719 and 832
Setup WNS at SS and FF, functional     +40.0, +223.0 ps        +40.2, +222.9 ps
Hold WNS at SS and FF, functional      +28.4, +8.2 ps          +23.1, +13.5 ps
Setup and hold at SS and FF, shift     +565.6, +719.9 ps;      +535.2, +686.6 ps;
                                       +28.1, +14.0 ps         +33.9, +14.1 ps
Overflow                               0                       0
``clk`` arrival at SS                  334.0 to 417.7 ps       336.4 to 418.9 ps
``pclk`` arrival at SS                 235.0 to 282.8 ps       239.5 to 263.2 ps
Port registers, farthest (``pclk``)    +30.6 ps                +15.7 ps
SLVT share                             1.6%                    1.3%
=====================================  ======================  ======================

The ``pclk`` spread halved (47.8 to 23.7 ps) and its farthest port register came to +15.7 ps. The rest moved by the repair's new draw only: the timing repair after the tree took a different course once the ``pclk`` nets changed, with 316 fewer cells and 230 fewer hold buffers at global route, and hold at FF 5.3 ps wider. The release run at commit db103d8 (signoff-9) started from an empty build folder at 21:40, before this run ended; its detailed route started after this record's figures were read.

Not checked
-----------

* Global route estimates only; the detailed route, the ECO and sign-off of this design are run signoff-9.
* The ``clk`` tree was compared by the lines of the tree step's log, not by the database.
* That signoff-9's global route equals this one is expected from the fixed thread count and equal stage inputs (but one comment), and is to be read off its stage report.
