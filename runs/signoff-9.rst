Release run of release 1.1 (signoff-9)
======================================

``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` from a fresh clone of commit db103d8, with ``build/`` linked to an empty folder under ``/var/cache``, from 21:40 on 27 December 2026 to 01:02 on 28 December. The commit hangs the ``pclk`` leaf buffers on their nearest branch buffer after the tree (run grt-10); every other stage input equals that of commit 91a541b, whose run signoff-8 was killed. Run grt-10 ran beside this run's first 22 minutes, on a copy of signoff-7's build folder; nothing else ran on the machine.

The run built the block from synthesis through both ECO rounds to GDS in 10,042 s (2 h 47 min) of flow stages, ran the whole sign-off and every check of the project's own, wrote the hand-off views and exited 0 after 3 h 22 min 34 s. The largest process, the detailed router, peaked at 28.7 GB (``/usr/bin/time -v``, maximum resident set 28,694,668 kB). Sign-off ended SIGNOFF PASS with 28 checks passed, the die-area goal held and an empty pending list. This is the one clean run at one commit that release 1.1 needed: sign-off and the checks of the project's own passed together.

Every stage up to the tree repeated grt-10's figures, and global route repeated them too (62,946 cells, setup +40.2 ps, hold at FF +13.5 ps, no overflow). The detailed route ended with no violation after iteration 8 (24,302, 3,605, 2,855, 167, 4, 10, 1, 1, 0). The first ECO round added 42 cells (35 hold buffers and 7 slew buffers) and routed clean in its first attempt (1,206, 35, 14, 0): it did not stop with DRT-1231, as it had in signoff-7 and eco-9. The second round, on the first round's extraction, read hold at FF +10.9 ps, added 8 hold buffers and routed clean in its first attempt (76, 1, 0).

Verdict
-------

::

    PASS  lvs          7 of 7 items passed, 302 s
    PASS  constrained  19 of 19 items passed, 517 s
    PASS  clocks       16 of 16 items passed, 517 s
    PASS  exceptions   3 of 3 items passed, 517 s
    PASS  sdc          21 of 21 items passed, 518 s
    PASS  power        4 of 4 items passed, 544 s
    PASS  routing      6 of 6 items passed, 688 s
    PASS  ir           2 of 2 items passed, 840 s
    PASS  gatesim      20 of 20 items passed, 887 s
    PASS  drc          3 of 3 items passed, 889 s
    PASS  mutants      2 of 2 items passed, 921 s
    PASS  rtl          7 of 7 items passed, 1034 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nprach: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed as well: lock, design, bench, coverage, size, structure, crossings, placement, macros, grid, corners, parasitics, slack and electrical. The ``rtl`` check compared the netlists as written and left the same 4 of 28,305 points to random cycles as release 1.0 and signoff-7. The notes are signoff-7's. ``runs/signoff.csv`` and ``runs/layout.png`` were written by this run.

The checks of the project's own, in the same run:

::

    scan: every chain flushed its pattern
    scan: self-test passed, the wrong length of chain 3 was caught
    xcheck: no unknown control output after reset            (RTL)
    xcheck: no unknown control output after reset            (netlist of the ECO's variant)
    block report written to build/flow/block_report_route.txt
    check_floorplan: 59 passed, 0 failed
    picture: wrote runs/layout.png
    views check passed                                        (and failed on both broken copies, as it must)

Figures
-------

=========================================  =========================  =====================================  =====================================
Figure                                     Release 1.0 (signoff-5)    signoff-7 (717ec9f)                    Release 1.1 (signoff-9, db103d8)
=========================================  =========================  =====================================  =====================================
Setup WNS at SS, TT, FF, functional        +25.7, +166.8, +217.0 ps   +42.8, +174.7, +216.1 ps               +41.0, +174.1, +214.5 ps
Setup WNS at SS, TT, FF, scan shift        +656.4, +734.9, +775.5 ps  +570.7, +665.9, +721.6 ps              +557.6, +648.0, +701.1 ps
Hold WNS at SS, TT, FF, both modes         +11.2, +12.0, +5.4 ps      +24.0, +18.4, +12.1 ps                 +23.9, +19.1, +12.1 ps
Clock skew (sign-off)                      104.2 ps                   80.3 ps                                74.4 ps
Port registers from the mean (SS)          35.2 ps (``clk``),         24.0 ps (``clk``), 30.5 ps (``pclk``)  29.3 ps (``clk``), 14.7 ps (``pclk``)
                                           2.6 ps (``pclk``)
Clock pin slew at TT                       48.4 ps                    39.7 ps                                47.5 ps
Worst Liberty slew at SS, TT, FF           316.2, 308.9, 319.3 ps     271.9, 259.2, 268.7 ps                 268.0, 241.6, 249.3 ps
Power and drop, third transform            64.7 mW, 1.31%, 1.50%      64.4 mW, 1.36%, 1.63%                  64.3 mW, 1.36%, 1.63%
Hold buffers inserted, by name             6,254, 6,269               3,845, 3,961                           3,594, 3,653
Hold buffers' and tree's share of power    1.10%, 8.08%               0.71%, 7.81%                           0.61%, 7.83% (third transform)
Placed cells, utilization                  65,908, 52.3%              63,334, 52.3%                          62,996, 52.2%
SLVT share                                 1.3%                       1.6%                                   1.3% (790 cells)
``clk`` insertion at SS (block report)     260.9 to 380.2 ps          300.0 to 390.9 ps (90.9 ps)            304.1 to 386.0 ps (81.8 ps)
Flops alone                                270.0 to 380.2 ps          301.5 to 390.9 ps (89.4 ps)            304.1 to 386.0 ps (81.8 ps)
``pclk`` insertion at SS (block report)    161.8 to 167.4 ps          185.8 to 235.6 ps (49.8 ps)            194.4 to 218.9 ps (24.5 ps)
Register file area                         1,399.4 µm², 10,880 cells  1,342.1 µm², 10,250 cells              1,342.4 µm², 10,251 cells
Register file read, setup and hold         +394.6, +11.5 ps           +375.9, +25.8 ps                       +390.2, +21.8 ps
Register file write-back, setup and hold   +152.6, +9.2 ps            +206.1, +13.6 ps                       +219.6, +13.7 ps
Wire length, of it on M7                   503,767 µm, 4,490 µm       516,805 µm, 4,530 µm                   513,295 µm, 5,228 µm
drc, markers outside the stock rules       0 on 76 windows            0 on 76 windows                        0 on 76 windows
=========================================  =========================  =====================================  =====================================

Hold buffers inserted are those that the flow's logs report (2,719 at the tree, 832 at global route, 35 and 8 in the ECO's rounds); by name counts every instance named ``hold`` and a number in ``6_final.odb``. The shares of power come from ``python3 scripts/power_shares.py --macro-mw fakeram_256x128=4.0`` on sign-off's instance table (hold buffers 0.391 mW, tree buffers and clock gates 5.034 mW of 64.302 mW). Sign-off's worst slew pins are ``_43677_/B2`` at SS and ``_55913_/A2`` at TT and FF.

``pclk``: the three leaves that signoff-7 hung on the far branch now hang on the near one, and the ``pclk`` port registers lie 14.7 ps from their mean at SS; the farthest is ``u_apb_reset_sync.q``, at 204.4 ps against a mean of 189.7 ps. The clock pin slew at TT rose from 39.7 to 47.5 ps, worst at ``u_apb_regs.drop_count_q[6]``, a ``pclk`` register, against the limit of 60 ps. The near branch buffer now drives 16 leaves in place of 13; whether that or the leaf's own net sets this slew was not traced.

``clk``: the tree step's log repeated signoff-7's line for line (run grt-10), yet the routed spread came out 9.1 ps smaller and the farthest ``clk`` port register, ``u_detector.low_low_q[54]`` (at 288.1 ps against a mean of 317.4 ps at SS), lies 5.3 ps further from the mean than in signoff-7. The repair after the tree took another course once the ``pclk`` nets changed (316 fewer cells at global route), and the cells and wires around the tree moved with it; which of them moved these two figures was not traced. The ``clk`` port registers meet the 30 ps of release 1.1 by 0.7 ps.

Stage times
-----------

==================  ===============  ===============
Stage, 14 threads   signoff-7        signoff-9
==================  ===============  ===============
synth               101 s            107 s
floorplan           123 s            137 s
global_place        588 s            785 s
place               104 s            118 s
cts                 216 s            255 s
grt                 1,424 s          1,630 s
route               2,871 s          3,898 s
final               77 s             101 s
eco, first round    348 + 892 + 75   534 + 916 + 105 s (repair, route, final)
eco, second round   302 + 558 + 70   488 + 871 + 97 s
whole run           2 h 34 min 49 s  3 h 22 min 34 s, exit 0
==================  ===============  ===============

The machine ran slower in this session than in signoff-7's, as it had in signoff-8's (run signoff-8), in the stages that grt-10 shared and in the detailed route alike; the cause was not found. The route took one more iteration than signoff-7's (nine against eight).

Not checked
-----------

* The cause of the smaller ``clk`` spread and of the larger ``clk`` port register offset, against signoff-7, and of the higher clock pin slew.
* drc on the windows that the default draw left out: see run release-3 for four more seeds.
