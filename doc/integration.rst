Tuolumne-NPRACH integration notes
=================================

``nprach`` is a hard macro of 263.304 by 133.92 µm with its supply pins on M9 and its signal pins on the die edge. Signals inside it route on M1 to M7, and M8 and M9 carry only its power grid. This page tells you how to place it, supply it, clock it and time it at the top. The ports and their behaviour are in Tuolumne-NPRACH interface, and the floorplan and clocking are derived in Tuolumne-NPRACH specification.

Views
-----

``make views`` writes the hand-off views into ``build/views`` from the released layout and checks them. From release 1.2 that layout is ECO 1's variant, which patches release 1.1's layout, the timing ECO's variant of the routed block (``make views RELEASE_VARIANT=eco`` writes release 1.1's). Release 1.3's views were written by run views-6, in the release run signoff-11. Release 1.2's views were written by run views-5, in the release run signoff-10. Release 1.1's views were written by run views-3, in the release run signoff-9, from the layout that it built and signed off. Run views-2 had written views of signoff-7's layout, which release 1.1 no longer is. Release 1.0's views were written by run views-1 from the layout of run signoff-5.

============================  ==============================================================================
File                          Contents
============================  ==============================================================================
``nprach.gds``                Layout, standard cells and SRAMs merged
``nprach.lef``                Abstract: outline, signal pins, VDD and VSS on M9, obstructions on M1 to M9
``nprach.v``                  Netlist without physical-only cells
``nprach_pg.v``               The same netlist with VDD and VSS connections
``nprach_ss.spef``            Parasitics of sign-off's slow corner (maximum RC), as sign-off extracted them
``nprach_tt.spef``            Parasitics of sign-off's typical corner
``nprach_ff.spef``            Parasitics of sign-off's fast corner (minimum RC)
``nprach_func.sdc``           Functional constraints, as the sign-off reads them on the routed block
``nprach_shift.sdc``          Scan shift constraints
``nprach_ss.lib``             Timing model at SS, 0.63 V, 100 C, from ``nprach_ss.spef``
``nprach_tt.lib``             Timing model at TT, 0.70 V, from ``nprach_tt.spef``
``nprach_ff.lib``             Timing model at FF, 0.77 V, from ``nprach_ff.spef``
``nprach_scan_chains.txt``    Order of every scan chain after the clock tree
============================  ==============================================================================

Time the block at SS with ``nprach_ss.spef`` and at FF with ``nprach_ff.spef``. The kit ships one set of extraction rules, so sign-off extracts the three corners with the same rules and the three files hold the same values. They are kept as separate files so that your scripts name the corner they read. In release 1.0 the models written from these files in run views-1 equalled, value for value, those that run signoff-5 wrote from the flow's own extraction. Release 1.1's clock-to-output from ``clk`` to ``fh_out_data[0]`` at the smallest load reads 451.2 ps at SS, 327.4 ps at TT and 256.7 ps at FF (run views-3), against 435.0, 322.0 and 256.9 ps in release 1.0.

Release 1.3 mends the register file tie at one and three lanes and changes nothing at two lanes, at which the block is built. Its views, written by run views-6, equal release 1.2's byte for byte apart from the dates that the GDS writer puts in each structure and the SPEF writer in its header, so a top built on release 1.2's views needs no change. Take them again only to keep the release with the views.

Release 1.2 changes no port, pin or timing budget, so the block's place at the top stays as it is. Take again the GDS, both netlists, the three SPEF files, the three timing models and both SDC files. The block has no register that gives its release, so keep the release with the views. Release 1.2's views were written by run views-5, in the release run signoff-10. Release 1.1's views were written again from the same build folder for the comparison, and they differ as follows:

==========================  ==============================================================================
Files                       Difference
==========================  ==============================================================================
``nprach.lef``              None
``nprach_scan_chains.txt``  None
``nprach.v``, ``_pg.v``     46 more cells (32 OR2x2, 8 OR4x1, 4 NOR2x1, 2 AND3x1) and their nets
``nprach_*.spef``           The new cells' nets, and the nets that the ECO routed again
``nprach_func.sdc``,        The same budgets. The register nearest the mean clock arrival, which names each
``nprach_shift.sdc``        budget's reference pin, is another one, because the new extraction moves the
                            mean by 0.06 ps
