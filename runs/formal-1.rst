Register file tie, formal (formal-1)
====================================

Commit 3414783 ties bit 0 of lane 0's upper write address low at ``u_regfile`` in ``rtl/nprach.v``. That bit is ``g_lane[0].u_lane.write_upper_address[0]``, which is ``result_address_q[5]`` of the lane, and its write enable is the lane's ``valid_q[3]``. This run shows with Yosys and SBY that the tied top behaves as the frozen top of commit 07304d3, whose other RTL files are byte-identical to the working tree. ``make -f formal_tie.mk formal-regfile-tie`` runs every step in 90 s, under ``nice -n 19`` on one thread, while other flow runs kept the load average near 8. The proof has two parts, and neither needs the other's model:

#. The rule: in the frozen top, lane 0 never writes with bit 0 of its upper address set. It is proved on the sequencer and lane 0 alone.
#. The equivalence: the tied top equals the frozen top with the rule built in at ``u_regfile``, that is with ``write_address[0] & !write_enable[0]`` in place of bit 0. Wherever the rule holds, that copy of the frozen top drives the register file exactly as the frozen top does.

The driver ``tests/formal/regfile_tie.sh`` extracts the frozen RTL with ``git show``, checks with ``cmp`` that the 17 files other than ``nprach.v`` equal the working tree, and builds the rule into the frozen top by an edit that must match exactly once. It then runs the rule tasks of ``tests/formal/regfile_tie_rule.sby`` and the equivalence script ``tests/formal/regfile_tie.ys``, and exits non-zero unless all of them end as expected. ``make -f formal_tie.mk formal-regfile-tie-fail`` runs the equivalence on a wrong copy instead, with the bit tied to 1, and passes only if the equivalence fails. Both targets write into ``FORMAL_TIE_OUT`` (by default ``build/formal-tie``).

Rule
----

The schedule of two lanes gives lane 0 only even upper entries (40 issue cycles, 0 to 39). The sequencer's ``g_issue[0].valid_q`` is high only after an edge at which ``running_next`` was high, and at that edge ``upper_q`` loads the entry, which is even whenever it is valid. The lane's address registers each load under a clock gate that is open whenever the stage valid before them is high, and ``valid_q`` shifts ``issue_valid`` on every edge. Neither chain needs a reset, so the rule holds from the fifth ``clk`` edge of any start state.

The unit holds ``fft_sequencer`` (with ``fft_schedule.vh``, ``LANES`` = 2) and one ``butterfly_lane`` on lane 0's issue outputs, connected as in the top. Its reset, ``scan_en``, the sequencer's other inputs and the lane's read data are free in every solver step. Each clock gate is the model of the ICG cell in ``tests/formal/icg.v``, and the runs use ``multiclock on`` with one solver step for each half period. ``abc pdr`` accepted this model as it is, without ``setundef``.

======  ===========  =============================================================================  ===========================
Task    Engine       Check                                                                          Result
======  ===========  =============================================================================  ===========================
rule    abc pdr      rule in every cycle from the fifth edge, from a free state, reset free          PASS, 1 s
reach   smtbmc z3    cover of a rising lane 0 write enable in cycle 9 or later, after the reset      reached at step 65, 10 s
early   smtbmc z3    rule from cycle 4, with the reset held in cycles 0 to 3 only                   FAIL at step 7, as expected
lane_1  smtbmc z3    rule on lane 1 instead, which has odd upper entries                            FAIL at step 9, as expected
======  ===========  =============================================================================  ===========================

The reach cover starts a transform after the reset, so its write comes from an issue made by the reset sequencer and not from the start state. In the early run's trace the free start state holds ``issue_valid[0]`` high with upper address 3 in cycle 0, and the lane writes with bit 0 of its upper address set in cycle 4, the first cycle after a reset of minimum length that begins at the first edge.

Equivalence
-----------

