Testbench cases at one and three lanes (lanes-1)
================================================

Release 1.1 ties bit 0 of lane 0's upper write-back address low at the register file's port at every lane count. Only the two-lane schedule gives lane 0 even upper entries alone. The one-lane schedule gives lane 0 every butterfly, odd upper entries included (stage 1: 1, 5, 9 and so on, stage 4: 1 to 15), and the three-lane schedule gives it the upper entries 3, 9, 15, 17, 19, 21 and 27. At one and three lanes each such write-back lands in the even entry below and overwrites it, so every transform is wrong there. The hardened block has two lanes, so its layout and views are not affected.

The mend, ``eco/eco1/tie_rtl.patch``, applies the tie only at two lanes (``LANE0_UPPER_EVEN = (LANES == 2)``). At two lanes the top elaborates as before. A first form derived the condition from the schedule table by a constant function, which needed ``fft_schedule.vh`` in the top. Sign-off's coverage on ECO 1's configuration then counted the top's copy of the schedule function, which nothing calls while the bench runs, and branch coverage fell to 82.8% (409 of 494). With the lane-count condition it read 99.5% of lines and 99.3% of branches, with the same three points left as before (``signoff run signoff/nprach_eco1.toml --only coverage``, 92 s).

Test
----

``tests/lanes/run.sh``, which ``eco/eco1/tie_bench.patch`` adds to ECO 1's copy, copies the copy's RTL, sets the one line ``parameter LANES = 2`` of ``nprach.v`` to 1 or 3 (the locked testbench sets no parameter), builds the copy's testbench with Verilator (``--binary --timing``, one thread, the kit's SRAM model with plain writes and a latch model of the clock gate) and runs ``+test=cases`` with all 15 cases of the reference model, ``delays`` first. A lane count passes only on ``BENCH PASS`` as the last line. ``make eco1-lanes`` runs it on the mended copy. ``make eco1-lanes-fail`` runs it on a copy that holds release 1.1's ``nprach.v`` and passes only when both lane counts fail on a report that differs from the case. CI runs ``eco1-lanes`` inside ``eco1-ci``.

The bench's other runs are left out, because they hold the block to the two-lane cadence of 56 cycles a candidate. Run on the mended copy at three lanes (47 cycles), the ``TRANSFORM_SPAN`` checks of workload, saturation, windows, core_reset, apb_reset and both resets runs fail (``workload: TRANSFORM_SPAN is 13489 cycles for 288 candidates, below 56 cycles for each``). At one lane (96 cycles), workload and saturation stop on their watchdogs, and apb_reset waits only ``48 * CANDIDATE_CYCLES + 400`` cycles for the flush's reports. These are limits of the two-lane bench, not of the RTL, and they are not fixed.

Results
-------

Both targets ran at commit c58c5fa under ``nice -n 19`` on one thread, beside release run signoff-10. They gave the same results on the final form of the mend at commit a11ebe0 (``make eco1-lanes`` again, 108 s).

==========================  =========================  ==========================  =============================================
Copy                        LANES = 1                  LANES = 3                   Target
==========================  =========================  ==========================  =============================================
Mended (ECO 1's copy)       15 of 15 cases pass        15 of 15 cases pass         ``make eco1-lanes`` passes in 109 s
Release 1.1's ``nprach.v``  report mismatch in delays  report mismatch in delays   ``make eco1-lanes-fail`` passes in 126 s
==========================  =========================  ==========================  =============================================

Each Verilator build takes about 45 s and each run of the 15 cases 3 to 5 s. The all-cases run at one lane takes 547,212 cycles. The first mismatches of the unmended copy:

::

    LANES=1: BENCH FAIL cases at 4214.483 ns, cycle 4741: report 1 is 000000000083fe0b, expected 0000000000820e63
    lanes:   case delays, report 1: window 0 cell 1 preamble 1 TA 31 metric -1.957; expected window 0 cell 1 preamble 1 TA 0 metric -1.613
    LANES=3: BENCH FAIL cases at 4214.483 ns, cycle 4741: report 1 is 0000000000820da8, expected 0000000000820e63

At three lanes the first wrong timing advance is report 3 (TA 17 where 1 was expected). Both runs end at the bench's limit of 20 errors.

Not run
-------

Sign-off's bench, gatesim and mutants run at two lanes only, because the bench sets no parameter. Nothing else was run at one or three lanes: no synthesis, no layout and no timing.
