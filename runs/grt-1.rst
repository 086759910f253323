Clock tree and global route on the prefix adder (grt-1)
=======================================================

This run took the RTL of commit 25a95f5 (prefix adders in the hop buffer) through placement, the clock tree and global routing on 8 threads. The figures come from ``build/flow/stages.txt`` and the repair log of global routing.

::

    stage   setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps overflow cells cell_area_um2 util_pct slvt_pct
    place          -31.0      -1889.5       -13.4     -5509.7        -  60800        8609.4     49.4      1.8
    cts            -24.3       -521.7         5.2         0.0        -  72969        9611.3     52.3      1.6

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          4473129        992253           22.18%             0 /  0 /  0

    repair_timing after global routing, iteration 1170: WNS -74.819 ps, TNS -99546.8 ps,
    worst endpoint g_cell[2].u_hop_buffer.merged_q[66]

The block report on the tree (``make block-report BLOCK_STAGE=cts``) gave:

::

    SLVT share                1.8 % (1250 cells, limit 25 %)
    register file area        1747.3 um2 (14593 cells)
    register file read        setup 331.9 ps, hold 10.4 ps
    register file write-back  setup 186.2 ps, hold 10.8 ps
    clk   insertion delay at the slow corner: mean 350.2 ps, min 288.8 ps, max 388.7 ps, spread 99.9 ps
    pclk  insertion delay at the slow corner: mean 190.3 ps, min 187.4 ps, max 204.3 ps, spread 16.9 ps

Diagnosis
---------

Global routing has no overflow and uses 22% of the resources, so congestion is not the problem. The failing endpoints are all ``merged_q`` of the hop buffers: the prefix adder removed the ripple, but the SRAM's output delay (240 ps derated) and the routed wires from its pins, which spread over the 84 µm west edge of the macro, still leave the add, the saturation and the merge about 75 ps short. Timing repair ran 1,170 iterations without moving the WNS, so the run was stopped before detailed routing.

Fix
---

Commit 5f0454b (``Give the hop buffer's accumulation a cycle of its own``) registers the read word and forms the sum in a cycle of its own. A beat now takes five cycles, which changes the input rate of one cell only. The bench still reports 56 cycles a candidate, and 64.19 over the whole window.

=============  ==========  ==========  ==========
Figure         place-2     place-3     grt-1
=============  ==========  ==========  ==========
Setup WNS      −67.4 ps    −31.0 ps    −74.8 ps
Setup TNS      −7.4 ns     −1.9 ns     −99.5 ns
Hold WNS       not run     −13.4 ps    5.2 ps at the tree
Overflow       —           —           0
=============  ==========  ==========  ==========
