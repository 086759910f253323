ECO 1 error counters, formal (formal-2)
=======================================

ECO 1 (release 1.2) makes ``DISCARD_COUNT`` (``u_tone_ingress.discard_count_q``) and ``DROP_COUNT`` (``u_arbiter.drop_count``) stop at 0xFFFF and hold that value until a core reset, while ``WINDOW_COUNT`` and ``REPORT_COUNT`` keep wrapping (Tuolumne-NPRACH interface, section Registers). This run proves the change on the two patched units with Yosys and SBY. The proofs are in ``tests/formal/eco1`` of the ECO's copy, which ``make eco1-source`` builds in ``build/eco1/src`` from release 1.1's sources and the patches ``eco/eco1/rtl.patch`` and ``eco/eco1/tests.patch``. ``make eco1-formal`` runs the 12 proofs in 11 s, and ``make eco1-formal-fail`` the 20 runs on wrong copies in 19 s. Every run is one ``sby -j 1`` under ``nice -n 19``, one after another.

Both targets first run ``sources.sh`` from the same folder. It checks with ``diff -rq`` that ``tone_ingress.v`` and ``arbiter.v`` are the only files of the copy's ``rtl/`` that differ from release 1.1's ``rtl/``, and stops otherwise. It then writes release 1.1's two units with their modules renamed (``release_tone_ingress``, ``release_arbiter``), and the wrong copies, into ``build/eco1/formal/sources``. Each edit must change exactly one line. The diff check was seen to fail on a copy with a comment added to ``detector.v``, and the edit check on a copy whose limit was already changed.

How the proofs are built
------------------------

A count that saturates at a wrong value differs from the right one only 65,535 cycles after reset. A bounded search from reset must unroll that many cycles to see it, and k-induction from reset ends UNKNOWN on it, not FAIL (see the wrong copies below). Each claim is therefore proved by two tasks:

#. A prove task from reset (``smtbmc z3``, k-induction, depth 4), with the reset asserted in step 0. It must end PASS.
#. A step task in BMC mode of depth 2 from a free state (``smtbmc z3``). Registers without an initial value are free in step 0, so step 1 checks the transition from every state. The miters assume only that the two copies' registers are pairwise equal in step 0.

The step task shows the one-cycle rule for every state, and the prove task shows it from the reset, so the two together are the whole proof. Both run on the units alone, with every input free in every step, and each step is one ``clk`` cycle (neither unit has a clock gate).

Counters
--------

``counters.sby`` keeps the previous cycle's reset, increment and count in registers beside the unit and asserts the rule in every cycle after the first. The increment is ``discard`` in the tone ingress and ``dropped_q`` in the arbiter, the same terms that release 1.1 added.

============  ======================================================
Previous      Count now
============  ======================================================
reset         0
0xFFFF        0xFFFF
otherwise     previous count + increment, as in release 1.1
============  ======================================================

Equality with release 1.1
-------------------------

``equal.sby`` holds a miter for each unit: release 1.1's module from the main tree's ``rtl/`` against the patched one, on shared free inputs. The main tasks assume in every step that the patched count is not 0xFFFF, and assert that every output and every register of the two copies are equal. Because the assertion covers every register, it is its own induction hypothesis. A register left out of the list would start apart in the two copies, so the step task would fail as soon as it reached an output or a listed register. The ``others`` tasks drop the assumption and leave only the count out: every other output and register equals release 1.1's in every cycle, also after the count has stopped. So ``WINDOW_COUNT`` and ``REPORT_COUNT`` wrap as they did, and the stop reaches no other logic.

The arbiter indexes its adjacency matrix and its six neighbour bits with a cell number, which the free inputs can set to 6 or 7. Yosys leaves such out-of-range reads undefined, and the solver then gives each copy its own value. The arbiter tasks read them as 0 in both copies (``chtype -set $shift t:$shiftx`` and ``setundef -zero`` after ``prep``). A first run without them failed at step 1, because ``match`` already differed in bit 6 in step 0.

The block follows from the units. Only ``tone_ingress.v`` and ``arbiter.v`` differ, and ``nprach.v``, which connects the units, is the same text, so every other unit sees the same inputs as in release 1.1 for as long as both units' outputs are equal. The patched block therefore equals release 1.1's at every output whenever neither counter is at 0xFFFF, from one start state. This last step rests on the diff check and is not a proof on the whole block.

Results
-------

::

    == eco1 formal: counters ingress
       engine_0 (smtbmc z3) returned pass for basecase
       engine_0 (smtbmc z3) returned pass for induction
       successful proof by k-induction.
       PASS
    == eco1 formal: counters ingress_step
       engine_0 (smtbmc z3) returned pass
       PASS
    ...
    == eco1 formal: equal arbiter_others_step
       engine_0 (smtbmc z3) returned pass
       PASS
    eco1 formal: 0 of 12 proofs not proved

