Detailed route and final stage of the frozen block, bounded at iteration 12 (route-3)
=====================================================================================

This run took the global-routed database of run grt-4 (the RTL frozen at 07304d3, flow of commit 7c7dc6b, unchanged since in content, so the stamps kept it) through detailed routing, fill, extraction, the final report and GDS with ``make final NUM_CORES=8`` at commit db5ed85. The detailed router ran with ``-droute_end_iter 12`` (``ROUTE_END_ITERATION``), the bound set after run route-2. It is the first routed database, GDS and extraction of the frozen design.

Iterations
----------

From the router's log (``[INFO DRT-0199] Number of violations``, and the ``DRT-0267`` time line that follows each iteration):

=========  ========================  ==========  =========  =========
Iteration  Kind                      Violations  Elapsed    CPU time
=========  ========================  ==========  =========  =========
0          optimization              25,686      19 min 35  2 h 29
1          optimization              5,258       26 min 22  3 h 23
2          optimization              4,446       20 min 34  2 h 35
3          optimization              679         16 min 5   1 h 35
4          optimization              224         13 min 4   39 min
5          optimization              122         9 min 23   15 min
6          optimization              108         10 min 26  13 min
7          optimization              92          9 min 11   10 min
8          guide tiles               49          23 min 44  24 min
9          guide tiles               30          16 min 13  17 min
10         guide tiles               3           11 min 26  11 min
11         guide tiles               3           3 min 17   3 min
12         stubborn tiles            2           20 min 39  2 h 30
=========  ========================  ==========  =========  =========

The counts equal route-2's iteration for iteration, so the router repeats exactly at 8 threads. ``-droute_end_iter 12`` runs iterations 0 to 12, thirteen in all, and not twelve as the Makefile's comment had it: the last, a stubborn-tiles iteration, took 20 min 39 s for one violation. The router took 3 h 20 min (peak 26.7 GB), the route stage 3 h 25 min (12,274 s) and the final stage about 15 minutes.

After the router, ``check_antennas`` found 0 net and 0 pin violations, so no antenna repair ran (the platform has no diode cell, GRT-0246).

The violations left
-------------------

The router's final report (``5_route_drc.rpt``):

::

    violation type: Metal Spacing
            srcs: net:VSS net:u_regfile/g_entry\[27\].gated_clk
            bbox = (99.5970, 31.8430) - (99.6120, 31.8770) on Layer M3
    violation type: Metal Spacing
            srcs: net:VSS net:u_regfile/g_entry\[20\].gated_clk
            bbox = (104.8860, 34.5430) - (104.9070, 34.5770) on Layer M3

Both are the M3 landing pads of VSS via stacks beside the register file's clock gates, as in route-2. The ECO (run eco-2) routes both nets again.

Timing of the routed base
-------------------------

``flow/stage_report.tcl`` on ``6_final.odb`` with its extraction for each corner (``build/flow/timing_route.txt``):

::

    Cells 65457 (SLVT 337, 0.5%), cell area 9087.7 um2, SRAM area 8426.9 um2, core 33592.3 um2, utilization 52.1%
    Setup WNS -16.1 ps, TNS -24.1 ps. Hold WNS -9.2 ps, TNS -18.0 ps.
      clk: 8617 registers, arrival 280.8 to 392.5 ps, mean 335.9 ps. 735 port registers, worst -25.4 ps from the mean
      slack   -16.1 ps   7 levels  u_fft_sequencer.pair_index[0]$_DFF_P_/QN -> u_regfile/g_entry[5].u_gate.u_icg/ENA
      slack    -3.9 ps  15 levels  g_cell[2].u_hop_buffer.word_q[101]$_DFF_P_/QN -> g_cell[2].u_hop_buffer.merged_q[77]$_DFF_P_/D
      slack    -9.2 ps   1 levels  u_tone_ingress.beat_data[8]$_DFF_P_/QN -> g_cell[2].u_hop_buffer.tones_q[8]$_DFF_P_/D
      slack    -6.1 ps   2 levels  fh_in_data[241] -> u_fh_stage_0.out_data[241]$_DFF_P_/D

Setup lost 14.8 ps against the global route's estimate (−1.3 ps), on the enable of a register file clock gate; the hold misses are the two that grt-4 already showed. The extraction also puts 599 pins over the Liberty slew limit (482 at global route), all on constant nets of the register file that the flow's repair skips. Both go to the ECO.

Drop in the flow's final report
-------------------------------

The final report's drop analysis (``6_report.log``, slow corner at 0.63 V, the flow's default activity, 156 mW in all):

::

    Average IR drop  : 1.03e-02 V
    Worstcase IR drop: 6.52e-02 V
    Percentage drop  : 10.34 %

A scratch session wrote the voltage of every cell pin at the same corner. Over 20 µm squares, the worst drop is 60 to 66 mV under butterfly lane 1 (x 40 to 80 µm, y 0 to 40 µm), about 50 mV under the register file and lane 0, and 2 to 10 mV at the east and west edges; 54,943 of 166,037 pins lie more than 12.6 mV (2%) down. The sign-off's own figure, at the typical corner with its own power, is in run signoff-1.
