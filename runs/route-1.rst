Routed block of the frozen RTL (route-1: place-6, cts-4, grt-4)
===============================================================

This run took commit 7c7dc6b (the RTL frozen at 07304d3 and the outline fixed at 263.304 by 133.92 µm) from the floorplan to GDS on 8 threads, stage by stage with the Makefile's targets (``make place``, ``make grt``, ``make final``). Synthesis was the same as in grt-3. Figures from ``build/flow/stages.txt``:

::

    stage   setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps overflow drc   cells cell_area_um2 util_pct slvt_pct time_s
    place            0.8          0.0       -13.1     -5800.6        -     -   57401        8264.9     49.7      0.0    107
    cts             -0.5         -0.5         8.9         0.0        -     -   64369        9003.2     51.9      0.2    202
    grt             -1.3         -3.5        -7.8       -14.3        0     -   65457        9087.7     52.1      0.5    771

After the tree the chain ends of chains 10 to 14 were moved nearer the mean clock arrival, and the tails of chains 13 and 14 stayed, because their paths to the scan outputs share a buffer with functional loads. After global routing the worst port register lay 23.6 ps from the mean arrival at the slow corner (``g_cell[5].u_hop_buffer.word_q[1]``), against 42.5 ps in grt-2 and 44.0 ps in grt-3.

Two hold paths missed at the fast corner after global routing: ``u_tone_ingress.beat_data[8]`` to ``g_cell[2].u_hop_buffer.tones_q[8]`` (−7.8 ps) and ``fh_in_data[241]`` to ``u_fh_stage_0.out_data[241]`` (−6.5 ps). The worst setup path ran from ``g_cell[2].u_hop_buffer.read_high_q`` to the SRAM address (−1.3 ps, an estimate, because the SRAM has a typical view only).

The block report after the tree (``make block-report BLOCK_STAGE=cts``):

::

    SLVT share                0.2 % (137 cells, limit 25 %)
    register file area        1394.9 um2 (10855 cells)
    register file read        setup 411.2 ps, hold 11.8 ps
    register file write-back  setup 207.6 ps, hold 10.1 ps
    clk   insertion delay at the slow corner: mean 343.5 ps, min 282.6 ps, max 384.0 ps, spread 101.4 ps over 8617 register clock pins
    pclk  insertion delay at the slow corner: mean 186.4 ps, min 183.3 ps, max 189.5 ps, spread 6.2 ps over 313 register clock pins

With the tree builder's own clustering back, a session with the TT libraries and global-route parasitics found 12 of 9,022 clock pins above 60 ps (worst 71.1 ps at ``g_lane[0].u_lane/product_address_q[1]``), against 136 in grt-3. The leaves still route in the signal layers (run grt-3), so the clock pin slew stays a miss.

Detailed routing
----------------

::

    [INFO DRT-0199]   Number of violations = 25686.    first pass
    [INFO DRT-0199]   Number of violations = 5258.     optimization iteration 1
    [INFO DRT-0199]   Number of violations = 4446.     iteration 2
    [INFO DRT-0199]   Number of violations = 679.      iteration 3
    [INFO DRT-0199]   Number of violations = 224.      iteration 4
    [INFO DRT-0199]   Number of violations = 122.      iteration 5
    [INFO DRT-0199]   Number of violations = 108.      iteration 6
    [INFO DRT-0199]   Number of violations = 92.       iteration 7
    [INFO DRT-0199]   Number of violations = 49.       iteration 8 (guide tiles)

The first pass took 23 minutes and each optimization iteration 6 to 25 minutes at 22 to 27 GB. After iteration 6 the violations were local, mostly end-of-line keep-out, spacing and shorts on M2 and M3:

::

    Viol/Layer          M2     M3     V3     M4     V4     M5     M6
    CutSpcTbl            0      0      2      0      1      0      0
    EOL                  4      2      0      1      0      1      0
    Metal Spacing        6     11      0      6      0      3      2
    Recheck              6      3      0      0      0      0      0
    Short               15      2      0      0      0      0      0
    eolKeepOut          24     12      0      4      0      3      0

The eighth iteration, on guide tiles, took 29 minutes and left 49 violations, and the ninth was running when the session's work was committed, so this run has no routed database, GDS or sign-off run yet. The stage stamps keep the global-routed database, and ``make final`` starts again at detailed routing. Wire length by layer after iteration 6 (µm): M2 90,527, M3 158,750, M4 87,400, M5 60,360, M6 107,056, M7 7,140. M7 carries little, so raising the global-route adjustment on M2 and M3 may shorten the router's work, which was not tried.

Later iterations
----------------

The router went on after this record was written, until the machine stopped it. It left its violation reports after iterations 15, 20, 25 and 30 in the build folder: 2, 2, 1 and 1 violations, all M3 spacing between VSS and the gated clocks of register file entries 27 and 20. Run route-2 gives the diagnosis.
