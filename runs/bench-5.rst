Bench on ECO 1 (bench-5)
========================

ECO 1 (release 1.2) makes ``DISCARD_COUNT`` and ``DROP_COUNT`` stop at 0xFFFF and hold it until a core reset, on release 1.1's RTL and layout. The testbench, its cases and its runs are locked at release 1.1, so the ECO's bench is a copy: ``make eco1-source`` copies the sources to ``build/eco1/src`` and applies ``eco/eco1/tests.patch`` after the RTL change. This run records what release 1.1's locked bench finds on the patched RTL, the ECO's bench, its coverage and its mutants. The proofs of the change are in run formal-2. Every sign-off run used ``-j 4``.

Locked bench on the patched RTL
-------------------------------

``make eco1-bench-locked`` runs ``signoff run signoff/nprach_eco1.toml -D bench=locked_bench --only design,bench`` on ``build/eco1/locked_bench.json``, which names the patched RTL with release 1.1's ``tb/``, ``tests/cases`` and runs as they are locked. One run fails, as it must:

::

    PASS  design       14 of 14 items passed, 5 s
    FAIL  bench        13 of 14 items passed, 28 s
            fail run/test=registers,pclk_ns=10.7: BENCH FAIL registers at 74212.097 ns, cycle 83478:
            after 65,600 discarded beats: DISCARD_COUNT 65535, expected 69, after: registers:
            DISCARD_COUNT wraps at 16 bits
    findings: 1 expected findings and nothing else in build/signoff/eco1-locked-bench/report.json

The registers run discards 5 beats before its last step, which sends 65,600 more. Release 1.1's reference wraps the count to 65,605 − 65,536 = 69, and the patched RTL holds 65,535, which is the new function. This is a finding of the ECO, and the locked files stay as they are. The target passes only when the bench's one failed item is that run at that step, its log reports exactly one error, and every other item passes. The check was seen to fail on the report of release 1.1's CI checks in ``build/signoff/ci`` (the registers run passes there), and on this run's report with the finding left out of its list.

The same bench goes on the ECO's netlists with ``signoff run signoff/nprach_eco1.toml -D bench=locked_bench --only gatesim``, whose items are named ``synth/test=...`` and ``final/test=...``. The registers run is then expected to fail on both netlists at the same step, and ``scripts/eco_design.py findings`` with ``--check gatesim`` and one finding for each netlist judges it. That was not run, because the ECO's netlists did not exist yet.

Tests of the saturation
-----------------------

``tests.patch`` changes the copy's bench as follows:

* The reference counts discards and drops through ``count_discard`` and ``count_drop``, which stop at 0xFFFF. Windows and reports still count freely, and ``check_counters`` masks only the window and report counts to 16 bits.
* The registers run's last step becomes "DISCARD_COUNT holds at 0xFFFF", and reads 0xFFFF over APB after the snapshot.
* A new run, ``+test=saturation +seed=9``, is added to the copy's ``design.json`` (11 runs of 12).

=====  ====================================================================  ========================================================
Step   Stimulus                                                              Read after a snapshot
=====  ====================================================================  ========================================================
1      65,534 beats of cells 6 and 7, which every configuration discards     ``DISCARD_COUNT`` 0xFFFE
2      one more                                                              ``DISCARD_COUNT`` 0xFFFF
3      300 more                                                              ``DISCARD_COUNT`` 0xFFFF
4      windows of six cells until the reference holds 65,535 drops,          ``DROP_COUNT`` and ``DISCARD_COUNT`` 0xFFFF, ``WINDOW_COUNT``
       and two more (31 windows)                                             31, ``REPORT_COUNT`` 11,904, every report checked
5      core reset of 4 cycles                                                every counter 0
6      3 discarded beats                                                     ``DISCARD_COUNT`` 3
=====  ====================================================================  ========================================================

Step 4 needs far more than eight detections in each preamble. Each cell has two devices three advances apart on every preamble, with no adjacency, no tolerance and the lowest threshold, so their side lobes pass as detections. The arbiter drops about 2,200 a window, and the count reaches 0xFFFF in the 30th window. Noise alone gave about 1,600 a window. Every ``check_counters`` also compares the other counters and ``TRANSFORM_SPAN`` with the reference, and every report is compared as it arrives.

The run takes 642,696 cycles and 8.3 s, the longest of the bench. All 11 runs take 23.9 s together (``rtl_simulation_s``), against 16.9 s for release 1.1's 10 runs in the locked bench above, within the bar of 40 s.

``make eco1-bench-release`` runs the copy's bench on release 1.1's RTL (``build/eco1/release_bench.json``) and passes only if both runs fail there:

::

    FAIL  bench        13 of 15 items passed, 32 s
            fail run/test=registers,pclk_ns=10.7: ... after 65,600 discarded beats: DISCARD_COUNT 69, expected 65535
            fail run/test=saturation,seed=9: ... after 65,835 discarded beats: DISCARD_COUNT 299, expected 65535
    findings: 2 expected findings and nothing else in build/signoff/eco1-release-bench/report.json

