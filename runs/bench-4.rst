Bench on the register file tie (bench-4)
========================================

Commit 3414783 ties bit 0 of lane 0's upper write address low at the register file's port (run regfile-1). The testbench, its cases and its runs are held unchanged for release 1.1, so this run only shows that they still pass and that the mutant draw did not move. ``signoff run signoff/nprach.toml --only lock,design,bench,mutants,coverage -j 2`` ran on the working tree of that commit before it was committed.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  coverage     3 of 3 items passed, 119 s
    PASS  bench        14 of 14 items passed, 120 s
    PASS  mutants      2 of 2 items passed, 439 s
            note: survivor 15 (all): rtl/clock_gate.v:10: g_cell[0].u_hop_buffer.u_beat_gate.test_enable stuck at 1 at pin SE of g_cell[2].u_hop_buffer.u_read_gate.u_icg
            note: survivor 18 (all): rtl/hop_buffer.v:246: '~load_write' stuck at 1 in 'load_select & ~load_write', in the logic of g_cell[5].u_hop_buffer.load_read_q
            note: survivor 93 (control): rtl/hop_buffer.v:237: g_cell[0].u_hop_buffer.read_issued_q stuck at 1

==================================  ============  ============
Figure                              bench-2       bench-4
==================================  ============  ============
Mutants caught, all                 28 of 30      28 of 30
Mutants caught, control             19 of 20      19 of 20
Lines and branches covered          99.5%, 99.3%  99.5%, 99.3%
Cycles a candidate, whole window    56, 64.19     56, 64.19
==================================  ============  ============

The three survivors are the same mutants that run bench-3 proved equivalent to the RTL, so they need no new answer. The tie itself is proved equal to the frozen RTL in run formal-1. The bench runs on the RTL only here; the netlist of release 1.1 is simulated by sign-off's gatesim in the release run.
