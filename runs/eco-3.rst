Hold ECO on the release run's routed base (eco-3)
=================================================

``make eco NUM_CORES=8`` ran at commit 7573dcc on the routed base of run route-5 (``6_final.odb`` and its extraction), into the variant ``eco``, with the default margins of 5 ps for setup and hold. It shared the machine with the second sign-off run of signoff-3 and with a CI trial on 6 threads (run ci-11).

Repairs
-------

The clock leaf script found nothing to do (``Typical corner: 9028 clock pins, slowest 48.8 ps, 0 nets with a pin over 50.0 ps``). The ECO's own report (``5_eco.rpt``, ps; columns setup WNS, TNS, hold WNS, TNS):

::

    before                 func  slow      23.2         0.0      -0.0         0.0
    before                 func  fast     219.2         0.0      -3.3        -4.4
    before                 func  failing endpoints: 0 setup, 2 hold. Pins over the slew limit: 0, over the capacitance limit: 0
    func repair            func  fast     219.2         0.0       5.0         0.0
    second func repair     func  fast     219.2         0.0       5.0         0.0
    Cells added: 22, resized: 0, threshold voltage swapped: 0, moved: 0, removed: 0
      added 22 BUFx2_ASAP7_75t_L
    Nets touched: 44, of which 22 had wires

The ECO reads the extraction as sign-off does: −3.3 ps at FF on the same two endpoints (sign-off: 3.65 ps in all, the ECO 4.4 ps). Its hold repair at a 5 ps margin inserted 22 buffers and closed both modes by its own timing, setup unchanged.

Detailed routing
----------------

=========  ==========  ==============
Iteration  Violations  Elapsed
=========  ==========  ==============
0          562         19 min 38
1          522         17 min 18
2          734 at 40%  stopped
=========  ==========  ==============

The markers were metal spacing on M1 (164 after both iterations) and M2 (352, then 351), with 17 shorts after iteration 0 and 1 after iteration 1: the router repaired the shorts and none of the spacing markers. Each iteration visits the whole block and costs as much as one of route-5's, and iteration 2 was at 734 violations when it was stopped by hand, 19 minutes in, so that the landing could keep within the session. The variant ``eco`` was therefore not extracted, streamed or signed off, and the release stays the base. Where the M1 and M2 markers lie, and whether the 22 new buffers cause them, was not read; 515 fixed markers for 22 buffers suggests that the buffers' own shapes, or what legalization put beside them, conflict, not the routes.

Change proposed, not yet made: since hold at FF lost 15.1 ps from the global route estimates to the extraction in route-5 (7.0 ps in route-4), raise the repair before detailed routing's hold margin at FF from 10 ps to 20 ps, and judge it at global route and in one whole run, rather than repair hold on the routed block.
