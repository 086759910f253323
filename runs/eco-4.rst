ECO reroute markers on the tree's nets (eco-4 and a router trial)
==================================================================

eco-4
-----

``make eco NUM_CORES=14`` at commit f7aa2e4 on route-6's base. The ECO now also reroutes the nets whose M1 or M2 wires cross a new, resized or moved cell, on the guess that run eco-3's fixed markers came from new buffers legalized under the base's wires.

::

    Nets with M1 or M2 wires over new, resized or moved cells added for rerouting: 36
    Cells added: 12, resized: 0, threshold voltage swapped: 0, moved: 0, removed: 0
      added 12 BUFx2_ASAP7_75t_L
    Nets touched: 60, of which 48 had wires

The first iteration ended with 548 violations, much as eco-3's 562:

::

    Viol/Layer          M1     M2     V2     M3     M4
    Metal Spacing      178    333      0      1      0
    Short                0     12      2     11      1

So the guess did not explain the markers. The run was stopped in its second iteration.

Router trial with nothing changed
---------------------------------

A scratch script read route-6's ``6_final.odb``, removed the fillers as the ECO does, and ran ``detailed_route`` with the base's arguments and ``-droute_end_iter 0`` on 14 threads, with no cell and no wire changed. Its first iteration ended with 511 violations, all on M1 (178) and M2 (333), and every marker names a clock tree net: 449 against VDD or VSS, for example

::

    violation type: Metal Spacing
        srcs: net:clknet_0_u_regfile\/g_entry\[12\].gated_clk net:VSS
        bbox = (89.0100, 26.4330) - (89.0460, 26.4510) on Layer M1

The markers are a few tens of nm across, in pairs on M1 and M2 at one point: a tree net's via to a cell pin beside a supply rail. Read back from the database, each tree net carries the tree builder's non-default rule of double spacing, and the router judges its existing vias by it. The base's own route left no marker there, and sign-off's DRC deck passed route-5's layout with the same tree.

Fix
---

``flow/eco.tcl`` takes the non-default rules off every net before the ECO routes (106 nets). The base's wires keep the spacing that the rule gave them. A tree net that the ECO routes again gets the default rules, as the short stubs do before global routing (run grt-6). Run eco-5 carried this fix.
