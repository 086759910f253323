Release run from an empty build folder (signoff-3)
==================================================

``make signoff SIGNOFF_ARGS="--record -j 14"`` ran at commit 7573dcc in a fresh clone whose ``build/`` linked to an empty folder, with ``NUM_CORES`` at its default of 14. It rebuilt the block from the RTL and ran the whole ``signoff run signoff/nprach.toml -D variant=base --record -j 14``, the project's own checks and the hand-off views, in 11,432 s (3 h 11 min). The stages, from ``build/flow/times.txt``:

==============================  ========
Stage                           Time
==============================  ========
Synthesis                       136 s
Floorplan                       140 s
Global placement                544 s
Resize, detailed placement      100 s
Clock tree                      226 s
Global route and repair         2,025 s (run grt-6)
Detailed route and fill         6,247 s (run route-5)
Extraction, reports and GDS     224 s
==============================  ========

The recording run wrote ``runs/signoff.csv`` and read the pending list of run signoff-2. Its last line:

::

    SIGNOFF FAIL nprach (not signed off): 24 passed; failed: routing, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing, lvs and electrical failed only on their pending rows, since nothing fails under them any more: the six Liberty slew rows and the three rows of route-4's M3 short (``nothing fails under the pending row ...: remove the row``). The new miss, with the tool's own line:

::

    FAIL  slack        34 of 36 items passed, 127 s
            fail hold/func/FF: -0.003325 ns (at least 0), u_arbiter.window_count[8]$_SDFFE_PN0P_/QN to u_apb_regs.counters_held_q[8]$_DFFE_PP_/D; 2 of 18761 endpoints miss, by 0.00365 ns in all
            fail hold/shift/FF: (the same)

The second endpoint is ``fh_in_data[252]`` to ``u_fh_stage_0.out_data[252]$_DFF_P_/D`` at −0.3 ps. Run route-5 gives the flow's view of both and what was read of the cause.

The pending list was then written again: the nine old rows were removed and the two hold rows added. A second whole run on the same database, ``signoff run signoff/nprach.toml -D variant=base -j 10 --out build/signoff/nprach-2``, read that list. Its last lines:

::

    OPEN  slack        34 of 36 items passed, 161 s
    PASS  routing      6 of 6 items passed, 1455 s
    PASS  drc          3 of 3 items passed, 1630 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN nprach (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

It took 30 min 26 s, longer than the recording run, because the ECO of the next section and the views shared the machine with it. The record check compared its figures with ``runs/signoff.csv`` and passed.

With the new pending list committed (d16356b), ``make signoff SIGNOFF_ARGS="--record -j 14"`` ran once more in the same build folder. No stage ran again, since no input of any stage had changed in content. The recording run ended with:

::

    OPEN  slack        34 of 36 items passed
    SIGNOFF OPEN nprach (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv`` again with the same figures, byte for byte, and ``make picture`` wrote the same ``runs/layout.png``. The own checks and the views passed as below, and ``make signoff`` exited with status 0 after 19 min 51 s.

Figures
-------

From ``report.json`` of the recording run:

==================================  ==========================================================
Figure                              Value
==================================  ==========================================================
Placed cells, cell area             65,828; 9,159.7 µm² (SRAMs 8,426.9 µm²)
Utilization (sign-off's count)      52.9% of the 33,592.3 µm² core
Setup slack, func, SS / TT / FF     +23.2 / +172.0 / +219.6 ps
Hold slack, func, SS / TT / FF      +1.3 / +1.4 / −3.3 ps
Setup slack, shift, SS              +602.0 ps
Clock latency and skew, ``clk``     313.5 ps mean arrival at SS, skew 116.3 ps
Registers at ports                  22.0 ps from the mean clock arrival (limit 5% of the period or 30 ps)
Clock pin slew at TT                48.8 ps (limit 60 ps)
Liberty slew and capacitance        no pin over; worst slew 299.1 ps at SS (limit 320 ps), worst load 22.6 fF (limit 23.04 fF)
Power                               63.9 mW over the bench's workload (SRAMs 43.0 mW)
Static drop                         1.51% (10.6 mV) on VSS, 1.31% on VDD, limit 2%
drc                                 0 markers on 76 of the die's 378 windows (39,156 markers in 17 rules that stock blocks break too, not judged)
Router's checker, lvs               no violation, no short, no open
Wire length                         512,856 µm, 719,569 vias, none above M7 (M7 7,469 µm)
Lines, branches, mutants            99.5%, 99.3%, 93.3% (control 95.0%)
==================================  ==========================================================

=====================================  ==============  ==============
Figure                                 signoff-2       signoff-3
=====================================  ==============  ==============
Setup WNS, func, SS                    +20.0 ps        +23.2 ps
Hold WNS, func, FF                     +3.0 ps         −3.3 ps
Pins over the slew limit at SS         106             0
Worst slew on any pin at SS            365 ps          299 ps
Clock pin slew at TT                   55.7 ps         48.8 ps
Clock skew, ``clk``                    100.5 ps        116.3 ps
Markers of sign-off's router checker   1 (short)       0
=====================================  ==============  ==============

Not run or not judged: drc covers 76 of 378 windows; equiv and rtl compare with ``scan_en = 0`` only, and rtl rests 4 of 28,309 compare points in the butterfly lanes on 20,000 random cycles; the SRAM's power and timing are its Liberty view's and the specification's estimate; sign-off's router checker holds nets with a non-default rule to the LEF's spacing, not to that rule's.

The project's own checks
------------------------

From the same ``make signoff``, which then exited with status 2 because the recording run read FAIL:

* ``scripts/scan_flush.sh`` on the routed netlist: ``scan: every chain flushed its pattern`` over 16 chains (15 of 574 or 575 flops on ``clk``, one on ``pclk``); its self-test caught a wrong length of chain 3.
* ``scripts/reset_xcheck.sh`` on the RTL and on the routed netlist: ``no unknown control output after reset``.
* ``scripts/block_report.tcl``: 65,828 cells, utilization 52.4%, SLVT 1.8% (1,156 cells, limit 25%), register file 1,399.8 µm² (10,884 cells), read slack +383.6 ps setup and +14.0 ps hold, write-back +137.8 ps setup and +9.2 ps hold; ``clk`` insertion delay at SS mean 336.3 ps, from 280.7 to 407.6 ps (spread 126.9 ps) over 8,617 register clock pins; ``pclk`` mean 166.2 ps, spread 5.6 ps.
* ``scripts/check_floorplan.tcl`` on the routed database: ``check_floorplan: 59 passed, 0 failed``.
* ``make picture`` wrote ``runs/layout.png`` from this database.
* Views: every view written and ``views check passed``; ``make views-check-fail`` failed both broken copies, as it must. The views' own timing of the functional SDC: setup +23.2 ps, hold +1.3 ps (slow corner session).
