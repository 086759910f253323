Detailed route of the moved tree (route-6)
==========================================

``make final NUM_CORES=14`` in the release build folder at commit 5481119, from the global-routed database of run grt-7 (record cts-5): detailed routing, fill, extraction, the final report and GDS of the base.

Detailed routing
----------------

Violations after each iteration (``5_2_route.log``):

::

    route-5:  25715 5377 4071 392 120 59 6 5 5 0
    route-6:  24170 4706 3511 194  75 55 8 7 7 0

The router took 1 h 20 min (4,802 s with the fill, against 6,247 s for route-5) and at most 28.9 GB. Wire length fell from 512,856 µm to 503,756 µm, 4,490 µm of it on M7.

Timing
------

``build/flow/timing_route.txt`` (``flow/stage_report.tcl`` on the flow's own extraction, read for each corner):

::

    Setup WNS 25.8 ps, TNS 0.0 ps. Hold WNS -3.1 ps, TNS -3.1 ps.
    clk: 8617 registers, arrival 260.8 to 380.2 ps, mean 330.5 ps. 735 port registers, worst -37.0 ps from the mean (g_cell[5].u_hop_buffer.word_q[1]$_DFF_P_)
    Worst hold endpoints (fast corner)
      slack    -3.1 ps   1 levels  scan_in[12] -> u_detector.square_even_imag_q[27]$_DFF_P_/SI
      slack     0.6 ps   2 levels  fh_in_data[235] -> u_fh_stage_0.out_data[235]$_DFF_P_/D

Register clock arrivals at SS spread over 119.4 ps, against 126.9 ps on route-5, and the mean fell from 336.3 ps to 330.5 ps. The worst port register lies 37.0 ps from the mean by the flow (route-5: 23.0 ps), within sign-off's limit of 44.45 ps.

Sign-off's slack and clocks checks on this base (``signoff run signoff/nprach.toml --only slack,clocks`` into a folder of its own):

::

    fail hold/func/FF: -0.001554 ns (at least 0), scan_in[12] to u_detector.square_even_imag_q[27]$_DFF_P_/SI; 1 of 18761 endpoints miss, by 0.001554 ns in all
    fail hold/func/TT: -0.001209 ns (at least 0), scan_in[12] to u_detector.square_even_imag_q[27]$_DFF_P_/SI; 1 of 18761 endpoints miss, by 0.001209 ns in all
    PASS  clocks       16 of 16 items passed, 425 s

The same endpoint failed in shift mode. Both of route-5's misses were gone (the arbiter path and ``fh_in_data[252]``), and the endpoints under 5 ps of hold at FF fell from 23 to 8, under 10 ps from 302 to 199. The one miss left is a scan input into the first flop of chain 12, whose capture clock comes through the detector's clock gate 10.8 ps after the reference register of the input delay. It went to the ECO (runs eco-4 and eco-5).
