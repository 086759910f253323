M5 straps at twice the pitch, a routing trial (pdn-1)
=====================================================

Route-2 left its last violations on the M3 landing pads of the grid's via stacks from the M2 rails to the M5 straps. This trial asked how much of the detailed router's work those stacks make. It ran the flow of commit df310e0 in a scratch worktree with one change, ``flow/pdn.tcl`` laying the M5 straps at a pitch of 10.8 µm in place of 5.4 µm (the platform's own grid uses 5.4), which halves the via stacks. Synthesis was copied from the main build, and every later stage ran on 8 threads with ``make final``. The trial was stopped for the session's landing in the detailed route's fourth iteration, and the change is not committed.

Figures from the stage report against route-1, which differs only in the grid:

=======  =========================  =========================
Stage    M5 at 5.4 µm (route-1)     M5 at 10.8 µm (pdn-1)
=======  =========================  =========================
place    +0.8 ps, hold −13.1 ps     +4.3 ps, hold −13.1 ps
cts      −0.5 ps, hold +8.9 ps      0.0 ps, hold +7.7 ps
grt      −1.3 ps, hold −7.8 ps      −6.8 ps, hold +0.4 ps
=======  =========================  =========================

Global routing had no overflow in either, and took 546 s against 771 s. Its capacities rose by 1.9% on M3, 0.7% on M4 and 2.3% on M5, and the usage by layer stayed within half a point. The detailed router's log against route-2's:

=========  ==========================  ==========================
Iteration  route-2 (M5 at 5.4 µm)      pdn-1 (M5 at 10.8 µm)
=========  ==========================  ==========================
0          25,686 in 20 min 5 s        24,529 in 17 min 43 s
1          5,258 in 28 min 40 s        4,418 in 28 min 58 s
2          4,446 in 20 min 50 s        3,583 in 19 min 59 s
=========  ==========================  ==========================

The grid at 10.8 µm gives 4.5%, 16% and 19% fewer violations after the first three iterations, in about the same time. Whether it shortens the tail in the register file, where route-2 spent most of its time, the trial did not reach. It would also raise the drop along the M2 rails, and no drop figure exists yet, because the sign-off's power and drop checks need a routed database. The trial therefore does not change the grid. Route-2's last violations are left to the bounded route and the ECO.
