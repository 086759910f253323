Global route with the second repair round (grt-9)
=================================================

Run grt-8 ended with setup at +26.0 ps and hold at FF at +1.8 ps, because legalizing the repair's cells undid part of it and the hook repaired again only below zero. Commit c3a9895 repairs again below half of either margin (20 ps setup, 7 ps hold). ``make grt NUM_CORES=14`` ran again in the copy of the build folder of grt-8, from the same tree, beside the release run's first stages. Its inputs equal those of the release run (signoff-6), and both run on 14 threads, so the release run's global route is expected to equal this one. The detailed route had not started anywhere when this record was written.

::

    legalized 1            func  slow      26.0         0.0      12.2         0.0
    legalized 1            func  fast     223.0         0.0       1.8         0.0
    [INFO RSZ-0032] Inserted 23 hold buffers.
    legalized 2            func  slow      40.0         0.0      28.4         0.0
    legalized 2            func  fast     223.0         0.0       8.2         0.0
    legalized 2            shift slow     565.6         0.0      28.1         0.0
    legalized 2            shift fast     719.9         0.0      14.0         0.0

    stage   setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps overflow drc   cells cell_area_um2 util_pct slvt_pct time_s
    grt             40.0          0.0         8.2         0.0        0     -   63262        8950.4     51.7      1.6   1820

=====================================  ======================  ======================  ======================
Figure, global route estimates         Release 1.0 (grt-7)     grt-8                   grt-9
=====================================  ======================  ======================  ======================
Cells                                  65,896                  63,215                  63,262
Hold buffers, tree and global route    5,331 and 911           2,720 and 1,038         2,720 and 1,061
Setup WNS at SS and FF, functional     +40.1, +227.7 ps        +26.0, +223.0 ps        +40.0, +223.0 ps
Hold WNS at SS and FF, functional      +15.8, +10.0 ps         +12.2, +1.8 ps          +28.4, +8.2 ps
Setup and hold at SS and FF, shift     +645.4, +770.0 ps;      +565.6, +719.9 ps;      +565.6, +719.9 ps;
                                       +29.4, +10.1 ps         +28.1, +14.0 ps         +28.1, +14.0 ps
Overflow                               0                       0                       0
``clk`` arrival at SS                  291.4 to 411.0 ps       334.0 to 417.7 ps       334.0 to 417.7 ps
Port registers, farthest (``clk``)     −42.1 ps                −19.5 ps                −19.5 ps
SLVT share                             1.3%                    1.5%                    1.6%
=====================================  ======================  ======================  ======================

The second round restored the setup margin and took hold at FF to +8.2 ps, on the fronthaul input ``fh_in_data[137]`` into stage 0. The next endpoint reads +13.6 ps. The ECO repairs hold to 12 ps on the extraction, so this input path is left to it. The design goes on to the detailed route as it stands: no overflow, setup at its margin, and 3,781 hold buffers, under the 4,500 aimed at.

Not checked
-----------

* Global route estimates only. The detailed route, the ECO and sign-off of this design are run signoff-6.
* That the release run's global route equals this one is expected from the fixed thread count and equal inputs, and is to be read off its stage report.
