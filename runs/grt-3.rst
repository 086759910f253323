Clock slew after global route (grt-3)
======================================

Run grt-3 took commit 2930174 (the frozen RTL, constants pushed across the kept hierarchy, chain ends moved after the tree, register leaves limited to 20 µm) through the clock tree and global routing on 8 threads:

::

    stage   setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps overflow drc   cells cell_area_um2 util_pct slvt_pct time_s
    place            0.2          0.0       -13.3     -6081.5        -     -   57335        8259.5     48.4      0.0    107
    cts              0.1          0.0         7.4         0.0        -     -   63953        8946.6     50.4      0.2    210
    grt              0.1          0.0         7.7         0.0        0     -   64681        9001.8     50.5      0.3    576

The register file came to 1,394 µm² (10,838 cells) against 1,915 µm² (18,488 cells) in cts-2. After the tree, the chain ends of chains 1, 5, 10, 11 and 14 were moved to flops within 12 ps of the mean arrival, and the tail of chain 14 stayed, because its path to ``scan_out[14]`` shares a buffer with functional loads.

Clock pin slew
--------------

The sign-off holds register clock pins to 60 ps of slew at TT. A session with the TT libraries and global-route parasitics measured:

::

    cts-2 tree (50 um leaves, the builder's choice):  9033 clock pins, worst 105.5 ps, 14 over 60 ps
    grt-3 tree (20 um leaves, clusters of 30 sinks):  9022 clock pins, worst 110.4 ps, 136 over 60 ps

Most of the slow pins sit on the leaves of gated branches (the report FIFO entries, the hop buffers' beat clocks, the fronthaul stages) or directly on a trunk net (``u_core_reset_sync.meta_q`` on ``clknet_3_4__leaf_clk_regs``, 16 loads over 60 µm). The route guides of the clock nets hold 22,000 µm on M2 and M3 against 14,400 µm on M4 to M7, although the global router was given M4 to M7 for clocks. The router applies the clock layers only to clock nets that drive no register (``isNonLeafClock`` in its source), so every leaf net is routed in the signal range, where M2 and M3 have about twice the resistance of M4 and M5 (46 and 36 against 20 and 19 Ω/µm in the platform's estimate).

Two ways to move the leaves up were tried on a copy and failed. The router's CUGR mode (``-use_cugr``) routed in 10 s with 4,718 overflows and then stopped timing repair (RSZ-0074). Rerouting the 787 leaf nets incrementally with the signal range narrowed to M4 to M7 rerouted nothing (``GRT-0009 rerouting 0 nets``), because neither reconnecting a driver nor moving it marks a net for the incremental router.

The 20 µm limit was taken out again (commit 7c7dc6b). The clock slew at TT is listed as a miss until the leaves route on M4 and above.

Detailed routing of this database on 8 threads reached 25,561 violations after the first pass, then 5,479, 4,360 and 763 after the first three optimization iterations (about 75 minutes with other runs beside it, 24 GB). It was stopped there, because CI's floorplan check found the starting utilization at 46.75% against 48% (the outline still came from the trial synthesis), and the outline was fixed again at RTL freeze (run route-1).
