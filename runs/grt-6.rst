Slew margins and short clock stubs in the global route (grt-6)
==============================================================

Stage ``make grt`` of the release run from an empty build folder (run signoff-3) at commit 7573dcc, from an empty build folder on 14 threads.

Cause
-----

Run signoff-2 found 106 pins over the Liberty slew limit of 320 ps at SS on route-4, which the global route estimates of grt-5 had put under it. Scratch sessions read each failing net twice, with global route estimates on grt-5's ``5_1_grt.odb`` and with the extraction on route-4's ``6_final.odb``:

======================  ==========================  ========  ===============  =====
Net                     Driver                      Loads     Estimate (ps)    Ratio
======================  ==========================  ========  ===============  =====
net7959                 BUFx2, ordinary             5         317.1            1.02
beat_data[35]           INVx2, ordinary             5         296.8            1.11
u_regfile/_05587_       AND5x2, held at 0           33        282.2            1.15
u_regfile/net8225       BUFx10, ordinary            80        277.6            1.16
net7718                 BUFx2, ordinary             3         282.6            1.17
net8622                 BUFx8, scan enable, held    73        221.2            1.45
net8647                 BUFx8, scan enable, held    79        214.4            1.49
======================  ==========================  ========  ===============  =====

The ratio is sign-off's slew over the estimate on the same pin. So the misses were not only constant nets: ordinary nets near the limit read up to 1.17 times their estimate, and the scan enable's nets, which case analysis holds constant in both modes, up to 1.49 times. On the extraction, net8622's driver switches in 158 ps and its far load in 321 ps: the wire's resistance dominates. The stock repair skips a constant net, and the hook's own repair acted only on nets over the limit by the estimates.

The detailed router's last markers in route-3 and route-4 all lay on the nets from a register file clock gate to its first tree buffer (``u_regfile/g_entry[20]``, ``[27]`` and ``[29].gated_clk``, 0.8 to 1.8 µm long) and on one root net beside them, against VDD or VSS vias. The tree builder gives each of those nets a non-default rule of double spacing, which on a stub of a micron buys nothing against coupling and leaves the router no room beside a supply via.

Fix
---

* ``post_grt.tcl`` runs ``repair_design -slew_margin 20`` in each repair round, and sizes up the driver of every constant net with a load over 65% of the limit (margin 35%), then splits the loads of such nets that still exceed it into groups of 12 or fewer. A net of 12 loads or fewer is never split again, so that later rounds cannot chain buffers.
* ``global_route.tcl`` drops the non-default rule from clock nets whose pins span under 5 µm (half perimeter) before global routing: 102 of the 208 nets with the rule.

A scratch trial of the slew repair on grt-5's global-routed block, before the run, inserted 82 buffers on 49 nets and sized 90 constant drivers; 12 constant nets stayed over 65% of the limit after one round, and the run's later rounds split them.

Result
------

From ``5_1_grt.log`` (global route estimates, ps; columns setup WNS, TNS, hold WNS, TNS):

::

    Clock rules: 102 nets spanning under 5.0 um lose the non-default rule, 106 keep it
    Clock leaves before repair: Typical corner: 9028 clock pins, slowest 106.8 ps, 4 nets with a pin over 50.0 ps
    before                 func  slow      -7.8       -67.5       5.8         0.0
    before                 func  fast     209.2         0.0      -1.9        -3.4
    before                 func  failing endpoints: 20 setup, 2 hold. Pins over the slew limit: 485, over the capacitance limit: 0
    [INFO RSZ-0038] Inserted 83 buffers in 52 nets.
    func: 107 constant nets over the slew limit less 35%, 107 drivers sized up
    func: 6 constant nets still over the slew limit less 35%, split over 28 buffers
    shift: 2 constant nets still over the slew limit less 35%, split over 16 buffers
    legalized 1            func  failing endpoints: 0 setup, 0 hold. Pins over the slew limit: 58, over the capacitance limit: 0
    shift: 9 constant nets still over the slew limit less 35%, split over 64 buffers
    legalized 2            func  slow      40.0         0.0      20.8         0.0
    legalized 2            func  fast     229.5         0.0       9.8         0.0
    legalized 2            func  failing endpoints: 0 setup, 0 hold. Pins over the slew limit: 0, over the capacitance limit: 0

======================  ===================  ===================
Figure                  grt-5                grt-6
======================  ===================  ===================
Setup WNS at SS         +40.1 ps             +40.0 ps
Hold WNS at FF          +10.0 ps             +9.8 ps
Pins over the slew      0                    0
Overflow                0                    0
Cells                   65,557               65,828
Utilization             52.2%                52.4%
SLVT share              1.5%                 1.8%
Stage time              1,327 s, 8 threads   2,025 s, 14 threads
======================  ===================  ===================

The synthesis, placement and clock tree stages of the same run gave the same figures as route-4's on 8 threads (placement +0.8 ps, tree −0.5 ps setup and +8.9 ps hold). Hold at FF ends 0.2 ps inside the 10 ps margin after the second legalization; the hook does not repair a third time.
