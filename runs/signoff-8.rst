Third release run of release 1.1, killed (signoff-8)
=====================================================

``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` from a fresh clone of commit 91a541b, with ``build/`` linked to an empty folder under ``/var/cache``. The commit holds the two-round ECO of 717ec9f, the floorplan check's fix of 19d5e01 and a comment in ``eco.mk`` (run signoff-7). Its purpose was one run at one commit in which sign-off and every check of the project's own pass together.

Every stage through global route repeated signoff-7 exactly (the same stage figures at placement, the tree and global route). The detailed route then ran about 50% slower than signoff-7's for the same violation counts (CPU time of its first iteration 3 h 1 min against 2 h 27 min, with the machine otherwise idle), and after 46 min 40 s (1 h 29 min into the run), in its third iteration, the kernel's out-of-memory handler killed the router (28.6 GB resident). At that time the release bars, four drc runs and the whole-run power of record release-2 had been started beside it, on signoff-7's build folder, to save time at the end of the session; their processes took the memory that the router needed. ``make signoff`` exited 2.

What it leaves open: no single run at one commit has shown SIGNOFF PASS and every own check passing together for release 1.1. The run is to be repeated alone on the machine, at 91a541b or a later commit with the same stage inputs.

Stage times
-----------

==================  ===============  ===============
Stage, 14 threads   signoff-7        signoff-8
==================  ===============  ===============
synth               101 s            95 s
floorplan           123 s            113 s
global_place        588 s            515 s
place               104 s            90 s
cts                 216 s            183 s
grt                 1,424 s          1,405 s
route               2,871 s          killed after 2,800 s, in its third iteration
==================  ===============  ===============
