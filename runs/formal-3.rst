Register file tie at one to three lanes, formal (formal-3)
==========================================================

Run formal-1 proved release 1.1's tie equal to the frozen RTL of commit 07304d3, with the sequencer of the rule proof and the equivalence both at two lanes. Release 1.1 applies the tie at every lane count, which is wrong at one and three lanes (run lanes-1). ``eco/eco1/tie_formal.patch`` reworks the proof in ECO 1's sources so that it covers each lane count against the mended top (``LANE0_UPPER_EVEN = (LANES == 2)``). The patch also lets ``nprach.v`` differ from release 1.1 in the check of ECO 1's own proofs (``tests/formal/eco1/sources.sh``).

``regfile_tie.sh`` now takes the repository root and an output folder. It takes ``nprach.v`` of 07304d3 with ``git show`` and checks that 07304d3's ``rtl/`` holds the same files as the copy. For each lane count, gold is the copy's ``rtl/`` with the frozen ``nprach.v`` and gate is the copy's ``rtl/``, and the run stops unless ``nprach.v`` is the only file that differs. Every SBY and Yosys run has a time-out of 1,800 s, and a time-out, an ERROR or UNKNOWN, a stop before ``equiv_status`` or zero ``$equiv`` cells fails the check.

Rule
----

The rule says that lane 0 never writes with bit 0 of its upper address set. The tasks of formal-1 are kept. Three bounded tasks are new: ``lanes_1``, ``lanes_2`` and ``lanes_3`` build the unit with the sequencer at that lane count, hold the reset for its four cycles, allow one ``transform_start`` after it (the ingress never restarts a running transform) and check the rule from cycle 6 to a depth of 110 steps, which reaches lane 0's first odd upper write at one lane.

=======  ============  ======================================================  ========================================
Task     Engine        Check                                                   Result
=======  ============  ======================================================  ========================================
rule     abc pdr       rule from the fifth edge, two lanes, unbounded          PASS
reach    smtbmc z3     a lane 0 write after the reset, two lanes               reached at step 65
early    smtbmc z3     rule from cycle 4                                       FAIL at step 7, as expected
lane_1   smtbmc z3     rule on lane 1 at two lanes                             FAIL at step 9, as expected
lanes_1  smtbmc yices  rule in one transform, one lane                         FAIL at step 99, as expected
lanes_2  smtbmc yices  rule in one transform, two lanes                        PASS to step 110
lanes_3  smtbmc yices  rule in one transform, three lanes                      FAIL at step 79, as expected
=======  ============  ======================================================  ========================================

At one lane the first counterexample writes an odd upper entry from schedule cycle 17 in cycle 50, and at three lanes from schedule cycle 7 in cycle 40. ``lanes_2`` is the control: the same harness passes at two lanes, so the failures come from the lane count. ``smtbmc z3`` took 437 s on ``lanes_1`` against 10 s for yices, and ``abc bmc3`` found the failure but SBY ended it as ERROR, so the new tasks use yices.

Equivalence
-----------

At two lanes the frozen top gets the rule at the register file, as in formal-1. At one and three lanes it gets no rule, because the mended top passes the address unchanged there. ``regfile_tie.ys`` reads both tops at the lane count through ``read_slang -G LANES=N``.

=====  ==========================  ==================================  ===========================================
Lanes  Gold                        Copy's top                          Release 1.1's top (``eco1-formal-tie-fail``)
=====  ==========================  ==================================  ===========================================
1      frozen top                  PASS, 10,479 of 10,479 cells, 59 s  FAIL, 1,072 unproven, 222 s
2      frozen top with the rule    PASS, 12,857 of 12,857 cells, 58 s  tie to 1: FAIL, 1,007 unproven, 287 s
3      frozen top                  PASS, 15,175 of 15,175 cells, 74 s  FAIL, 1,072 unproven, 430 s
=====  ==========================  ==================================  ===========================================

The two-lane counts equal formal-1's. ``make eco1-formal-tie-fail`` passes only if all three wrong tops fail with unproven cells.

Runs
----

The figures above come from the runs that wrote the patch, under ``nice -n 19`` on one thread beside release run signoff-10, with the first form of the mend (a constant function that gives the same condition). The targets were run again on the final form at commit 8fc11c1:

==============================  ======  ==============================================================
Target                          Time    Result
==============================  ======  ==============================================================
``make eco1-formal``            7 s     12 of 12 proofs pass
``make eco1-formal-fail``       14 s    20 of 20 runs end as expected
``make eco1-formal-tie``        252 s   every rule task as expected; equivalence PASS at 1, 2 and 3
                                        lanes (51, 68 and 92 s), with the cell counts above
``make eco1-formal-tie-fail``   815 s   FAIL with 1,072, 1,007 and 1,072 unproven cells at 1, 2 and 3
                                        lanes (197, 222 and 396 s)
==============================  ======  ==============================================================

Each check was also seen to fail on a bad input: a copy of the script with a time-out of 3 s stopped on the SBY run and on the Yosys run, and the new ``sources.sh`` fails with ``loader.v`` changed as well. Release 1.1's ``sources.sh`` fails on the mended copy, as it must.

Not covered
-----------

* At one and three lanes the equivalence is close to trivial, because the mended top elaborates to the frozen wiring there. The wrong-input runs show that the check tells the two tops apart.
* ``lanes_2`` is bounded at 110 steps. The unbounded result at two lanes is the ``rule`` task, with formal-1's gap before the fifth edge.
* The proofs of the hop buffers' driver rules (``tests/formal/driver_rules.sv``) and of the window end (``tests/formal/transform_rules.sv``) instantiate the sequencer at two lanes, and ``transform_rules.sby`` has a depth that fits the two-lane cadence. They hold for the block as built and were not made lane-independent.
* Schedule facts from the model alone: at one lane 32 of lane 0's 80 upper entries are odd, at three lanes 9 of 29. With the unconditional tie applied to the model's table, its cadence check fails at one and three lanes and passes at two. No cycle writes one entry twice at any count.
* ``eco1-formal-tie`` needs the repository's history (``git show 07304d3``), and CI does not run it.
