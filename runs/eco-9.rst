ECO routing in processes of their own (eco-9)
=============================================

Run eco-9 ran the timing ECO on the routed base of signoff-6 (the clone of c3a9895 and its build folder) with ``flow/eco.tcl`` split as commit 717ec9f has it: ``flow/eco.tcl`` repairs, legalizes, unroutes the touched nets, routes them again globally and writes ``5_eco_grt.odb``; ``flow/eco_route.tcl`` then routes it in a process of its own, and after DRT-1231 writes ``5_eco_retry.odb`` with the named nets unrouted for the next attempt in a new process. It ran as one round (``make eco-run ECO_VARIANT=ecotest NUM_CORES=14``, with the files copied into the clone, before the second round was added), on 14 threads with no other flow run on the machine.

Cause of signoff-6's stop
-------------------------

The logs of signoff-6 and eco-7 show the cause. In each, the first routing attempt reached 523 (signoff-6) or 380 (eco-7) markers at 30% of its first iteration and then stopped with DRT-1231. The second attempt, in the same OpenROAD process, printed those 523 or 380 markers already at 10% of its first iteration, before it had routed anything, and ended with exactly that count after every marker it found itself was cleared (2,168, 614, 546, 523, 523 and so on in signoff-6). The router kept the stopped call's markers into the next call, and could not clear them, since no wire of the new call belongs to them.

Result
------

======================================  ==============================================
Step                                    eco-9
======================================  ==============================================
Repairs (as in signoff-6)               70 cells: 62 BUFx2 for hold, 8 for slew
Nets rerouted                           404 touched, 334 with wires, 264 of them for
                                        wires over new cells
Attempt 1                               0, 0, 523 markers at 10, 20, 30%; DRT-1231 on
                                        ``u_detector.power_first_q[30]/SE`` at 40%
Attempt 2, new process                  that net unrouted; 1,645, 91, 23, 2, 2, 0
                                        violations; 0 after antenna check
Time                                    eco 456 s, routing 999 s, final 66 s
Peak memory, router                     26.2 GB
======================================  ==============================================

Timing of the result (``flow/eco_report.tcl`` on its extraction, and ``signoff run signoff/nprach.toml -D variant=ecotest --only timing``, which ended SIGNOFF PARTIAL with its 8 checks passed):

=====================================  =============================  ====================
Figure                                 ECO before its reroute         Extracted (sign-off)
=====================================  =============================  ====================
Setup WNS at SS, functional            +42.6 ps                       +42.8 ps
Hold WNS at FF, both modes             +12.1 and +11.7 ps             +4.4 ps (+4.5 ps)
Worst Liberty slew                     no pin over 272 ps (15%)       271.9 ps at SS,
                                                                      268.6 ps at FF
=====================================  =============================  ====================

Hold at FF fell short of the 10 ps target. The worst endpoint, ``u_apb_regs.threshold_q[10]/D`` from the input ``apb_wdata[10]``, had +12.5 ps on the base and +4.4 ps after the ECO, although the ECO changed nothing on its path. The port net ``apb_wdata[10]`` (114 µm from the port to its input buffer) kept every wire: read from both databases, its wire points are the same. Its extracted capacitance still fell from 20.0 to 15.4 fF, and its delay to the input buffer by 7.7 ps, so the wires beside it changed. On the base its neighbour ``apb_wdata[11]`` ran 0.5 µm from it on M4 for 58 µm; the ECO gave that net the hold buffer ``hold13427`` at (105.5, 26.2) µm, and it now runs away from ``apb_wdata[10]``. That neighbour's move is the likely cause of the lost coupling; the coupling to each neighbour was not read. The ECO times every net whose pins did not change by the base's extraction, so it cannot see such a change. Of the 30 worst hold endpoints at FF on ``clk``, all read +12.0 ps or more; only this ``pclk`` path fell under 10 ps.

Decision
--------

Commit 717ec9f keeps the routing in processes of its own and runs the ECO in two rounds: the first from the routed base into the variant ``eco_1``, the second from ``eco_1``'s own extraction into ``eco``, so that the second round times every net as the first round's reroute left it. Run eco-10 tries the second round on eco-9's result.

Second round (eco-10)
---------------------

Run eco-10 ran the second round alone on eco-9's result (``make eco-second ECO_VARIANT=ecotest2 NUM_CORES=14`` in the same clone with commit 717ec9f's ``eco.mk``, ``flow/eco.tcl`` and ``flow/eco_route.tcl`` copied in, and eco-9's variant linked as ``ecotest2_1``), at the lowest priority but one, beside the first stages of run signoff-7.

======================================  ==============================================
Step                                    eco-10
======================================  ==============================================
Before the round (eco-9's extraction)   hold at FF +4.4 ps in both modes
Repairs                                 2 BUFx2 for hold; hold at FF +12.0 ps before
                                        the reroute
Nets rerouted                           13 touched, 11 with wires, 9 of them for wires
                                        over new cells
Attempt 1                               183, 9, 5, 0 violations; no DRT-1231
Extracted                               setup at SS +42.8 ps; hold at FF +12.1 ps
                                        (functional) and +12.2 ps (shift); no pin over
                                        the slew limit less 15%
Time                                    eco 385 s, routing 770 s, final 79 s
======================================  ==============================================

The second round repaired what the first round's reroute had moved and left hold at FF above the 10 ps target on the flow's extraction. The figures of sign-off come from run signoff-7, which runs both rounds from an empty build folder.