The saturation run reports 6 errors on release 1.1's RTL, among them ``DROP_COUNT 3984, expected 65535`` after 31 windows, so release 1.1's arbiter dropped 69,520 detections in those windows and wrapped.

The bench was also run (``--only design,bench``) on two wrong copies of the patched RTL, with the ``fffe`` and ``noreset`` units of run formal-2 in place of the patched ones. These copies and their design JSONs were written in ``build/eco1`` for this run only.

=======  ===========================================================================================================
Copy     Runs that fail, and their errors on the counters
=======  ===========================================================================================================
fffe     registers and saturation: ``after 65,535 discarded beats: DISCARD_COUNT 65534, expected 65535``, and after 31
         windows ``DROP_COUNT 65534, expected 65535``, which only the saturation run reaches
noreset  8 of 11 runs. The saturation run: ``after a core reset: DISCARD_COUNT 65535, expected 0`` and
         ``DROP_COUNT 65535, expected 0``
=======  ===========================================================================================================

Coverage and mutants
--------------------

``signoff run signoff/nprach_eco1.toml --only design,bench,coverage,mutants --out build/signoff/eco1-mutants -j 4`` passes in 4 min 23 s:

::

    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        15 of 15 items passed, 76 s
    PASS  coverage     3 of 3 items passed, 78 s
    PASS  mutants      2 of 2 items passed, 262 s
            note: survivor 15 (all): .../rtl/clock_gate.v:10: g_cell[0].u_hop_buffer.u_beat_gate.test_enable stuck at 1 at pin SE of g_cell[2].u_hop_buffer.u_read_gate.u_icg
            note: survivor 18 (all): .../rtl/hop_buffer.v:246: '~load_write' stuck at 1 in 'load_select & ~load_write', in the logic of g_cell[5].u_hop_buffer.load_read_q
            note: survivor 93 (control): .../rtl/hop_buffer.v:237: g_cell[0].u_hop_buffer.read_issued_q stuck at 1

==================================  ============================  ============================
Figure                              Release 1.1 (bench-4)         ECO 1
==================================  ============================  ============================
Mutants caught, all                 28 of 30                      28 of 30
Mutants caught, control             19 of 20                      19 of 20
Lines covered                       99.5%                         99.5%, 811 of 815
Branches covered                    99.3%                         99.3%, 409 of 412
Bench runs                          10                            11
==================================  ============================  ============================

The new ``if`` of the tone ingress adds one line and two branches, and both branches are covered. The lines and branches left uncovered are those of release 1.1 (``butterfly_lane.v`` lines 69 to 72 and the ``else`` of ``detector.v`` line 62).

The draw is release 1.1's but for one control mutant. ``'shifting & engine'`` of the hop pattern generator left it, and ``u_tone_ingress.enabled`` inverted in ``~enabled`` (the discard term that the new ``if`` reads) came in, caught by the backpressure run. The three survivors are the mutants that run bench-3 proved equivalent to the RTL in the hop buffer, its clock gates and the loader. Those files are the same in the copy as in release 1.1, which the diff check of run formal-2 confirms, so those proofs still hold.

No mutant of the default draw lies in the new counter logic. Four more draws were run as a review, with ``--only mutants --seed N`` for N = 2 to 5 (3 to 4 min each). None of their 200 mutants lies on the new lines either. The nearest are the reset condition of ``u_tone_ingress.discard_count_q`` inverted (seed 4, caught by the backpressure run) and bit 15 of the ``WINDOW_COUNT`` adder inverted (seed 4, caught). So the bench's reach into the new logic rests on the wrong copies above and on the proofs of run formal-2, not on a drawn mutant. The review draws left these survivors, all in logic that release 1.1 shares and that the ECO does not touch. They do not count toward the bars, and none was answered here:

====  =======  ====================================================================================================================
Seed  Mutant   Change
====  =======  ====================================================================================================================
2     98       ``tone_ingress.v`` line 153: ``'state_q == TRANSFORM'`` stuck at 1, in the logic of ``u_tone_ingress.state_q``
3     0        ``butterfly_lane.v`` line 70: bit 1 of the constant in ``saturate = 16'h8000``, in code that no run reaches
3     97       ``detector.v`` line 121: the reset condition of ``u_detector.valid_c_q`` stuck at 1
4     28       survivor 18 of the default draw, proved in run bench-3
4     104      ``arbiter.v`` line 216: ``offer_end_q`` inverted as the load condition of ``flush_preamble_q``
5     19       ``arbiter.v`` line 123: ``'match_seen || match[index]'`` stuck at 0 in ``lowest_match``
====  =======  ====================================================================================================================

Not covered
-----------

* ``DROP_COUNT`` is read at 0xFFFF, but never at 0xFFFE, because the drops of a window arrive in bursts that the reference counts only at the window's end. The proof of the drop count in run formal-2 covers every value.
* The bench ran on the RTL only. Neither bench has been run on the ECO's netlists (gatesim). There the saturation run will be the longest, with 642,696 cycles in each of the eight simulations.
* The proofs of run bench-3 were not run again. They read the same files as before.
