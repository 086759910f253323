Second release run of release 1.1 (signoff-7)
==============================================

``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` from a fresh clone of commit 717ec9f, with ``build/`` linked to an empty folder under ``/var/cache``. The commit routes the timing ECO one attempt a process and runs it in two rounds (run eco-9). Run eco-10 (the second round alone, at the lowest priority but one) ran beside the first 20 minutes of this run; nothing else ran on the machine.

The run built the block from synthesis through both ECO rounds to GDS, in 7,749 s (2 h 9 min) of flow stages, and sign-off ended SIGNOFF PASS with 28 checks passed and the die-area goal held. Every stage up to the ECO repeated signoff-6 exactly: the same stage figures at placement, the tree and global route, and the same violation counts in every iteration of the detailed route (24,139, 3,860, 2,969, 145, 19, 7, 7, 0). The first ECO round repeated eco-9 (70 cells, DRT-1231 on ``u_detector.power_first_q[30]/SE`` in attempt 1, clean in attempt 2) and the second repeated eco-10 (2 hold buffers, clean in attempt 1).

``make signoff`` still exited 2, because one check of the project's own failed: the floorplan check passed 58 of 59 items and failed ``synchronizer stages`` on ``u_apb_regs.u_configured_sync``. Its first stage reaches the second through five hold buffers and then the inverter to D, and the check followed only one buffer from the first stage's output, so it found no second stage. The scan order was right: the check's own trace found that the first stage shifts into the second. The scan flush (16 of 16 chains, with its self-test), the four-state reset check on the RTL and on the netlist, the block report and the views check (with both broken copies failing) passed in the same run, and the hand-off views were written.

Commit 19d5e01 makes the check follow chains of buffers and inverters. On this run's layout it then passes 59 of 59 items. On a copy of that layout with the second stage's D moved to a new, undriven net, it fails ``synchronizer stages`` (58 passed, 1 failed), as it must. A release needs one clean run at one commit, so run signoff-8 was started at commit 91a541b, which holds this fix and a comment change in ``eco.mk``; it was killed in its detailed route (run signoff-8). Run own-1 ran the checks of the project's own at 91a541b on this run's build folder, and all passed (record release-2).

Verdict
-------

::

    PASS  routing      6 of 6 items passed, 754 s
    PASS  gatesim      20 of 20 items passed, 818 s
    PASS  rtl          7 of 7 items passed, 824 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nprach: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed as well: lock, placement, size, structure, grid, design, macros, crossings, bench, equiv, parasitics, electrical, slack, corners, coverage, lvs, constrained, clocks, exceptions, sdc, power, ir, drc and mutants. The goals check holds the die area of 35,261.7 µm² to its bound. The notes are release 1.0's, with power and drop counted from 35,640 to 50,018 ns of the workload run. ``runs/signoff.csv`` was written by this run.

Figures
-------

=========================================  =========================  =====================================
Figure                                     Release 1.0 (signoff-5)    Release 1.1 (signoff-7)
=========================================  =========================  =====================================
Setup WNS at SS, TT, FF, functional        +25.7, +166.8, +217.0 ps   +42.8, +174.7, +216.1 ps
Setup WNS at SS, TT, FF, scan shift        +656.4, +734.9, +775.5 ps  +570.7, +665.9, +721.6 ps
Hold WNS at SS, TT, FF, both modes         +11.2, +12.0, +5.4 ps      +24.0, +18.4, +12.1 ps
Clock skew (sign-off)                      104.2 ps                   80.3 ps
Port registers from the mean (SS)          35.2 ps (``clk``),         24.0 ps (``clk``), 30.5 ps (``pclk``)
                                           2.6 ps (``pclk``)
Clock pin slew at TT                       48.4 ps                    39.7 ps
Worst Liberty slew at SS, TT, FF           316.2, 308.9, 319.3 ps     271.9, 259.2, 268.7 ps
Power and drop, third transform            64.7 mW, 1.31%, 1.50%      64.4 mW, 1.36%, 1.63%
Power and drop, whole run                  63.8 mW, 1.31%, 1.50%      63.5 mW, 1.23%, 1.49% (run release-2)
Hold buffers inserted, by name             6,254, 6,269               3,845, 3,961
Hold buffers' and tree's share of power    1.10%, 8.08%               0.71%, 7.81% (third transform)
Placed cells, utilization                  65,908, 52.3%              63,334, 52.3%
SLVT share                                 1.3%                       1.6%
``clk`` insertion at SS (block report)     260.9 to 380.2 ps          300.0 to 390.9 ps (90.9 ps)
Flops alone                                270.0 to 380.2 ps          301.5 to 390.9 ps (89.4 ps)
``pclk`` insertion at SS (block report)    161.8 to 167.4 ps          185.8 to 235.6 ps (49.8 ps)
Register file area                         1,399.4 µm², 10,880 cells  1,342.1 µm², 10,250 cells
Register file read, setup and hold         +394.6, +11.5 ps           +375.9, +25.8 ps
Register file write-back, setup and hold   +152.6, +9.2 ps            +206.1, +13.6 ps
Wire length, of it on M7                   503,767 µm, 4,490 µm       516,805 µm, 4,530 µm
drc, markers outside the stock rules       0 on 76 windows            0 on 76 windows
=========================================  =========================  =====================================

Hold buffers inserted are those that the flow's logs report (2,720 at the tree, 1,061 at global route, 62 and 2 in the ECO's rounds); by name counts every instance named ``hold`` and a number in ``6_final.odb``. The hold buffers' and tree's share of power come from ``scripts/power_shares.py`` on sign-off's instance table. The worst hold endpoint at FF after the first ECO round was ``u_apb_regs.threshold_q[10]/D`` (+4.4 ps, run eco-9); the second round gave it a hold buffer.

The ``pclk`` port registers read 30.5 ps from their mean against the 30 ps that release 1.1 aims at. The ``pclk`` tree has a root buffer at (132, 63) µm and two branch buffers, at (123, 53) and (162, 66) µm. Three leaves in the middle of the APB registers (``clkbuf_leaf_18_pclk``, ``_19_`` and ``_22_``, at x 131 to 136 µm) hang on the eastern branch, so their clock runs about 30 µm east and back; they arrive at 232.5 to 235.6 ps while the ten other leaves between x 119 and 137 µm, two of them checked to hang on the western branch, arrive at 185.8 to 194.6 ps. Read on placement estimates after the tree, the spread was 12.0 ps (block report at the tree stage of this run). Release 1.0's ``pclk`` tree spread over 5.6 ps.

Stage times
-----------

==================  ===============  ===============
Stage, 14 threads   signoff-6        signoff-7
==================  ===============  ===============
synth               137 s            101 s
floorplan           117 s            123 s
global_place        645 s            588 s
place               126 s            104 s
cts                 269 s            216 s
grt                 1,730 s          1,424 s
route               3,248 s          2,871 s
final               122 s            77 s
eco, first round    stopped          348 + 892 + 75 s (repair, route, final)
eco, second round   not run          302 + 558 + 70 s
whole run           stopped          2 h 34 min 49 s, exit 2
==================  ===============  ===============

The largest process, the detailed router, peaked at 29.0 GB (``/usr/bin/time -v``).
