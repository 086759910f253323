Second release run of release 1.1 (signoff-7)
==============================================

``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` from a fresh clone of commit 717ec9f, with ``build/`` linked to an empty folder under ``/var/cache``. The commit routes the timing ECO one attempt a process and runs it in two rounds (run eco-9). Run eco-10 (the second round alone, at the lowest priority but one) ran beside the first 20 minutes of this run; nothing else ran on the machine.

The run built the block from synthesis through both ECO rounds to GDS, in 7,749 s (2 h 9 min) of flow stages, and sign-off ended SIGNOFF PASS with 28 checks passed and the die-area goal held. Every stage up to the ECO repeated signoff-6 exactly: the same stage figures at placement, the tree and global route, and the same violation counts in every iteration of the detailed route (24,139, 3,860, 2,969, 145, 19, 7, 7, 0). The first ECO round repeated eco-9 (70 cells, DRT-1231 on ``u_detector.power_first_q[30]/SE`` in attempt 1, clean in attempt 2) and the second repeated eco-10 (2 hold buffers, clean in attempt 1).

``make signoff`` still exited 2, because one check of the project's own failed: the floorplan check passed 58 of 59 items and failed ``synchronizer stages`` on ``u_apb_regs.u_configured_sync``. Its first stage reaches the second through five hold buffers and then the inverter to D, and the check followed only one buffer from the first stage's output, so it found no second stage. The scan order was right: the check's own trace found that the first stage shifts into the second. The scan flush (16 of 16 chains, with its self-test), the four-state reset check on the RTL and on the netlist, the block report and the views check (with both broken copies failing) passed in the same run, and the hand-off views were written.

Commit 19d5e01 makes the check follow chains of buffers and inverters. On this run's layout it then passes 59 of 59 items. On a copy of that layout with the second stage's D moved to a new, undriven net, it fails ``synchronizer stages`` (58 passed, 1 failed), as it must. A release needs one clean run at one commit, so run signoff-8 rebuilt the block at commit 91a541b, which holds this fix and a comment change in ``eco.mk``. This run's figures are in signoff-8's record, which compares the two.

Stage times
-----------

==================  ===============  ===============
Stage, 14 threads   signoff-6        signoff-7
==================  ===============  ===============
synth               137 s            101 s
floorplan           117 s            123 s
global_place        645 s            588 s
place               126 s            104 s
cts                 269 s            216 s
grt                 1,730 s          1,424 s
route               3,248 s          2,871 s
final               122 s            77 s
eco, first round    stopped          348 + 892 + 75 s (repair, route, final)
eco, second round   not run          302 + 558 + 70 s
whole run           stopped          2 h 34 min 49 s, exit 2
==================  ===============  ===============

The largest process, the detailed router, peaked at 29.0 GB (``/usr/bin/time -v``).