========  ===================  =====================================================================  ===========
File      Task                 Shows                                                                  Result
========  ===================  =====================================================================  ===========
counters  ingress              discard count rule from reset                                          PASS, 0 s
counters  ingress_step         discard count rule, one step from any state                            PASS, 0 s
counters  arbiter              drop count rule from reset                                             PASS, 0 s
counters  arbiter_step         drop count rule, one step from any state                               PASS, 0 s
equal     ingress              tone ingress equals release 1.1 while its count is not 0xFFFF, reset   PASS, 0 s
equal     ingress_step         the same, one step from any shared state                               PASS, 0 s
equal     ingress_others       every output and register but the count, always, from reset            PASS, 0 s
equal     ingress_others_step  the same, one step from any shared state                               PASS, 0 s
equal     arbiter              arbiter equals release 1.1 while its count is not 0xFFFF, reset        PASS, 1 s
equal     arbiter_step         the same, one step from any shared state                               PASS, 0 s
equal     arbiter_others       every output and register but the count, always, from reset            PASS, 1 s
equal     arbiter_others_step  the same, one step from any shared state                               PASS, 0 s
========  ===================  =====================================================================  ===========

Wrong copies
------------

``make eco1-formal-fail`` runs each task below and passes only if every one ends with the status listed. ``fffe`` saturates at 0xFFFE, ``noreset`` keeps its count through a reset, and ``leak`` lets the limit reach other logic (the tone ingress stops taking discarded beats at 0xFFFF, the arbiter holds ``WINDOW_COUNT`` at 0xFFFF too). ``release`` runs the counter rule on release 1.1's units, and ``open`` drops the assumption of the main miter. Every failure is at step 1, the first cycle checked:

::

    == eco1 formal: counters arbiter_step_fffe, expecting FAIL
       engine_0 (smtbmc z3) returned FAIL
         failed assertion arbiter_counter._witness_.check_404 at arbiter_counter.sv:78.9-78.71 step 1
       FAIL
    == eco1 formal: equal ingress_fffe, expecting UNKNOWN
       engine_0 (smtbmc z3) returned pass for basecase
       engine_0 (smtbmc z3) returned FAIL for induction
         failed assertion ingress_miter._witness_.check_479 at ingress_miter.sv:142.5-142.62
       UNKNOWN
    eco1 formal: 0 of 20 runs ended otherwise than expected

========  =========================  ========  =================================================================================
File      Task                       Result    Trace, step 0 to step 1
========  =========================  ========  =================================================================================
counters  ingress_step_fffe          FAIL      count 0xFFFF with a discard goes to 0x0000
counters  arbiter_step_fffe          FAIL      count 0xFFFE with a drop stays 0xFFFE
counters  ingress_step_release       FAIL      count 0xFFFF with a discard goes to 0x0000
counters  arbiter_step_release       FAIL      count 0xFFFF with a drop goes to 0x0000
counters  ingress_noreset            FAIL      count 0x2000 in reset stays 0x2000 (base case)
counters  arbiter_noreset            FAIL      count 0x0008 in reset stays 0x0008 (base case)
counters  ingress_fffe               UNKNOWN   base case passes to depth 4, induction fails
counters  arbiter_fffe               UNKNOWN   base case passes to depth 4, induction fails
equal     ingress_step_fffe          FAIL      both 0xFFFE with a discard: release 1.1 0xFFFF, copy 0xFFFE
equal     arbiter_step_fffe          FAIL      both 0xFFFE with a drop: release 1.1 0xFFFF, copy 0xFFFE
equal     ingress_step_open          FAIL      both 0xFFFF with a discard: release 1.1 0x0000, patched 0xFFFF
equal     arbiter_step_open          FAIL      both 0xFFFF with a drop: release 1.1 0x0000, patched 0xFFFF
equal     ingress_noreset            FAIL      both 0x0008 in reset: release 1.1 0x0000, copy 0x0008 (base case)
equal     arbiter_noreset            FAIL      both 0x4000 in reset: release 1.1 0x0000, copy 0x4000 (base case)
equal     ingress_others_step_leak   FAIL      count 0xFFFF with a discard: the copy keeps the beat, ``count_q`` 1 against 0
equal     arbiter_others_step_leak   FAIL      ``WINDOW_COUNT`` 0xFFFF at a window end: release 1.1 0x0000, copy 0xFFFF
equal     ingress_fffe               UNKNOWN   base case passes to depth 4, induction fails
equal     arbiter_fffe               UNKNOWN   base case passes to depth 4, induction fails
equal     ingress_others_leak        UNKNOWN   base case passes to depth 4, induction fails
equal     arbiter_others_leak        UNKNOWN   base case passes to depth 4, induction fails
========  =========================  ========  =================================================================================

The UNKNOWN runs are neither a pass nor a failure. They show what a prove task from reset alone gives on a fault that lies 65,535 cycles away, and why the step tasks carry the proof. The ``noreset`` runs show that the prove tasks check the reset, which the step tasks leave free.

Not covered
-----------

* The proofs are on the RTL units. The block level rests on the diff check above, and the ECO's netlist is left to sign-off's ``equiv`` and ``rtl`` checks and to ``gatesim``, which were not run for this record.
* Both copies of each miter start in one state, and nothing is said about copies that start apart. That matters only for the registers that no reset clears (the skid buffer and beat data of the tone ingress, the offer and the entries of the arbiter).
* Out-of-range reads in the arbiter are taken as 0 in both copies.
* The bench on the patched RTL, its coverage and its mutants are in run bench-5.
