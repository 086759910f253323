Release bars, views, drc seeds and whole-run power of release 1.1 (release-3, views-3, drc-2)
=============================================================================================

Every run below read the build folder of run signoff-9 (commit db103d8), in its own clone. The release bars ran alone on the machine, because on signoff-7's layout they had failed once beside the drc runs (run release-2). The four drc runs and the whole-run power ran side by side after them.

Release bars (release-3)
------------------------

``signoff run signoff/nprach.toml -D variant=eco --release --out build/signoff/release``, on all cores, from 00:58 to 01:17 on 28 December 2026. It took 1,085 s (18 min 5 s), at most 8.7 GB in one process, and passed:

::

    PASS  gatesim      20 of 20 items passed, 1068 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS nprach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``rtl`` check passed 7 of 7 items and compared the netlists as written, with the same 4 of 28,305 points left to random cycles as signoff-9. The record check passed all 17 of its figures against signoff-9's ``runs/signoff.csv``.

Hand-off views (views-3)
------------------------

``make views`` ran inside signoff-9 and wrote every view into its empty ``build/views``. The views check passed, and failed on both broken copies as it must (a fast model with slow delays, and a renamed pin). The three extractions hold 63,439 nets each. Clock to output from ``clk`` to ``fh_out_data[0]`` at the smallest load: SS 451.2 ps, TT 327.4 ps, FF 256.7 ps (signoff-7: 462.0, 335.1 and 263.4 ps; release 1.0: 435.0, 322.0 and 256.9 ps). Each model took 29 to 33 s in a session of its own, from the functional SDC with its 395 driving cell and derate lines dropped.

drc with four more seeds (drc-2)
--------------------------------

``signoff run signoff/nprach.toml -D variant=eco --only drc --seed N --out build/signoff/drc-N -j 3`` for N = 2, 3, 4 and 5, side by side from 01:17, 882 to 950 s each. Each passed its 3 items on 76 windows. ``$PYTHON_EXE scripts/drc_windows.py --die 263.304 133.92`` on signoff-9's own folder and the four:

::

    build/signoff/nprach: pass, 76 windows (76 new), 0 markers outside the stock rules, 37540 stock markers
    build/signoff/drc-2: pass, 76 windows (42 new), 0 markers outside the stock rules, 36418 stock markers
    build/signoff/drc-3: pass, 76 windows (38 new), 0 markers outside the stock rules, 34150 stock markers
    build/signoff/drc-4: pass, 76 windows (23 new), 0 markers outside the stock rules, 37802 stock markers
    build/signoff/drc-5: pass, 76 windows (14 new), 0 markers outside the stock rules, 39363 stock markers
    union: 193 of 378 windows, 0 markers outside the stock rules

The verdict of the release stays that of the default draw (signoff-9's drc, 76 windows). The other 185 windows were not checked.

Whole-run power and drop
------------------------

``signoff run build/nprach-whole.toml -D variant=eco --only power,ir --out build/signoff/nprach-whole -j 2``, with a copy of the configuration that leaves the window out (``grep -v '^from_ns\|^to_ns' signoff/nprach.toml``, run power-1), beside the drc runs, in 461 s: 63.41 mW at TT over the whole workload run; drop 1.23% on VDD (8.59 mV at ``sram_clock_buffer_2``) and 1.49% on VSS (10.5 mV at ``hold9475``, on the top row beside it). Over the third transform, sign-off's window, signoff-9 read 64.30 mW, 1.36% on VDD (9.5 mV at ``sram_clock_buffer_2``) and 1.63% on VSS (11.4 mV at ``hold9480``). Sign-off is on the higher, the third transform's; both are under 2%.

=============================  =====================  =====================  =====================
Window                         Release 1.0            signoff-7              signoff-9
=============================  =====================  =====================  =====================
Whole run                      63.8 mW, 1.31%, 1.50%  63.5 mW, 1.23%, 1.49%  63.4 mW, 1.23%, 1.49%
Third transform                64.7 mW, 1.31%, 1.50%  64.4 mW, 1.36%, 1.63%  64.3 mW, 1.36%, 1.63%
=============================  =====================  =====================  =====================

Release 1.0's third transform is run power-1's, on release 1.0's layout.

Not checked
-----------

* drc on 185 of the 378 windows.
* The release bars beside other runs: they ran alone, and why they had once taken the optimised comparison under load is still not known (run release-2).
