Hold ECO on route-6 (eco-5)
===========================

``make eco NUM_CORES=14`` at commit 6da3724 on route-6's base (``6_final.odb`` and its extraction), into the variant ``eco``, with the default margins of 5 ps for setup and hold. It took 776 s for the repairs and the route, and 230 s for the fill, extraction and GDS.

Repairs
-------

From ``5_eco.rpt`` (ps; columns setup WNS, TNS, hold WNS, TNS):

::

    before                 func  slow      25.8         0.0       3.4         0.0
    before                 func  fast     216.8         0.0      -2.4        -2.4
    before                 func  failing endpoints: 0 setup, 1 hold. Pins over the slew limit: 0, over the capacitance limit: 0
    second func repair     func  fast     216.8         0.0       5.3         0.0
    Nets with M1 or M2 wires over new, resized or moved cells added for rerouting: 36
    Cells added: 12, resized: 0, threshold voltage swapped: 0, moved: 0, removed: 0
      added 12 BUFx2_ASAP7_75t_L
    Non-default rules taken off 106 nets before routing
    Nets touched: 60, of which 48 had wires
    Detailed routing: 0 violations, the base 0

The clock leaf script found nothing to do. The router's violations after each iteration were 36, 5 and 0, in about 8 minutes in all, against 548 after the first iteration of run eco-4 without the fix.

Timing of the variant
---------------------

From ``6_eco_timing.rpt``, on the variant's own extraction:

::

    extracted              shift slow     656.4         0.0      28.0         0.0
    extracted              shift fast     775.5         0.0       6.7         0.0
    extracted              func  slow      25.7         0.0      10.8         0.0
    extracted              func  fast     216.9         0.0       5.3         0.0
    extracted              func  failing endpoints: 0 setup, 0 hold. Pins over the slew limit: 0, over the capacitance limit: 0

The clock leaves after the ECO: ``Typical corner: 9028 clock pins, slowest 48.4 ps, 0 nets with a pin over 50.0 ps``.

Sign-off's slack check on the variant (``signoff run signoff/nprach.toml -D variant=eco --only slack`` into a folder of its own) passed every timing item, setup +25.7 ps and hold +5.4 ps, and failed only the two pending rows of route-5's hold misses, which it asked to remove. The pending list was emptied, ``RELEASE_VARIANT`` now defaults to ``eco``, and the whole sign-off run judged the variant (run signoff-4).