``tests/formal/regfile_tie.ys`` reads both tops with ``read_slang`` and flattens only ``u_regfile`` and its 32 clock gates. ``formalff -declockgate`` turns each gate into a clock enable, and the script stops if any latch is left. Every other instance, the SRAM shells included, is turned into ports by ``expose -evert``: its outputs become shared inputs and its inputs become outputs that are compared. That is sound only because the instances' sources are the same in both tops, which the driver checks with ``cmp``. ``u_regfile.write_address`` is renamed to a private name in both tops so that it is not matched, because the frozen copy passes bit 0 while the write enable is low. ``equiv_make`` matches the rest by name, ``equiv_simple`` (one step) and ``equiv_induct`` (up to four steps, closed at the first) prove the matched signals, and ``equiv_status -assert`` fails on any left unproven.

::

    == regfile_tie: equivalence, working tree against the frozen top with the rule
       Proved 11833 previously unproven $equiv cells.
       Proved 1024 previously unproven $equiv cells.
       Found 12857 $equiv cells in equiv:
         Of those cells 12857 are proven and 0 are unproven.
       76 s
    regfile_tie: rule and equivalence PASSED

The 1,024 cells that ``equiv_induct`` proves are the 32 register file entries. Yosys peaked at 1.09 GB.

Wrong copy
----------

The wrong copy ties bit 0 to 1, so lane 0 writes every result one entry up. The equivalence fails on it as it must:

::

    == regfile_tie: equivalence, wrong copy against the frozen top with the rule
       Proved 10826 previously unproven $equiv cells.
       Proved 1024 previously unproven $equiv cells.
       Found 12857 $equiv cells in equiv:
         Of those cells 11850 are proven and 1007 are unproven.
       ERROR: Found 1007 unproven $equiv cells in 'equiv_status -assert'.
       297 s
    regfile_tie: equivalence FAILED
    formal: the wrong copy failed the equivalence, as it must

The unproven cells include the clock enables of the even register file entries, which the wrong copy no longer writes from lane 0.

Start state and what is not covered
-----------------------------------

The equivalence is an induction over the matched state: from any state that the two tops share, with the register file entries equal and free and every other instance in the same state, every output and every input of the other instances stays equal. It says nothing about a pair of tops that start apart.

The rule holds from the fifth ``clk`` edge after power-up, whatever the reset does. Before that edge, lane 0 can write back an operation that the power-up state left in its pipeline, with an odd upper address. The frozen top then writes an odd entry and the tied top the even entry below it, both with arbitrary data. Because the register file is not reset, its content is arbitrary after such a write in both designs alike, and the proof takes them from a shared state after it. With ``rst_n`` held low from the first edge for its minimum of four cycles (the Tuolumne-NPRACH interface, section Resets), the internal reset follows two to three cycles later and is still asserted in cycle 5, so these writes fall before the internal reset has ended. The early run shows that the unit alone does not give the rule in cycle 4 when its internal reset of minimum length starts at the first edge.

Other limits:

* The bodies of the instances other than ``u_regfile`` are compared by ``cmp`` and not by proof, and the rule proof reads the sequencer and lane sources of the working tree, which the same check finds equal to the frozen ones.
* The equivalence models each register file clock gate as a clock enable (``formalff -declockgate``), while the rule proof keeps the ICG latch. No gate-level netlist was compared.
* The bench and the sign-off were not run for this record.

Earlier attempts
----------------

Two attempts on the whole top gave no result. EQY on the whole flattened top crashed in its partition step (return code -11, a segmentation fault) after 4 min 46 s in that step. The rule as an assertion on the whole frozen top was undecided: ``abc pdr`` did not accept that model because it held x and z bits, and ``smtbmc z3`` (k-induction, 14 steps) was stopped in its base case at step 8 after 34 min.

===========  ====================================================  ========================================
Check        Whole top                                             This run
===========  ====================================================  ========================================
Rule         undecided (pdr refused x/z, smtbmc stopped, 34 min)   PASS on sequencer and lane 0, 1 s
Equivalence  EQY crashed in partition after 4 min 46 s             PASS, 12,857 of 12,857 cells, 76 s
Wrong copy   not run                                               FAIL, 1,007 cells unproven, 297 s
===========  ====================================================  ========================================
