First release run of release 1.1 (signoff-6)
============================================

``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` from a fresh clone of commit c3a9895, with ``build/`` linked to an empty folder under ``/var/cache``. The commit carries the register file tie, the tree changes of run cts-6, the second repair round of run grt-9 and the ECO's new margins. No other flow stage ran on the machine during the run. It stopped in the timing ECO after 2 h 14 min 37 s, so release 1.1 has no signed-off layout yet.

Where it stopped
----------------

Every stage up to the routed base ran clean. The detailed route took 54 min, against 83 min in release 1.0, and ended with no violation. The ECO then added 70 cells (62 hold buffers, 8 slew buffers), took the non-default rules off 99 tree nets and the wires off the 404 nets that it touched, and routed them again:

::

    == detailed routing, attempt 1 (397 s)
        Completing 30% with 523 violations.
    [ERROR DRT-1231] Pin u_detector.power_first_q\[30\]$_DFFE_PP_/SE does not have access point
    DRT-1231 in attempt 1: wires taken off 1 nets
    == detailed routing, attempt 2 (614 s)
    [INFO DRT-0199]   Number of violations = 523.      (iterations 2 to 20)
    Detailed routing: 523 violations, the base 0
    [ERROR FLW-0956] 523 routing violations against the base's 0, see .../eco/5_eco_drc.rpt

The router's report names 272 shorts, 204 end-of-line keep-outs and 47 other markers on M2 to M6, spread over the die. A comparison of the ECO's routed database with the base's DEF shows that 431 nets were routed again and 70 are new, and that 477 of the 498 markers whose sources are two nets lie between a net that was routed again (or is new) and one that kept its wires. The count did not move over 19 iterations, so the router does not clear markers against wires that it did not lay itself. The same 523 markers appeared in the first attempt before its DRT-1231 stop, so the retry after DRT-1231 is not their cause. Release 1.0's ECO (run eco-5) routed 12 hold buffers without this, and why the 404 nets of this ECO leave such markers was not traced further.

Run eco-6 tried the obvious remedy on this run's base, with a copy of ``flow/eco.tcl`` that was not committed: after the reroute, take the wires off every signal net that the router's markers name (309 nets) and route again. The ECO repeated the same 70 cells and the same DRT-1231 stop, and the round ended with exactly 523 markers again (3,651 after its first iteration), so the second round was stopped by hand. The markers therefore come back whenever those nets are routed, and are not left over from wires the router kept.

Run eco-7 then ran the ECO on the same base with the slew repair switched off in an uncommitted copy of ``flow/eco_timing.tcl``, so that it added the 62 hold buffers alone. It stopped with DRT-1231 on the same pin (``u_detector.power_first_q[30]/SE``), and its second attempt held at 380 markers from the second iteration to the fifteenth, when it was stopped by hand. 228 of its markers stand at exactly the places of signoff-6's. The 8 slew buffers are therefore not the cause, and the markers come with any reroute of this base. Release 1.0's ECO routed 12 hold buffers on its own base clean in three iterations. Run eco-8 was the router trial on the base with nothing changed, as run eco-4 was in release 1.0: no repair, no cell added, no net touched, the non-default rules taken off the same 99 tree nets. The router read no marker up to 40% of its first iteration and then stopped with the same DRT-1231 on ``u_detector.power_first_q[30]/SE``. So the ECO's settings raise no marker of their own, the DRT-1231 stop belongs to this base and not to the ECO's cells, and the markers come from rerouting the touched nets. In eco-7 those markers cluster in the compute band (y below 60 µm, x 60 to 120 µm: the loader, lane 0 and the register file), where the hold buffers were placed among routed cells. What the router cannot clear there was not found in this session. The next steps are to read the markers of one tile against the new cells and wires around them, and the scan enable pin that loses its access point.

The routed base
---------------

The whole sign-off ran on the routed base (``signoff run signoff/nprach.toml -D variant=base -j 12``) to see what the ECO has to repair. It ended SIGNOFF FAIL with 27 checks passed and two failed: electrical (32 pins over the Liberty slew limit at SS and 34 at FF, worst 389.3 ps at ``_43672_/B1`` at FF) and record (cell area and wire length against release 1.0's ``runs/signoff.csv``, which this run was to rewrite). Everything else passed: slack in both modes at every corner, clocks, routing, drc on 76 windows, lvs, equiv, rtl, gatesim, bench, coverage and mutants. Power and drop ran over the third transform, as the configuration now sets, and over the whole run with a copy of the configuration that leaves the window out.

=========================================  =========================  =====================================
Figure                                     Release 1.0 (signoff-5)    Routed base of signoff-6, no ECO
=========================================  =========================  =====================================
Setup WNS at SS, TT, FF, functional        +25.7, +166.8, +217.0 ps   +42.6, +174.9, +216.2 ps
Setup WNS at SS, TT, FF, scan shift        +656.4, +734.9, +775.5 ps  +570.6, +665.8, +721.5 ps
Hold WNS at SS, TT, FF, both modes         +11.2, +12.0, +5.4 ps      +19.5, +13.6, +5.6 ps
Clock skew (sign-off)                      104.2 ps                   80.1 ps
Port registers from the mean (SS)          35.2 ps                    24.1 ps (``clk``), 30.6 ps (``pclk``)
Clock pin slew at TT                       48.4 ps                    39.7 ps
Worst Liberty slew                         319.3 ps at FF             389.3 ps at FF, 34 pins over 320 ps
Power and drop, third transform            64.7 mW, 1.31%, 1.50%      64.4 mW, 1.36%, 1.63%
Power and drop, whole run                  63.8 mW, 1.31%, 1.50%      63.5 mW, 1.23%, 1.49%
Hold buffers by name                       6,269                      3,897
Hold buffers' and tree's share of power    1.10%, 8.08%               0.70%, 7.81% (third transform)
Placed cells, utilization                  65,908, 52.3%              63,262, 52.2%
SLVT share                                 1.3%                       1.6%
``clk`` insertion at SS (block report)     260.9 to 380.2 ps          299.5 to 390.4 ps (90.9 ps)
Flops alone                                270.0 to 380.2 ps          301.2 to 390.4 ps (89.2 ps)
Register file area                         1,399.4 µm², 10,880 cells  1,342.1 µm², 10,250 cells
Register file read, setup and hold         +394.6, +11.5 ps           +375.8, +26.0 ps
Register file write-back, setup and hold   +152.6, +9.2 ps            +205.9, +12.0 ps
Wire length, of it on M7                   503,767 µm, 4,490 µm       516,964 µm, 4,556 µm
drc, markers outside the stock rules       0 on 76 windows            0 on 76 windows
=========================================  =========================  =====================================

The 1.0 column is the ECO's variant, which sign-off passed. The base of release 1.1 needs what the ECO does: hold at FF to 10 ps and the pins over the slew limit to 288 ps. The drop rose by 0.13 points on VSS, and its worst node moved from the SRAM clock buffer of SRAM 2 to hold buffers beside it on the top row. Power and drop of release 1.0 over the third transform are those of run power-1. The ``pclk`` port registers lie 30.6 ps from their mean, against sign-off's 500 ps for that clock: the configuration's held data stand near the core logic in the middle of the die, and the ``pclk`` tree spreads over 49.8 ps to reach them (run grt-8).

Stage times
-----------

==================  ===============  ===============
Stage, 14 threads   signoff-5        signoff-6
==================  ===============  ===============
synth               116 s            137 s
floorplan           109 s            117 s
global_place        553 s            645 s
place               95 s             126 s
cts                 241 s            269 s
grt                 1,465 s          1,730 s
route               5,002 s          3,248 s
final               234 s            122 s
eco                 900 s            stopped at 1,364 s
whole run           3 h 0 min 56 s   2 h 14 min 37 s, stopped
==================  ===============  ===============

The first stages ran slower than in release 1.0 because the judge run of grt-9 ran beside them on 14 threads until the global route. The largest process peaked at 28.97 GB.

Not checked
-----------

* The ECO's variant, its sign-off, the project's own checks on it and the hand-off views: the run stopped before them.
* The scan flush of the new chain order and the four-state reset check on the netlist ran in neither this run nor the base's sign-off.

Later
-----

Run eco-9 found the cause of the stop from this run's logs: the router kept the markers of the attempt that stopped with DRT-1231 into the second attempt in the same process. Routed in a new process, the same ECO on this base ended with no violation.
