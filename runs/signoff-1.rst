First whole sign-off of the routed block (signoff-1)
====================================================

``make signoff SIGNOFF_OUT=build/signoff-base SIGNOFF_ARGS="-j 6" NUM_CORES=6`` ran at commit db5ed85 on the routed base of run route-3 (``RELEASE_VARIANT=base``), beside the timing ECO of run eco-2 on 8 threads. The stamps held every flow stage, so it went straight to ``signoff run signoff/nprach.toml -D variant=base``, then the project's own checks and the hand-off views. That run had no ``--record``, so its ``record`` check stopped with ``runs/signoff.csv has no row for nprach``; ``signoff run signoff/nprach.toml -D variant=base --record -j 4`` then ran again on the same database, and wrote ``runs/signoff.csv``. Neither run had ``signoff/pending`` in place when it began. Both ran in the build folder of the earlier sessions, whose stages are keyed by the content of their inputs; ``make signoff`` from an empty build folder, which would take about four hours more for synthesis to routing, has not run.

Verdict
-------

The first run's last line:

::

    SIGNOFF FAIL nprach (not signed off): 24 passed; failed: routing, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The recording run's last line, with the ``record`` check now not applicable (``15 figures were written to runs/signoff.csv, not compared``):

::

    SIGNOFF FAIL nprach (not signed off): 24 passed; failed: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal the first run's. ``signoff/pending`` was written about a minute after the recording run began, and that run still reads FAIL; the likely reason is that it read the list at its start, which was not confirmed. ``signoff run --only slack,electrical`` with the list in place then gave ``OPEN`` for both checks, each failed item marked ``[open: ...]`` with its row; the clocks and routing rows follow the same form and were not run that way. A third whole run on the same database, ``signoff run signoff/nprach.toml -D variant=base -j 14`` with the list in place, ended in 20 minutes with:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN nprach (not signed off): 25 passed; open: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The checks that failed, with the tool's own lines:

::

    FAIL  electrical   7 of 13 items passed, 227 s
            fail slew/func/SS: 587 pins over; worst u_regfile/_11289_/A2 0.8679 ns (at most 0.32), u_regfile/_15097_/A3 0.8676 ns (at most 0.32)
            fail slew/func/TT: 405 pins over; worst u_regfile/_11289_/A2 0.7196 ns (at most 0.32), u_regfile/_15097_/A3 0.7193 ns (at most 0.32)
            fail slew/func/FF: 344 pins over; worst u_regfile/_11289_/A2 0.6675 ns (at most 0.32), u_regfile/_15097_/A3 0.6671 ns (at most 0.32)
            (the same three in shift mode)
    FAIL  slack        29 of 36 items passed, 231 s
            fail setup/func/SS: -0.01606 ns (at least 0), u_fft_sequencer.pair_index[0]$_DFF_P_/QN to u_regfile/g_entry[5].u_gate.u_icg/ENA; 4 of 18770 endpoints miss, by 0.02412 ns in all
            fail hold/func/SS: -0.001412 ns (at least 0), u_tone_ingress.beat_data[8]$_DFF_P_/QN to g_cell[2].u_hop_buffer.tones_q[8]$_DFF_P_/D; 1 of 18761 endpoints miss
            fail hold/func/TT: -0.004269 ns (at least 0), the same path
            fail hold/func/FF: -0.009158 ns (at least 0), the same path
            (the same three hold items in shift mode)
    FAIL  clocks       14 of 16 items passed, 772 s
            fail slew/func/TT: 66.515 ps (at most 60), g_lane[0].u_lane/product_address_q[1]$_DFF_P_/CLK; 17 of 8924 pins over
            fail slew/shift/TT: 66.515 ps (at most 60), g_lane[0].u_lane/product_address_q[1]$_DFF_P_/CLK; 17 of 8924 pins over
    FAIL  routing      5 of 6 items passed, 1650 s
            fail rules/Metal_Spacing/M3: 1 in routing/violations.txt: VSS and u_regfile/g_entry[27].gated_clk at 99.605 31.860 um

Each of these items now has its row in ``signoff/pending``, with its figure and the run that repairs it.

What passed
-----------

