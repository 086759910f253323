Surviving mutants (bench-2)
===========================

``signoff run signoff/nprach.toml --only design,bench,mutants,coverage -j 3`` ran on the testbench of commit d67bc1e (before it was committed, with the RTL of the freeze). Run signoff-1 had left four mutants that the bench did not kill. This run checks the one new test and explains the three survivors that remain.

New test
--------

In the ``windows`` run, the window's closing beat is now offered with two beats right behind it and no idle cycles: one for disabled cell 2 and one for cell number 7. The first enters the input buffer as the window closes and must wait there, uncounted, until the transform ends. The bench reads the counters during the transform and fails unless ``WINDOW_COUNT`` still shows the previous window and ``DISCARD_COUNT`` has not moved. The basis is the interface document, sections Window control and Requests that meet: ``tone_ready`` is low from the close until the transform ends, and no beat is taken during the transform. On a copy of the RTL with ``window_open`` in tone ingress stuck at 1, the run failed with ``DISCARD_COUNT 155 during the transform, expected 154``, with every seed from 1 to 9.

Result
------

::

    PASS  design       14 of 14 items passed, 16 s
    PASS  bench        14 of 14 items passed, 82 s
    PASS  coverage     3 of 3 items passed, 85 s
    PASS  mutants      2 of 2 items passed, 296 s
            note: survivor 15 (all): rtl/clock_gate.v:10: g_cell[0].u_hop_buffer.u_beat_gate.test_enable stuck at 1 at pin SE of g_cell[2].u_hop_buffer.u_read_gate.u_icg
            note: survivor 18 (all): rtl/hop_buffer.v:246: '~load_write' stuck at 1 in 'load_select & ~load_write', in the logic of g_cell[5].u_hop_buffer.load_read_q
            note: survivor 93 (control): rtl/hop_buffer.v:237: g_cell[0].u_hop_buffer.read_issued_q stuck at 1

============================  ============  ============
Figure                        signoff-1     bench-2
============================  ============  ============
Mutants caught, all           28 of 30      28 of 30
Mutants caught, control       18 of 20      19 of 20
Lines and branches covered    99.5%, 99.3%  99.5%, 99.3%
Simulated cycles, all runs    1,369,850     1,369,952
============================  ============  ============

The mutant that signoff-1 described as a clock gate's test enable in hop buffer 0 (number 15) forces the SE pin of hop buffer 2's read clock gate. The name is the one that synthesis gave the shared ``scan_en`` net.

Survivors
---------

The three survivors change no output of the block under any input that the interface allows, by the reasoning below. The tool's own attempt to prove them equivalent ran out of time, so this rests on the reasoning and on a simulation, not on a proof.

* Numbers 93 and 15 hold a hop buffer's read clock gate open. The gate enables only ``word_q``, which is used in the merge of the hold and first-write cycles and as ``load_data`` while ``load_result_q`` is high. In both cases the design has captured the read at the edge just before, which is the same edge that an open gate captures, and the extra captures at other times are never used. This holds because beats never overlap the loader or the clear sweep (interface document, Requests that meet).
* Number 18 sets ``load_read_q`` from ``load_select`` alone in hop buffer 5, which adds stale ``load_data`` pulses two cycles after each loader clear write. The loader captures only two cycles after each of its own reads, and its prefetches are at least 56 cycles apart, so the extra pulses are never captured.

A copy of the RTL with watch logic found no difference at any use of ``word_q`` over all ten bench runs, and none at 34,187 loader captures. The watch logic is not part of the repository.
