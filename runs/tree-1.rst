Clock spread and hold buffers of release 1.0 (tree-1)
=====================================================

Release 1.0 (run signoff-5) spreads the ``clk`` insertion delay over 119.3 ps and carries 6,254 hold buffers. This run finds which sinks are early and late, and why the scan hops and the SRAM inputs need so many hold buffers. OpenROAD sessions on one thread read the variant ``eco`` of the release build folder (``6_final.odb`` with its extraction, the flow's slow and fast corners, ``set_propagated_clock``), and short Python scripts read its netlist ``6_final.v`` and the chain order ``scan_chains_tree.txt``. No stage was rebuilt. Arrivals are the latest rising arrivals at SS, as ``scripts/block_report.tcl`` takes them.

Early and late sinks
--------------------

The 8,611 ``clk`` flops arrive between 270.0 and 380.2 ps (mean 330.5 ps). The SRAM clock pins arrive between 260.9 and 315.1 ps, so the block report's spread of 119.3 ps runs from an SRAM pin (SRAM 5) to a flop. The flops alone spread over 110.2 ps. Grouped by the clock gate nearest each flop:

==========================================  =====  =========  ===============  ==============
Flops behind                                Flops  Mean (ps)  Range (ps)       Buffer levels
==========================================  =====  =========  ===============  ==============
detector gate b                             180    280.3      274.9 to 285.9   5
detector gates e and c                      250    302.4      298.3 to 307.8   6
fronthaul stage 1 gate                      256    305.3      301.9 to 311.5   6
report FIFO entry gates (16)                800    319.0      292.5 to 343.0   6 to 7
hop buffer read gates (6)                   768    321.9      271.0 to 350.2   5 to 7
hop buffer merge gates (6)                  768    328.4      274.3 to 369.1   5 to 7
hop buffer beat gates (6)                   366    329.6      270.0 to 371.8   5 to 7
lane operand, rotate, result gates          542    328.2      317.1 to 347.2   7
no gate                                     2,643  334.0      316.5 to 370.1   9
detector slot gates (16)                    208    337.3      308.9 to 354.8   6 to 8
lane product gates (2)                      339    339.6      320.0 to 380.2   7
fronthaul stage 0 gate                      256    348.0      344.6 to 357.2   7
register file entry gates (32)              1,024  353.7      344.9 to 362.0   8
==========================================  =====  =========  ===============  ==============

The builder treats each clock gate as one sink of the top tree, and builds a tree of its own below the gate. It balances those gated branches against the ungated leaves only roughly, so the level at which a gate hangs decides its flops' arrival. The early flops are all gated: hop buffer 4's three gates (means 274.7, 276.1 and 279.0 ps), detector gate b, hop buffer 5's read gate and fronthaul stage 1. Their gates hang from the third or fourth level of the ``clk`` tree, with two or three buffers below the gate. The late ones are the 32 register file gates, whose flops sit eight levels down, a few ungated leaves at the ends of the die (368 to 370 ps) and single leaves of the lane product gates (380.2 ps) and of hop buffer 0's merge gate (369.1 ps). No ungated flop is early. The SRAM clocks follow their hop buffers' registers, 25 ps ahead of their mean, so SRAMs 4 and 5 land at 261 ps because hop buffer 4's and 5's gates are early. The port registers that run margins-1 found far from the mean (the tails of chains 13 and 14 in hop buffer 5, and fronthaul stage 1's outputs) are on these early gates.

Hold buffers
------------

Each hold buffer was followed forward through other hold buffers and logic to the first register or SRAM pin. By name (``hold`` and a number) the netlist holds 6,201 at the top level:

=============================================  =====
Hold buffers of the netlist, by what they fix  Count
=============================================  =====
Scan inputs alone                              3,149
Scan input and functional D on one path        273
SRAM write data (``wd_in``)                    1,807
Functional D inputs                            971
Clock gate enable                              1
=============================================  =====

The release README gave 452 ahead of SRAM write data. That count took only the buffers next to the pins; the write data reaches ``wd_in`` through a NOR2 with the beat's write enable, and most buffers stand ahead of that gate.

Scan hops
---------

The stitch after global placement orders each chain by location only: up the west half of its strip and down the east half, sorted by y alone. Consecutive flops therefore often hang on different leaf buffers of the tree. A scan hop has no logic: the QN of one flop drives SI of the next. At FF that is about 28 ps of clock-to-output against the SI hold, the 8 ps hold uncertainty, the repair's 10 ps margin, and, between different leaves, the skew between them and the 5% derate on the clock branches below their common point. Within one leaf the common path reaches the leaf buffer, so the derate cancels and the skew is about a picosecond.

==============================  ======  ===================  =============
Hops (8,908 in 16 chains)       Hops    With a buffer        Buffers
==============================  ======  ===================  =============
Within one leaf                 3,324   214 (6%)             214
Between leaves                  5,584   2,705 (48%)          4,221
==============================  ======  ===================  =============

Buffers here count every buffer on a hop, the placement's repair buffers included (3,706 hold buffers and 729 others). Hops between leaves whose capture flop arrives 10 ps or more after the launching one carry a buffer almost always (651 of 701). Ordering each chain by clock leaf after the tree is built, with the leaves in the strip's order, leaves only about one hop between leaves for each leaf (926 leaves in the ``clk`` tree).

SRAM write data
---------------

The SRAM view asks for 50 ps of hold at ``wd_in``. The write data is launched by the hop buffer's merge registers, which drive nothing else, through one NOR2. The SRAM clock was meant to lead its hop buffer's registers by 25 ps, measured on the mean of all of them, so against the merge registers alone it often had no lead, and hold repair put two to three buffers ahead of each of the 768 pins. A lead on the merge registers of about 40 ps at SS (about 20 ps at FF) covers the hold without buffers. The SRAM clock cannot move much earlier, because the address, enable and write inputs have little setup slack (5.8 to 44.8 ps at the tree of run cts-6, 10% derate on the SRAM included). The merge registers can move later, because their write data has over 200 ps of setup slack and their D inputs come from the long accumulator path.

Not checked
-----------

* The hop counts and hold buffer counts come from the netlist and the chain order with scripts of this run, not from a tool's report. A hold buffer that serves several endpoints is counted once, by the first endpoint found.
* Arrivals are the slow corner's. The fast corner's arrivals were read only on single paths.
* Why the builder hangs some gates higher than others was not traced in its code.