lock, placement, size, design, structure, grid, equiv, crossings, parasitics, corners, lvs, macros, power, coverage, constrained, exceptions, sdc, bench, ir, gatesim, drc, mutants, rtl and goals. Figures from ``report.json`` of the first run:

==================================  ==========================================================
Figure                              Value
==================================  ==========================================================
Placed cells, cell area             65,457; 9,087.7 µm² (SRAMs 8,426.9 µm²)
Utilization (sign-off's count)      52.7% of the 33,592.3 µm² core
Setup slack, func, SS / TT / FF     −16.1 / +152.1 / +208.2 ps
Hold slack, func, SS / TT / FF      −1.4 / −4.3 / −9.2 ps
Setup slack, shift, SS              +625.7 ps
Clock latency and skew, ``clk``     313.2 ps mean arrival at SS, skew 100.7 ps
Registers at ports                  24.2 ps from the mean clock arrival (limit 5% of the period or 30 ps)
Clock pin slew at TT                66.5 ps (limit 60 ps)
Power                               63.8 mW over the bench's workload (SRAMs 43.0 mW)
Static drop                         1.51% (10.6 mV), limit 2%
drc                                 0 markers on 76 of the die's 378 windows (39,392 markers in 17 rules that stock blocks break too, not judged)
Router's checker                    1 marker (M3 spacing)
Wire length                         511,246 µm, 718,320 vias, none above M7
Lines, branches, mutants            99.5%, 99.3%, 93.3% (control 90.0%)
==================================  ==========================================================

Notes the tool printed and that stand as open weaknesses: the mutants check passed with four survivors (a clock gate's test enable stuck at 1 in hop buffer 0, ``~load_write`` stuck at 1 in hop buffer 5, ``read_issued_q`` stuck at 1 in hop buffer 0, ``window_open`` stuck at 1 in tone ingress), which the bench does not yet kill; equiv and rtl compare with ``scan_en = 0`` only, and rtl rests 4 of 28,309 compare points in the butterfly lanes on 20,000 random cycles; drc ran on 76 of 378 windows; the SRAM's power and timing are its Liberty view's and the specification's estimate.

The project's own checks
------------------------

From the same ``make signoff``:

* ``scripts/scan_flush.sh`` on the routed netlist: ``scan: every chain flushed its pattern`` over 16 chains (15 of 574 or 575 flops on ``clk``, one of 313 on ``pclk``); its self-test caught a wrong length of chain 3 (23 mismatches).
* ``scripts/reset_xcheck.sh`` on the RTL and on the routed netlist: ``no unknown control output after reset``.
* ``scripts/block_report.tcl`` (``build/flow/block_report_route.txt``): 65,457 cells, utilization 52.1%, SLVT 0.5% (337 cells, limit 25%), register file 1,394.9 µm² (10,855 cells), read slack +347.6 ps setup and +10.7 ps hold, write-back +128.3 ps setup and +9.3 ps hold; ``clk`` insertion delay at SS mean 335.9 ps, from 280.8 to 392.5 ps (spread 111.7 ps) over 8,617 register clock pins; ``pclk`` mean 167.0 ps, spread 5.7 ps.
* ``scripts/check_floorplan.tcl`` stopped on the routed database: ``Error: check_floorplan.tcl, 297 Invalid method`` (``getShapes`` is no method of a wire in this OpenROAD). The signal-layer step now decodes each wire with ``odb::dbWireDecoder``. Run again by hand on the routed base: 59 passed, 0 failed (``signal layers: 0 signal nets above M7``). A scratch copy of the database with one wire of ``tone_ready`` on M8 made it fail: ``FAIL signal layers: 1 signal nets above M7``.
* ``make picture`` did not run inside ``make signoff`` after that stop; it ran by hand on the same database and wrote ``runs/layout.png``.
* Views: every view written and ``flow/views_check.tcl`` passed; ``make views-check-fail`` failed both broken copies, as it must. The models' clock-to-output for ``fh_out_data[0]``: SS 451.1 ps, TT 334.6 ps, FF 267.2 ps.

Not run: the ECO variant's sign-off (run eco-2 was still routing).
