Whole sign-off of the ECO's variant (signoff-4)
===============================================

``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` at commit add3de9 in the release build folder, which held the frozen RTL's synthesis, floorplan and placement from run signoff-3 and the stages from the clock tree on from runs cts-5, grt-7, route-6 and eco-5. No stage was rebuilt: every stage key matched. ``RELEASE_VARIANT`` defaults to ``eco`` from this commit, and ``signoff/pending`` is empty.

Verdict
-------

::

    PASS  slack        36 of 36 items passed, 153 s
    PASS  clocks       16 of 16 items passed, 485 s
    PASS  routing      6 of 6 items passed, 693 s
    PASS  ir           2 of 2 items passed, 711 s
    PASS  drc          3 of 3 items passed, 785 s
    PASS  gatesim      20 of 20 items passed, 1012 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nprach: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check of the run passed. The run printed these notes: the SRAM's timing views are typical only; the drc deck ran on 76 of the die's 378 windows, with the SRAMs as black boxes and 38,630 markers in 17 rules that stock blocks break too left unjudged; the drop is static with ideal supplies at the M9 pins; rtl compared only with ``scan_en`` = 0, and 4 of 28,309 compare points rest on 20,000 random cycles; three mutants survive (reasons in bench-2).

Figures
-------

================================  ========================  ========================
Figure                            signoff-3 (route-5)       signoff-4 (eco-5)
================================  ========================  ========================
Setup WNS at SS, TT, FF           +23.2, +172.0, +219.6 ps  +25.7, +166.8, +217.0 ps
Hold WNS at SS, TT, FF            +1.3, +1.4, −3.3 ps       +11.2, +12.0, +5.4 ps
Hold endpoints failing at FF      2 of 18,761               0
Clock skew (sign-off)             116.3 ps                  104.2 ps
Registers at ports from the mean  22.0 ps                   35.2 ps (limit 44.45)
Clock pin slew at TT              48.8 ps                   48.4 ps
Worst Liberty slew at SS          299.1 ps                  316.2 ps (limit 320)
Static drop, VSS and VDD          1.51%, 1.31%              1.50%, 1.31%
Power over the workload (TT)      63.9 mW                   63.8 mW
Wire length                       512,856 µm                503,767 µm
Cells (block report)              65,828                    65,908
Utilization (block report)        52.4%                     52.3%
SLVT share                        1.8%                      1.3%
================================  ========================  ========================

The project's own checks in the same ``make signoff``: ``scripts/scan_flush.sh`` flushed all 16 chains on the variant's netlist and its self-test caught the wrong length of chain 3; ``scripts/reset_xcheck.sh`` found no unknown control output on the RTL or on the netlist; the floorplan check passed 59 items; the block report:

::

    cells                     65908
    utilization               52.3 % (cells and SRAMs over a 33592.3 um2 core)
    SLVT share                1.3 % (886 cells, limit 25 %)
    register file area        1399.4 um2 (10880 cells)
    register file read        setup 394.6 ps, hold 11.5 ps
    register file write-back  setup 152.6 ps, hold 9.2 ps
    clk   insertion delay at the slow corner: mean 330.5 ps, min 260.9 ps, max 380.2 ps, spread 119.3 ps over 8617 register clock pins
    pclk  insertion delay at the slow corner: mean 164.6 ps, min 161.8 ps, max 167.4 ps, spread 5.6 ps over 313 register clock pins

Weaknesses that stay
--------------------

* The worst Liberty slew, 316.2 ps at SS on ``u_regfile/_20908_/A``, lies 3.8 ps under the limit of 320 ps, and the registers at ports lie 35.2 ps from the mean clock arrival against 44.45 ps: both closer to their limits than in signoff-3.
* Hold at FF passes by 5.4 ps, on an SRAM write-data input, and the ECO's own margin was 5 ps.
* This release folder was not rebuilt from an empty build folder after the tree change; signoff-3's rebuild covers synthesis to placement, whose inputs did not change since.
