Whole sign-off of route-4 (signoff-2)
=====================================

``make signoff SIGNOFF_ARGS="--record -j 14"`` ran at commit cd978ae with the build folder of this session, whose stamps held every stage of run route-4, so it went straight to ``signoff run signoff/nprach.toml -D variant=base --record -j 14``, then the project's own checks and the hand-off views. The recording run wrote ``runs/signoff.csv`` and read the pending list of run signoff-1. Its last line:

::

    SIGNOFF FAIL nprach (not signed off): 23 passed; failed: routing, lvs, slack, clocks; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack and clocks failed only on their pending rows, because nothing fails under them any more:

::

    FAIL  slack        36 of 43 items passed, 199 s
            fail pending/setup/func/SS: nothing fails under the pending row nprach:slack:setup/func/SS: remove the row
            (the same for the six hold rows)
    FAIL  clocks       16 of 18 items passed, 651 s
            fail pending/slew/func/TT: nothing fails under the pending row nprach:clocks:slew/func/TT: remove the row
            fail pending/slew/shift/TT: nothing fails under the pending row nprach:clocks:slew/shift/TT: remove the row

The misses that remain, with the tool's own lines:

::

    OPEN  electrical   7 of 13 items passed, 192 s
            fail slew/func/SS: 106 pins over; worst u_regfile/_12461_/B1 0.365 ns (at most 0.32), u_regfile/_12463_/B1 0.3648 ns (at most 0.32)
            fail slew/func/TT: 8 pins over; worst u_regfile/_17023_/B 0.3251 ns (at most 0.32), u_regfile/_17030_/B 0.325 ns (at most 0.32)
            fail slew/func/FF: 23 pins over; worst u_regfile/_17023_/B 0.3423 ns (at most 0.32), u_regfile/_17030_/B 0.3423 ns (at most 0.32)
            (the same three in shift mode)
    FAIL  lvs          6 of 7 items passed, 384 s
            fail shorts: 1 shorts: VDD to u_regfile/g_entry[29].gated_clk
    FAIL  routing      4 of 7 items passed, 1194 s
            fail rules/Short/M3: 1 in routing/violations.txt: VDD and u_regfile/g_entry[29].gated_clk at 99.701 31.050 um
            fail shorts: 1 shorts: VDD to u_regfile/g_entry[29].gated_clk on M3 at 99.701 31.050 um
            fail pending/rules/Metal_Spacing/M3: nothing fails under the pending row nprach:routing:rules/Metal_Spacing/M3: remove the row

The short is one of the router's three markers of run route-4. Sign-off's checker finds only this one of the three.

The pins over the slew limit sit on constant nets of the register file. A scratch session on ``6_final.odb`` with the functional SDC found the worst, ``u_regfile/_12461_/B1``, on net ``u_regfile/_05587_``, driven by an AND5x2 that case analysis holds at 0, with 33 loads. The repair before detailed routing (run grt-5) sizes and splits only the constant nets that global route estimates put over the limit, and this one stood under it until extraction. The fix, not yet made, is to split every constant net with many loads, or to give the constant nets a slew margin, in that repair.

The pending list was then written again: the slack and clocks rows and the M3 spacing row were removed, the six electrical rows carry the new figures, and the short has one row each under routing and lvs. A second whole run on the same database, ``signoff run signoff/nprach.toml -D variant=base -j 12 --out build/signoff/nprach-2``, read that list and ended in 18 minutes with:

::

    OPEN  electrical   7 of 13 items passed, 129 s
    OPEN  lvs          6 of 7 items passed, 254 s
    OPEN  routing      4 of 6 items passed, 1037 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN nprach (not signed off): 26 passed; open: routing, lvs, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

From ``report.json`` of the recording run:

==================================  ==========================================================
Figure                              Value
==================================  ==========================================================
Placed cells, cell area             65,557; 9,102.1 µm² (SRAMs 8,426.9 µm²)
Utilization (sign-off's count)      52.7% of the 33,592.3 µm² core
Setup slack, func, SS / TT / FF     +20.0 / +156.6 / +213.9 ps
Hold slack, func, SS / TT / FF      +3.9 / +4.2 / +3.0 ps
Setup slack, shift, SS              +627.9 ps
Clock latency and skew, ``clk``     313.1 ps mean arrival at SS, skew 100.5 ps
Registers at ports                  24.7 ps from the mean clock arrival (limit 5% of the period or 30 ps)
Clock pin slew at TT                55.7 ps (limit 60 ps)
Power                               63.8 mW over the bench's workload (SRAMs 43.0 mW)
Static drop                         1.51% (10.6 mV), limit 2%
drc                                 0 markers on 76 of the die's 378 windows (39,671 markers in 17 rules that stock blocks break too, not judged)
Router's checker                    1 marker (the M3 short)
Wire length                         511,650 µm, 719,729 vias, none above M7 (M7 7,148 µm)
Lines, branches, mutants            99.5%, 99.3%, 93.3% (control 95.0%)
==================================  ==========================================================

=====================================  ==============  ==============
Figure                                 signoff-1       signoff-2
=====================================  ==============  ==============
Setup WNS, func, SS                    −16.1 ps        +20.0 ps
Hold WNS, func, FF                     −9.2 ps         +3.0 ps
Pins over the slew limit at SS         587             106
Worst slew on those pins               868 ps          365 ps
Clock pin slew at TT                   66.5 ps         55.7 ps
Markers of sign-off's router checker   1 (spacing)     1 (short)
=====================================  ==============  ==============

Not run or not judged: drc covers 76 of 378 windows; equiv and rtl compare with ``scan_en = 0`` only, and rtl rests 4 of 28,309 compare points in the butterfly lanes on 20,000 random cycles; the SRAM's power and timing are its Liberty view's and the specification's estimate.

The project's own checks
------------------------

From the same ``make signoff``, which then exited with status 1 because the recording run read FAIL:

* ``scripts/scan_flush.sh`` on the routed netlist: ``scan: every chain flushed its pattern`` over 16 chains (15 of 574 or 575 flops on ``clk``, one of 313 on ``pclk``); its self-test caught a wrong length of chain 3 (23 mismatches).
* ``scripts/reset_xcheck.sh`` on the RTL and on the routed netlist: ``no unknown control output after reset``.
* ``scripts/block_report.tcl``: 65,557 cells, utilization 52.2%, SLVT 1.5% (975 cells, limit 25%), register file 1,397.6 µm² (10,867 cells), read slack +346.4 ps setup and +13.6 ps hold, write-back +129.0 ps setup and +9.8 ps hold; ``clk`` insertion delay at SS mean 335.9 ps, from 280.6 to 391.9 ps (spread 111.3 ps) over 8,617 register clock pins; ``pclk`` mean 167.3 ps, spread 5.2 ps.
* ``scripts/check_floorplan.tcl`` on the routed database: ``check_floorplan: 59 passed, 0 failed``.
* ``make picture`` wrote ``runs/layout.png`` from this database.
* Views: every view written and ``views check passed``; ``make views-check-fail`` failed both broken copies, as it must. The models' clock-to-output for ``fh_out_data[0]``: SS 451.9 ps, TT 335.1 ps, FF 267.4 ps.
