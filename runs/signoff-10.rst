Release run of release 1.2 (signoff-10)
=======================================

``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` from a fresh clone of commit a1400bf, with ``build/`` linked to an empty folder under ``/var/cache``, from 18:26 to 22:24 on 28 December 2026 (3 h 58 min 13 s). Beside it, at the lowest priority and on one thread each, ran the testbench builds of run lanes-1, the proofs of run formal-3 and a coverage check, and for 32 minutes the CI run ci-19 on 14 threads. The machine was new, so nothing was cached.

The run built release 1.1 from synthesis through both rounds of the timing ECO to GDS. Every stage repeated signoff-9: the detailed route ended with no violation after iteration 8 (24,302, 3,605, 2,855, 167, 4, 10, 1, 1, 0), the first ECO round routed clean in its first attempt (1,206, 35, 14, 0), and so did the second (76, 1, 0). The sign-off of release 1.1 (``signoff/nprach.toml``, variant ``eco``, on 6 threads) ran beside ECO 1's layout flow on 8 threads.

ECO 1's layout flow resynthesized the patched sources, found exactly the 32 counter bits with a new next state, patched them with 46 cells, held the 68,925 start cells and the 63,393 unchanged nets, legalized the new cells and rerouted the 112 nets whose pins changed. Its detailed route ended with no violation in its first attempt (107, 0), as in trial eco-11. The detailed router reported at most 27.2 GB.

Verdict
-------

Release 1.1, rebuilt from the same stage inputs as signoff-9. The figures compared, setup +41.019 ps at SS, 62,996 cells, 513,295.4 µm of wire and 64.302 mW, equal signoff-9's:

::

    SIGNOFF PASS nprach: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

ECO 1's configuration on ECO 1's layout:

::

    PASS  routing      6 of 6 items passed, 668 s
    PASS  power        4 of 4 items passed, 953 s
    PASS  mutants      2 of 2 items passed, 1051 s
    PASS  ir           2 of 2 items passed, 1060 s
    PASS  drc          3 of 3 items passed, 1090 s
    PASS  rtl          7 of 7 items passed, 1183 s
    ...
    SIGNOFF PASS nprach_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Every other check passed as well, frozen (46 cells added, 112 nets rerouted, none moved, resized or removed), equiv, bench, coverage and gatesim (22 of 22) among them. The lock check was not applicable in both runs, because the fresh clone lay outside the folder that holds the locked limits. ``signoff lock`` in the working checkout passed on the same limits (36 locked files, none missing or changed). ``runs/signoff.csv`` and ``runs/layout.png`` were written by this run, the first by ECO 1's sign-off with ``--record``.

The rest of the run, on ECO 1's layout:

::

    scan: every chain flushed its pattern                    (and the self-test caught the wrong chain length)
    xcheck: no unknown control output after reset            (patched RTL, and the netlist of ECO 1's variant)
    block report written to build/flow/block_report_route.txt
    check_floorplan: 59 passed, 0 failed
    picture: wrote runs/layout.png
    eco1 formal: 0 of 12 proofs not proved
    eco1 formal: 0 of 20 runs ended otherwise than expected
    findings: 1 expected findings and nothing else           (release 1.1's locked bench on ECO 1's RTL)
    views check passed                                        (and failed on both broken copies, as it must)
    SIGNOFF PASS nprach_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults   (release bars, run release-4)

The release bars' record check compared the 17 figures of ``runs/signoff.csv`` and passed. The run exited 0.

Figures
-------

=========================================  =====================================  =====================================
Figure                                     Release 1.1 (signoff-9, db103d8)       Release 1.2 (signoff-10, a1400bf)
=========================================  =====================================  =====================================
Setup WNS at SS, TT, FF, functional        +41.0, +174.1, +214.5 ps               +28.9, +174.1, +214.6 ps
Setup WNS at SS, TT, FF, scan shift        +557.6, +648.0, +701.1 ps              +557.6, +648.0, +701.1 ps
Hold WNS at SS, TT, FF, both modes         +23.9, +19.1, +12.1 ps                 +23.9, +19.2, +12.1 ps
Clock skew (sign-off)                      74.4 ps                                74.4 ps
Port registers from the mean (SS)          29.3 ps (``clk``), 14.7 ps (``pclk``)  29.3 ps (``clk``), 14.7 ps (``pclk``)
Clock pin slew at TT                       47.5 ps                                47.5 ps
Placed cells                               62,996                                 63,042
Cell area                                  8,927.9 µm²                            8,932.0 µm²
Wire length                                513,295 µm                             513,753 µm
Power at TT, third transform               64.30 mW                               64.30 mW
Drop VDD and VSS, third transform          1.36%, 1.63%                           1.36%, 1.63%
Gate-level simulations                     20 of 20                               22 of 22
=========================================  =====================================  =====================================

From ``scripts/power_shares.py`` on ECO 1's instance table: hold buffers 0.391 mW (3,653 by name), the clock tree 5.035 mW with its 98 gates. The worst setup path at SS ends on ``u_tone_ingress.discard_count[14]/D`` through its new OR2x2, as in trial eco-11. The release notes give the worst paths.

Not run
-------

The whole run's power and drop and drc with more seeds were not measured on ECO 1's layout. The run took 36 minutes longer than signoff-9, which ran neither ECO 1's sign-off nor the release bars. What the low-priority work beside it cost was not measured.
