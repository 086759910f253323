Repair before detailed routing (grt-5)
======================================

``make grt NUM_CORES=8`` ran at commit 71c8b02 from the clock tree database of run route-3, which was unchanged. The global route stage now ends with the hook ``flow/post_grt.tcl`` (``POST_GLOBAL_ROUTE_TCL``), which applies the repairs of run eco-2 on the global-routed block instead of the routed one.

Cause
-----

Run signoff-1 failed the routed base on setup, hold, Liberty slew and clock pin slew, and run eco-2 repaired all of them on the routed block but could not finish its detailed route in a session. Before choosing the margins, the two worst paths were timed on route-3's databases in scratch sessions, once with global route estimates on ``5_1_grt.odb`` and once with the extraction on ``6_final.odb``:

===========================================================  =================  ==========
Path                                                         Global route est.  Extraction
===========================================================  =================  ==========
Setup at SS, ``pair_index[0]`` to register file gate 5 ENA   +17.2 ps           −16.1 ps
Hold at FF, ``beat_data[8]`` to hop buffer 2 ``tones_q[8]``  −7.8 ps            −9.2 ps
===========================================================  =================  ==========

The setup path's data delay is 666.6 ps by the estimates and 709.7 ps by the extraction, and its launch clock arrives 29.5 ps earlier in the extraction, so the estimates are 33 ps optimistic on a long register file path. The hold path was already failing in the saved global-routed block, although the stock repair's own log ended at +10.0 ps: the stock repair counts its result before its last legalization and incremental route, and does not time the block again.

Fix
---

The hook runs after the stock repair and does, in order:

#. writes the block, runs ``flow/clock_leaf_tt.tcl`` on it in a session of its own with the typical libraries and global route estimates, and applies its list inside an incremental global route with legalization;
#. in functional, shift and again functional mode: ``repair_design``, constant-net drivers sized up or split, setup repair with 40 ps margin and SLVT allowed, hold repair with 10 ps margin and SLVT barred;
#. legalizes, routes the changed nets and times both modes afresh from new estimates, and when that fails repairs and legalizes once more.

Two faults came up on the way. The first trial stopped with ``[ERROR EST-0104] inconsistent parasitics state`` at the first ``repair_design``, because the clock leaf moves marked nets as invalid and only a placement estimate clears those marks. The hook now estimates from placement before it estimates from the global routes. The first run in the flow stopped with ``can't read "::start_time": no such variable``, because the stage sources its hooks inside a procedure. The hook and the shared procs now set their globals explicitly, and a scratch trial sourced the hook inside a procedure before the second run.

Result
------

From ``5_1_grt_repair.rpt`` (global route estimates, ps):

::

    Clock leaves before repair: Typical corner: 9028 clock pins, slowest 71.1 ps, 4 nets with a pin over 50.0 ps
    before                 func  slow      -1.3        -3.5       2.9         0.0
    before                 func  fast     222.1         0.0      -7.8        -8.4
    before                 func  failing endpoints: 5 setup, 2 hold. Pins over the slew limit: 485, over the capacitance limit: 0
    func: 14 constant nets over the slew limit, 14 drivers sized up
    func: 1 constant nets still over the slew limit, split over 4 buffers
    legalized 1            func  slow      38.5         0.0       8.2         0.0
    legalized 1            func  fast     222.1         0.0      -0.3        -0.3
    legalized 1            func  failing endpoints: 0 setup, 1 hold. Pins over the slew limit: 57, over the capacitance limit: 0
    legalized 2            func  slow      40.1         0.0      16.3         0.0
    legalized 2            func  fast     222.1         0.0      10.0         0.0
    legalized 2            func  failing endpoints: 0 setup, 0 hold. Pins over the slew limit: 0, over the capacitance limit: 0

The first fresh timing after legalization lost 10.3 ps of hold at FF and 1.5 ps of setup against the repair's own figures, and 57 pins of one split constant net went back over the slew limit. The second round closed all of it. The hook moved three clock leaf drivers and one dummy load and sized one driver to BUFx24 SLVT. The hook's repairs inserted 38 buffers for setup, 50 for hold and 12 on split constant nets, cloned 4 cells and resized 844, of which 699 only changed threshold voltage.

======================  ===================  ===================
Figure                  grt-4 (route-3)      grt-5
======================  ===================  ===================
Setup WNS at SS         −1.3 ps              +40.1 ps
Hold WNS at FF          −7.8 ps              +10.0 ps
Pins over the slew      485                  0
Overflow                0                    0
Cells                   65,457               65,557
Utilization             52.1%                52.2%
SLVT share              0.5%                 1.5%
Stage time, 8 threads   771 s                1,327 s
======================  ===================  ===================

Not checked here: the clock pin slew at TT after the hook's own timing repairs was not measured again, and the 40 ps setup margin rests on one path's comparison. Both are read again in sign-off on the routed block (run route-4).

The sign-off's logic groups ran on this run's ``5_1_grt.odb`` through a scratch copy of the configuration (``--only size,structure,macros,equiv,crossings -j 4``): all five passed, equiv with ``scan_en = 0`` only, so the split constant nets and the moved clock leaves keep the function.
