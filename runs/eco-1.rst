Timing and clock leaf ECO, tried on the global-routed database (eco-1)
======================================================================

The ECO (``make eco``, ``flow/eco.tcl``) is meant for the routed base. No routed base existed (run route-2), so its steps up to the list of nets to reroute were run on the global-routed database of route-1 (commit 7c7dc6b's flow) in a scratch folder, on 4 threads, from a copy of ``flow/eco.tcl`` that wrote the database and stopped where the wires of the touched nets are removed. The extraction that the ECO reads was stood in for by the global-route estimate, written as a SPEF by ``estimate_parasitics -global_routing -spef_file`` (the slow corner's file for both corners), and the base's violation report by the router's report after iteration 10 of route-2. Detailed routing, fill, extraction and GDS of the ECO were not run.

Clock leaves at the typical corner
----------------------------------

``flow/clock_leaf_tt.tcl`` read the typical libraries alone, with global-route parasitics:

::

    Typical corner: 9028 clock pins, slowest 71.1 ps, 4 nets with a pin over 50.0 ps
    clknet_3_0_0_g_cell[3].u_hop_buffer.beat_clk: slowest pin 51.4 ps, driver 29.2 um from its pins, moved with 0 dummy loads
    clknet_4_13__leaf_g_lane[0].u_lane/product_clk: slowest pin 71.1 ps, driver 64.5 um from its pins, moved with 1 dummy loads
    clknet_3_5__leaf_g_lane[0].u_lane/rotate_clk: slowest pin 60.4 ps, driver 42.7 um from its pins, moved with 0 dummy loads
    clknet_2_2__leaf_u_report_egress.g_entry[4].entry_clk: slowest pin 60.0 ps, driver 8.1 um from its pins, BUFx12_ASAP7_75t_L to BUFx24_ASAP7_75t_SL: 54.2 ps
    Leaf drivers to move: 3, to size: 1

The worst leaf's buffer stood 64.5 µm from its nine registers, which the tree builder had placed by their clock gate. A first version of the script only sized drivers up; BUFx24 in SLVT took that net from 71.1 only to 67.1 ps, because the leaf wire runs on M2 and M3 and its resistance sets the slew. The script therefore moves a far driver to the middle of its clock pins, and sizes only drivers that already stand among them. How far the moves lower the slew shows only after the ECO's routing and extraction, which were not run.

Repairs
-------

The ECO's own report (times in ps):

::

    stage                  mode  corner setup_wns   setup_tns  hold_wns    hold_tns
    before                 func  slow       6.9         0.0       2.1         0.0
    before                 func  fast     225.0         0.0      -8.2        -8.5
    before                 func  failing endpoints: 0 setup, 2 hold. Pins over the slew limit: 482, over the capacitance limit: 0
    func: 13 constant nets over the slew limit, 13 drivers sized up
    func: 1 constant nets still over the slew limit, split over 8 buffers
    func repair            func  slow       6.9         0.0      18.4         0.0
    func repair            func  fast     225.0         0.0       8.6         0.0
    func repair            func  failing endpoints: 0 setup, 0 hold. Pins over the slew limit: 0, over the capacitance limit: 0
    shift repair           shift slow     633.4         0.0      30.6         0.0
    shift repair           shift fast     755.8         0.0       9.0         0.0
    second func repair     func  slow       6.9         0.0      18.4         0.0
    second func repair     func  fast     225.0         0.0       8.6         0.0
    Nets of the base's routing violations added for rerouting: 3
    Cells added: 11, resized: 14, threshold voltage swapped: 0, moved: 18, removed: 0

All 482 pins over the slew limit lay on 13 nets that a constant drives in the register file, which the flow's ``repair_design`` skips (``repair_design`` repaired no net here, and the count fell to zero with the constant nets' repairs alone). Twelve came under the limit with a stronger driver. The last, ``u_regfile/_04753_``, is the output of an AND gate with one input tied low, and feeds 86 pins; even AND2x6 left 55 of them between 324 and 414 ps against 320. The ECO gave its pins eight BUFx4 buffers in groups of up to 12 nearby pins. ``insert_buffer`` first crashed with signal 11 in ``odb::_dbBlock::makeNewName`` for a load inside the kept register file module; with ``-buffer_name`` and ``-net_name`` given it ran. Legalization moved 21 cells, 8.3 µm at most.

Two further faults were found and fixed in the script on the way: moving cells after the extraction was read stopped the first repair with ``[ERROR EST-0104] inconsistent parasitics state``, so the leaf list is now applied before any parasitics; and the legalization locked moved cells in place, so it now locks only cells whose master and location are both unchanged.