``nprach_*.lib``            Arc values move by at most 1.2 ps at SS, 0.8 ps at TT and 0.6 ps at FF (on
                            ``fh_out_valid``), and the area grows by 4.15 µm². ``clk`` to ``fh_out_data[0]``
                            at the smallest load reads 451.3, 327.4 and 256.8 ps at SS, TT and FF, against
                            451.2, 327.4 and 256.7 ps
==========================  ==============================================================================

Each timing model is written in an OpenROAD session that loads only its own corner, because with several corners loaded the fast model takes the slow clock-to-output delays. The models come from the functional constraints without driving cells and derates. A driving cell on the clock port would add its delay to every arc, and the derate would be counted twice once the top applies its own. Apply your own derates and port drivers at the top. The SRAMs have a typical timing view only, so every arc through an SRAM is an estimate.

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

Every flop is a scan flop with its test enable on ``scan_en``, and every clock gate passes its clock while ``scan_en`` is high. The flow stitches 16 chains: chains 0 to 14 hold ``clk`` flops and chain 15 holds ``pclk`` flops. From release 1.1 each chain follows the clock tree's leaves rather than the placement alone, so the order differs from release 1.0's and you must take it from this release's ``nprach_scan_chains.txt``. Shift at up to 100 MHz on both clocks with ``scan_en`` high. Each flop shifts its scan input into an inverted output, so a chain of n flops inverts the pattern n times. ``nprach_scan_chains.txt`` lists the order of every chain. Hold ``scan_en`` low in functional operation.

Sign-off state
--------------

Release 1.1 is the layout of run signoff-9: one ``make signoff`` from an empty build folder at commit db103d8, whose sign-off ended SIGNOFF PASS with an empty pending list, and in which every check of the project's own passed. The release bars passed on its build folder (run release-3). The README gives each target against its measured figure. Release 1.1 keeps the pins, the outline and the power grid of release 1.0, and changes the scan order (take it from this release's ``nprach_scan_chains.txt``) and the timing in the models.

==========================================  ==========================================================
Figure (run signoff-9)                      Value
==========================================  ==========================================================
Setup slack at SS, TT and FF                +41.0, +174.1 and +214.5 ps
Hold slack at SS, TT and FF                 +23.9, +19.1 and +12.1 ps
Registers at ports from the mean arrival    29.3 ps for ``clk`` against 44.45 ps, 14.7 ps for ``pclk``
                                            against 500 ps, at SS
Clock insertion delay at SS, ``clk``        mean 340.1 ps, from 304.1 to 386.0 ps
Clock insertion delay at SS, ``pclk``       mean 202.7 ps, from 194.4 to 218.9 ps
Register file cell area                     1,342.4 µm² (10,251 cells)
Register file read slack                    +390.2 ps setup, +21.8 ps hold
Register file write-back slack              +219.6 ps setup, +13.7 ps hold
Static drop inside the block                1.36% on VDD, 1.63% on VSS over the third transform
==========================================  ==========================================================

Hold passes at FF by 12.1 ps at worst. Flat timing of a block inside its top has read hold 4 to 6 ps worse than the block alone, and the block keeps 10 ps at FF for that, but time hold across the boundary flat, with ``nprach_pg.v`` and ``nprach_ff.spef``, before you rely on the timing model alone. The ``clk`` registers at ports lie within 29.3 ps of the mean clock arrival and the ``pclk`` registers within 14.7 ps, so balance your tree to the insertion delay that the timing models give rather than to the clock pin. Figures on SRAM paths are estimates, because the SRAM has a typical timing view only.

Release 1.0 (commit 1d214f7) was the layout of run signoff-5, and the README gives its figures beside release 1.1's. Its hold passed at FF by 5.4 ps at worst, on an SRAM write-data input, and its ``clk`` registers at ports lay within 35.2 ps of the mean. A top integrated with release 1.0's views must be timed again with release 1.1's.
