Release bars, own checks, views, drc seeds and whole-run power of release 1.1 (release-2, own-1, views-2, drc-1)
================================================================================================================

Every run below read the build folder of run signoff-7 (commit 717ec9f), in its clone or, for own-1, in a second clone that links the same build folder. They ran side by side from 19:04 to about 19:50 on 27 December 2026, with run signoff-8 beside them until its router was killed for want of memory (run signoff-8).

Own checks (own-1)
------------------

``make signoff-own NUM_CORES=2`` at commit 91a541b, which holds the floorplan check's fix of 19d5e01, on signoff-7's build folder. Every check passed:

::

    scan: every chain flushed its pattern
    scan: self-test passed, the wrong length of chain 3 was caught
    xcheck: no unknown control output after reset            (RTL)
    xcheck: no unknown control output after reset            (netlist of the ECO's variant)
    block report written                                      (the figures of signoff-7's record)
    check_floorplan: 59 passed, 0 failed
    picture: wrote runs/layout.png

The 16 chains hold 575 or 574 ``clk`` flops each (chain 15: 313 ``pclk`` flops), in the order by clock leaf, and each flushed 639 cycles of pattern at 10 ns. ``runs/layout.png`` is the picture of this run.

Hand-off views (views-2)
------------------------

``make views`` ran inside signoff-7 and wrote every view into its empty ``build/views``. The views check passed, and failed on both broken copies as it must (a fast model with slow delays, and a renamed pin). The three extractions hold 63,777 nets each. Clock to output from ``clk`` to ``fh_out_data[0]`` at the smallest load: SS 462.0 ps, TT 335.1 ps, FF 263.4 ps (release 1.0: 435.0, 322.0 and 256.9 ps). Each model took 22 to 26 s in a session of its own.

drc with four more seeds (drc-1)
--------------------------------

``signoff run signoff/nprach.toml -D variant=eco --only drc --seed N --out build/signoff/drc-N -j 2`` for N = 2, 3, 4 and 5, side by side, 1,694 to 1,808 s each. Each passed its 3 items on 76 windows. ``scripts/drc_windows.py`` on the four folders and signoff-7's own:

::

    build/signoff/nprach: pass, 76 windows (76 new), 0 markers outside the stock rules, 37748 stock markers
    build/signoff/drc-2: pass, 76 windows (43 new), 0 markers outside the stock rules, 37417 stock markers
    build/signoff/drc-3: pass, 76 windows (37 new), 0 markers outside the stock rules, 34735 stock markers
    build/signoff/drc-4: pass, 76 windows (22 new), 0 markers outside the stock rules, 38475 stock markers
    build/signoff/drc-5: pass, 76 windows (13 new), 0 markers outside the stock rules, 39676 stock markers
    union: 191 of 378 windows, 0 markers outside the stock rules

The verdict of the release stays that of the default draw (signoff-7's drc, 76 windows). The other 187 windows were not checked.

Whole-run power and drop
------------------------

``signoff run build/nprach-whole.toml -D variant=eco --only power,ir --out build/signoff/nprach-whole -j 2``, with the copy of the configuration that leaves the window out (run power-1), in 782 s: 63.47 mW at TT over the whole workload run; drop 1.23% on VDD (8.58 mV at ``sram_clock_buffer_2``) and 1.49% on VSS (10.4 mV at ``hold9475``, on the top row beside it). Over the third transform, sign-off's window, signoff-7 read 64.36 mW, 1.36% and 1.63%. Sign-off is on the higher, the third transform's.

Release bars (release-2)
------------------------

First attempt, beside the drc seeds: ``signoff run signoff/nprach.toml -D variant=eco --release --out build/signoff/release -j 3``, started at 19:04 beside the four drc runs, the whole-run power and, for its first minutes, run signoff-8. It took 1 h 21 min 46 s, at most 8.0 GB in one process, and ended SIGNOFF FAIL: 28 checks passed, the record check (17 of 17) included, and ``rtl`` failed 2 of its 6 items:

::

    PASS  record       17 of 17 items passed, 0 s
    FAIL  rtl          4 of 6 items passed, 4884 s
            fail registers: 1623 of 9205 registers' next states differ from the RTL: g_lane[1].u_lane.u_result_gate.enable, ...
            fail macros: 36 of 834 macro inputs differ from the RTL: g_cell[5].u_hop_buffer.u_sram.u_ram/addr_in[2], ...
            note: 27 registers of the RTL have no partner: g_lane[1].u_lane.u_result_gate.enable, ...
            note: 4 registers of the final netlist have no partner: g_lane[1].u_lane.valid_q[0], ...
    SIGNOFF FAIL nprach (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

The same layout passed ``rtl`` 7 of 7 in signoff-7 (9,234 of 9,238 registers proved, 4 points on random cycles, as in release 1.0). The two runs took different paths: signoff-7's compared the netlists as written, with ABC at a conflict limit of 3,000 (``rtl/abc.log``); this one wrote the netlists as written at 19:11 to 19:15, then compared them optimised from 20:21, with ABC at a conflict limit of 100, and there lane 1's three clock-gate enables had no partner in the netlist. Why the check took the second path was not found; the machine was loaded (the four drc runs, the power run and, at first, signoff-8) and the run had 3 cores. Release 1.0's release run (release-1) compared the netlists as written and passed.

Second attempt, alone on the machine: ``signoff run signoff/nprach.toml -D variant=eco --release --out build/signoff/release-b``, on all cores, from 20:30. It took 17 min 19 s, at most 8.6 GB in one process, and passed:

::

    PASS  rtl          7 of 7 items passed, 1022 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS nprach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``rtl`` check compared the netlists as written and left the same 4 of 28,305 points to random cycles as signoff-7 and release 1.0, although its ABC call carried the same conflict limit of 100 as the first attempt's. The record check passed all 17 of its figures against signoff-7's ``runs/signoff.csv``. The release bars of release 1.1 are this second attempt's verdict; the first attempt's ``rtl`` failure on the same layout stays unexplained and is listed in the README.
