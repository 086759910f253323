Release run of release 1.3 (signoff-11, release-5, views-6, drc-3)
==================================================================

``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` from a fresh clone of commit bae2cd2, placed beside the working checkout, with ``build/`` linked to an empty folder under ``/var/cache``, from 01:56:08 to 05:48:32 on 29 December 2026 (3 h 52 min 24 s). Nothing else ran on the machine. The flow folder of run signoff-10 was kept for the comparisons below and was not read by the run.

The run built release 1.1 from synthesis through both rounds of the timing ECO to GDS. Every stage repeated signoff-10: the synthesized netlist's statistics and the grid's drop report are equal, the detailed route ended with no violation after iteration 8 (24,302, 3,605, 2,855, 167, 4, 10, 1, 1, 0), the first ECO round routed clean in its first attempt (1,206, 35, 14, 0), and so did the second (76, 1, 0). The sign-off of release 1.1 (``signoff/nprach.toml``, variant ``eco``) ran beside ECO 1's layout flow on 8 threads.

ECO 1's layout flow synthesized ECO 1's sources, the register file tie at two lanes only among them, with the same statistics as in signoff-10. It found the same 32 counter bits with a new next state and patched them with 46 cells, held the 68,925 start cells and the 63,393 unchanged nets, and rerouted the 112 nets whose pins changed. Its report equals signoff-10's line for line apart from the file paths. Its detailed route ended with no violation in its first attempt (107, 0). The detailed router reported at most 27.3 GB (27,340.67 MB), in the route of the base.

Verdict
-------

Release 1.1, rebuilt from the same stage inputs as signoff-10. Every figure of its report equals signoff-10's, apart from the bench's simulation time:

::

    SIGNOFF PASS nprach: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

ECO 1's configuration on ECO 1's layout, with the mended sources:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 310 s
    ...
    PASS  rtl          7 of 7 items passed, 1277 s
    PASS  gatesim      22 of 22 items passed, 1404 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nprach_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed as well, equiv, bench and coverage among them. Every figure of its report equals signoff-10's, apart from the bench's simulation time and the lock check, which passed here and was not applicable in signoff-10. The rtl check found the mended RTL equal to the routed netlist: proved on 28,301 of 28,305 compare points, and on 20,000 random cycles at the other 4, as in signoff-10. The ``runs/signoff.csv`` and ``runs/layout.png`` that the run wrote are byte for byte those of signoff-10, so the commit keeps them as they were.

The rest of the run, on ECO 1's layout:

::

    scan: every chain flushed its pattern
    scan: self-test passed, the wrong length of chain 3 was caught
    xcheck: no unknown control output after reset            (mended RTL, and the netlist of ECO 1's variant)
    block report written to build/flow/block_report_route.txt   (equal to signoff-10's)
    check_floorplan: 59 passed, 0 failed
    picture: wrote runs/layout.png
    eco1 formal: 0 of 12 proofs not proved
    eco1 formal: 0 of 20 runs ended otherwise than expected
    findings: 1 expected findings and nothing else           (release 1.1's locked bench on ECO 1's RTL)
    views check passed                                        (and failed on both broken copies, as it must)
    SIGNOFF PASS nprach_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults   (release bars, run release-5)

The release bars' record check compared the 17 figures of ``runs/signoff.csv`` and passed. No make step failed (the log holds no error of make), and the run ended after the release bars. The run was started in the background without keeping its exit status.

Figures
-------

Every figure equals release 1.2's (run signoff-10), and sign-off's timing reports at SS, TT and FF in both modes differ from signoff-10's only in the paths of the files that they read. Worst setup at SS +28.854 ps on ``u_tone_ingress.discard_count[14]/D``, worst hold at FF +12.089 ps on ``g_lane[0].u_lane/rotate_upper_q[11]/D``, 63,042 cells, 8,932.0 µm² of cells, 513,753 µm of wire, 64.304 mW. From ``scripts/power_shares.py`` on ECO 1's instance table: hold buffers 0.391 mW (3,653 by name), the clock tree 5.035 mW with its 98 gates.

Hand-off views (views-6)
------------------------

``make views`` ran inside the run and wrote every view into the empty ``build/views``. The views check passed, and failed on both broken copies as it must. ``clk`` to ``fh_out_data[0]`` at the smallest load reads 451.3, 327.4 and 256.8 ps at SS, TT and FF, as in views-5. Against release 1.2's views from signoff-10's build folder, ``cmp`` finds the LEF, both netlists, both SDC files, the three models and the scan chains identical. The three SPEF files differ in their ``*DATE`` line alone. The GDS files have the same 10,156,269 records, and the 182 that differ are the library and structure headers, which carry the write date.

drc with four more seeds (drc-3)
--------------------------------

``signoff run signoff/nprach_eco1.toml --only drc --seed N --out build/signoff/drc-N -j 3`` for N = 2, 3, 4 and 5, side by side on the run's build folder after the run, from 05:50, in 926 to 991 s each. Each passed its 3 items on 76 windows. ``$PYTHON_EXE scripts/drc_windows.py --die 263.304 133.92`` on the run's own folder and the four:

::

    build/signoff/nprach_eco1: pass, 76 windows (76 new), 0 markers outside the stock rules, 37541 stock markers
    build/signoff/drc-2: pass, 76 windows (42 new), 0 markers outside the stock rules, 36419 stock markers
    build/signoff/drc-3: pass, 76 windows (38 new), 0 markers outside the stock rules, 34149 stock markers
    build/signoff/drc-4: pass, 76 windows (23 new), 0 markers outside the stock rules, 37803 stock markers
    build/signoff/drc-5: pass, 76 windows (14 new), 0 markers outside the stock rules, 39364 stock markers
    union: 193 of 378 windows, 0 markers outside the stock rules

The verdict of the release stays that of the default draw. The other 185 windows were not checked.

Whole-run power and drop (release-5)
------------------------------------

``signoff run build/nprach_eco1-whole.toml --only power,ir --out build/signoff/nprach_eco1-whole -j 2``, with a copy of ECO 1's configuration that leaves the window out (``grep -v '^from_ns\|^to_ns' signoff/nprach_eco1.toml``), beside the drc runs, in 516 s: 63.41 mW at TT over the whole workload run (50,767 ns); drop 1.23% on VDD (8.59 mV at ``sram_clock_buffer_2``) and 1.49% on VSS (10.5 mV at ``hold9475``), as release 1.1's whole run in run release-3. Over the third transform, sign-off's window, the run read 64.30 mW, 1.36% and 1.63%. Both are under 2%.

Not run
-------

* drc on 185 of the 378 windows.
* The lanes at one and three in sign-off's own bench, gatesim and mutants, which run at two lanes only; ``make eco1-lanes`` ran in CI (run ci-20), not in this run.
