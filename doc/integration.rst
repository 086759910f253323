Tuolumne-NPRACH integration notes
=================================

``nprach`` is a hard macro of 263.304 by 133.92 µm with its supply pins on M9 and its signal pins on the die edge. Signals inside it route on M1 to M7, and M8 and M9 carry only its power grid. This page tells you how to place it, supply it, clock it and time it at the top. The ports and their behaviour are in Tuolumne-NPRACH interface, and the floorplan and clocking are derived in Tuolumne-NPRACH specification.

Views
-----

``make views`` writes the hand-off views into ``build/views`` from the routed block, and checks them.

============================  ==============================================================================
File                          Contents
============================  ==============================================================================
``nprach.gds``                Layout, standard cells and SRAMs merged
``nprach.lef``                Abstract: outline, signal pins, VDD and VSS on M9, obstructions on M1 to M9
``nprach.v``                  Netlist without physical-only cells
``nprach_pg.v``               The same netlist with VDD and VSS connections
``nprach.spef``               Parasitics extracted from the routed block
``nprach_func.sdc``           Functional constraints, as the sign-off reads them on the routed block
``nprach_shift.sdc``          Scan shift constraints
``nprach_ss.lib``             Timing model at SS, 0.63 V, 100 C
``nprach_tt.lib``             Timing model at TT, 0.70 V
``nprach_ff.lib``             Timing model at FF, 0.77 V
``nprach_scan_chains.txt``    Order of every scan chain after the clock tree
============================  ==============================================================================

Each timing model is written in an OpenROAD session that loads only its own corner, because with several corners loaded the fast model takes the slow clock-to-output delays. The models come from the functional constraints without driving cells and derates. A driving cell on the clock port would add its delay to every arc, and the derate would be counted twice once the top applies its own. The SRAMs have a typical timing view only, so every arc through an SRAM is an estimate.

Placement and pins
------------------

Place the macro in the orientation R0. The SRAM band lies along the north edge, and the pins are grouped by interface:

==================================  ========  ======  ==================================================
Ports                               Edge      Layer   Position
==================================  ========  ======  ==================================================
``tone_*``                          north     M5      Above the middle SRAM channel
``fh_in_*``                         west      M6      Within the SRAM band
``fh_out_*``                        east      M6      Within the SRAM band
``apb_*``, ``pclk``, ``presetn``    south     M5      4% to 30% of the width from the west corner
``scan_en``, ``scan_in``            south     M5      30% to 46%
``clk``, ``rst_n``                  south     M5      Within 3 µm of the centre
``scan_out``                        south     M5      54% to 66%
``report_*``                        south     M5      66% to 96%
==================================  ========  ======  ==================================================

The fronthaul bus crosses the block from west to east through two register stages. The constraints give the logic outside 356 ps of the period on each side, counted from the mean clock arrival, so place the neighbours that drive and receive the bus close to those edges.

Power
-----

VDD and VSS are straps on M9, 1.6 µm wide, one pair every 40 µm. Connect every strap from your grid above. The block's own grid runs from the M1 and M2 rails through M5 to M8 straps up to M9, with M7 straps every 20 µm for each net over the SRAMs. The static drop inside the block, fed over all its M9 pins, is part of the 2% budget of the specification, so leave the rest of the budget to the top.

Clocks and resets
-----------------

``clk`` runs at 889 ps and ``pclk`` at 10 ns, and the two are asynchronous. Each drives its own tree inside the block, and the SRAM clocks hang on the register tree. Port budgets count from the mean clock arrival at the registers, so the top must deliver the clock to each port register at the insertion delay that the timing models give. A top tree balanced to the clock pin alone would see that delay as skew at every port path.

``rst_n`` and ``presetn`` are asynchronous inputs, and each enters a two-flop synchronizer in its own domain. Either can be asserted at any time. Keep each low for at least four cycles of its own clock with the clock running.

Scan
----

Every flop is a scan flop with its test enable on ``scan_en``, and every clock gate passes its clock while ``scan_en`` is high. The flow stitches 16 chains: chains 0 to 14 hold ``clk`` flops and chain 15 holds ``pclk`` flops. Shift at up to 100 MHz on both clocks with ``scan_en`` high. Each flop shifts its scan input into an inverted output, so a chain of n flops inverts the pattern n times. ``nprach_scan_chains.txt`` lists the order of every chain. Hold ``scan_en`` low in functional operation.

Sign-off state
--------------

The views in ``build/views`` come from the released variant: the timing ECO's variant (``eco``) of the routed base of run route-6, on which the whole sign-off passed every check with an empty pending list (run signoff-4). Hold passes at every corner in both modes, +5.4 ps at worst at FF on an SRAM write-data input, so the functional SDC's minimum input delays stand as written. The registers at ports stand within 35.2 ps of the mean clock arrival at SS (sign-off allows 5% of the period, 44.45 ps), so the top should balance its tree to the insertion delay that the timing models give rather than to the clock pin. The static drop inside the block is 1.50%.

The README gives each target against its measured figure and run, and ``signoff/pending`` lists every check that the last whole sign-off run failed, with its figure and cause. Figures on SRAM paths are estimates, because the SRAM has a typical timing view only.
