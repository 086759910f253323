Timing and clock leaf ECO on the routed base (eco-2)
====================================================

``make eco NUM_CORES=8`` ran at commit db5ed85 on the routed base of run route-3 (``6_final.odb`` and its extraction), into the variant ``eco``. It is the first run of the whole ECO on a routed database; run eco-1 had tried its steps up to legalization on a global-routed one.

Clock leaves at the typical corner
----------------------------------

``flow/clock_leaf_tt.tcl`` on the base's extraction, with the typical libraries alone:

::

    Typical corner: 9028 clock pins, slowest 66.5 ps, 6 nets with a pin over 50.0 ps
    clknet_3_0_0_g_cell[3].u_hop_buffer.beat_clk: slowest pin 50.4 ps, driver 29.2 um from its pins, moved with 0 dummy loads
    clknet_4_6_0_g_cell[4].u_hop_buffer.read_clk: slowest pin 53.4 ps, driver 6.3 um from its pins, BUFx12_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL: 49.9 ps
    clknet_4_13__leaf_g_lane[0].u_lane/product_clk: slowest pin 66.5 ps, driver 64.5 um from its pins, moved with 1 dummy loads
    clknet_3_6_0_g_lane[0].u_lane/result_clk: slowest pin 52.6 ps, driver 6.1 um from its pins, BUFx12_ASAP7_75t_L to BUFx16f_ASAP7_75t_L: 49.2 ps
    clknet_3_5__leaf_g_lane[0].u_lane/rotate_clk: slowest pin 64.5 ps, driver 42.7 um from its pins, moved with 0 dummy loads
    clknet_2_2__leaf_u_report_egress.g_entry[4].entry_clk: slowest pin 64.2 ps, driver 8.1 um from its pins, BUFx12_ASAP7_75t_L to BUFx24_ASAP7_75t_SL: 57.9 ps

The 66.5 ps equals sign-off's worst clock pin slew at TT (run signoff-1), on the same leaf. The script moved four cells (three leaf drivers and one dummy load) to the middle of their clock pins and sized three drivers. The report FIFO's leaf stays at 57.9 ps by the script's estimate even with BUFx24, above its 50 ps target and under the specification's 60 ps.

Repairs
-------

The ECO's own report (``5_eco.rpt``, times in ps; the extraction for every net, with placement estimates for the nets that each repair changed):

::

    stage                  mode  corner setup_wns   setup_tns  hold_wns    hold_tns
    before                 shift slow     625.7         0.0      27.0         0.0
    before                 shift fast     752.4         0.0       4.5         0.0
    before                 shift failing endpoints: 0 setup, 0 hold. Pins over the slew limit: 599, over the capacitance limit: 0
    before                 func  slow     -16.1       -24.1      -1.4        -1.4
    before                 func  fast     208.8         0.0      -9.2        -9.2
    before                 func  failing endpoints: 4 setup, 1 hold. Pins over the slew limit: 599, over the capacitance limit: 0
    func: 17 constant nets over the slew limit, 17 drivers sized up
    func: 3 constant nets still over the slew limit, split over 16 buffers
    func repair            func  slow       5.2         0.0       6.9         0.0
    func repair            func  fast     208.8         0.0       5.3         0.0
    func repair            func  failing endpoints: 0 setup, 0 hold. Pins over the slew limit: 0, over the capacitance limit: 0
    shift repair           shift slow     625.7         0.0      27.0         0.0
    shift repair           shift fast     752.4         0.0       5.3         0.0
    second func repair     func  slow       5.2         0.0       6.9         0.0
    second func repair     func  fast     208.8         0.0       5.3         0.0
    Nets of the base's routing violations added for rerouting: 2
    Cells added: 33, resized: 21, threshold voltage swapped: 6, moved: 23, removed: 0

The figures before the repairs equal sign-off's on the base (setup −16.06 ps at SS, hold −9.16 ps at FF), so the ECO's timing reads the extraction as sign-off does. Every setup, hold and slew miss of run signoff-1 was gone after the functional repair; the shift repair changed nothing. 111 nets were touched, of which 78 had wires, which the ECO removed before global routing them again.

Detailed routing
----------------

The router on the whole block kept the untouched nets' wires and began from them. Its first iterations, from the ECO's log:

=========  ==========  =========  =========
Iteration  Violations  Elapsed    CPU time
=========  ==========  =========  =========
0          3,395       18 min 17  2 h 17
1          1,015       17 min 14  2 h 10
=========  ==========  =========  =========

During iteration 2 the router stopped with ``[ERROR DRT-1231] Pin u_detector.power_even_q\[4\]$_DFF_P_/SI does not have access point``, on a net that the ECO had not touched. The ECO took that net's wires off (``DRT-1231 in attempt 1: wires taken off 1 nets``) and began the router again at iteration 0, 45 minutes into the run. That second attempt was stopped by hand in its pin access step, so that the sign-off record and CI could have the cores; at its pace it would have needed well over an hour more. The ECO wrote no database, GDS or timing after routing.

Diagnosis
---------

The ECO's detailed routing costs nearly what the base's first iterations cost (18 against 20 minutes for iteration 0), and its first iteration left 3,395 violations for 111 touched nets. The router's first iterations visit every tile of the block, not only those of the touched nets. Where the 3,395 markers lie was not read; the likely cause is that the cells which legalization moved, or which grew under a resize, now stand on pins and wires of untouched nets, but this is not confirmed. As it stands, the ECO cannot end within a session that also has to route the base.

Change proposed, not yet made: apply the repairs that the ECO proved here before detailed routing instead, in the flow's own stages, where moving and sizing cells costs no routing: the constant-net sizing and splitting that ``repair_design`` skips, the clock leaf moves and sizes at the typical corner, and setup and hold repair with the ECO's margins on the global-routed database. The ECO then keeps only what extraction alone reveals.
