Runs
====

Each run that decided something has a record here. ``runs/signoff.csv`` holds the figures that ``signoff run --record`` writes: release 1.1's (``nprach``, runs signoff-9, signoff-10 and signoff-11 alike) and ECO 1's of releases 1.2 and 1.3 (``nprach_eco1``, runs signoff-10 and signoff-11 alike). Figures are at the slow corner unless a column says otherwise.

==========  =========  ===========  ========  =========  ==========  ========  =====  ============================
Run         Commit     Stage        WNS (ps)  TNS (ns)   Hold (ps)   Overflow  DRC    Area (µm², cells / SRAM)
==========  =========  ===========  ========  =========  ==========  ========  =====  ============================
place-1     fba2b0f    placement    −99.8     −19.5      not run     not run   —      8,399 / 8,427
place-2     9d7fc68    placement    −67.4     −7.4       not run     not run   —      8,637 / 8,427
place-3     25a95f5    placement    −31.0     −1.9       −13.4       not run   —      8,609 / 8,427
cts-1       25a95f5    clock tree   −24.3     −0.5       +5.2        not run   —      9,611 / 8,427
grt-1       25a95f5    global rt.   −74.8     −99.5      not run     0         —      9,611 / 8,427
place-4     5f0454b    placement    +0.4      0.0        −13.2       not run   —      8,652 / 8,427
cts-2       5f0454b    clock tree   +0.1      0.0        +6.5        not run   —      9,618 / 8,427
grt-2       5f0454b    global rt.   −4.8      0.0        +4.6        0         —      9,705 / 8,427
place-5     2930174    placement    +0.2      0.0        −13.3       not run   —      8,260 / 8,427
cts-3       2930174    clock tree   +0.1      0.0        +7.4        not run   —      8,947 / 8,427
grt-3       2930174    global rt.   +0.1      0.0        +7.7        0         —      9,002 / 8,427
place-6     7c7dc6b    placement    +0.8      0.0        −13.1       not run   —      8,265 / 8,427
cts-4       7c7dc6b    clock tree   −0.5      −0.0005    +8.9        not run   —      9,003 / 8,427
grt-4       7c7dc6b    global rt.   −1.3      −0.0035    −7.8        0         —      9,088 / 8,427
route-1     7c7dc6b    det. route   not run   not run    not run     0         1      left running; 1 after iteration 30
route-2     8d69455    det. route   not run   not run    not run     0         2      stopped in iteration 14
pdn-1       df310e0    global rt.   −6.8      −0.018     +0.4        0         —      9,075 / 8,427; M5 straps at 10.8 µm, not committed
pdn-1       df310e0    det. route   not run   not run    not run     0         3,583  stopped after iteration 2
route-3     db5ed85    final        −16.1     −0.024     −9.2        0         2      9,088 / 8,427; GDS; sign-off's checker 1
grt-5       71c8b02    global rt.   +40.1     0.0        +10.0       0         —      9,102 / 8,427; repair before detailed routing
route-4     71c8b02    final        +20.0     0.0        +3.0        0         3      9,102 / 8,427; GDS; sign-off's checker 1 (a short)
grt-6       7573dcc    global rt.   +40.0     0.0        +9.8        0         —      9,160 / 8,427; slew margins, short clock stubs without the rule
route-5     7573dcc    final        +23.2     0.0        −5.3        0         0      9,160 / 8,427; GDS; sign-off's checker 0; from an empty build folder
cts-5       5481119    clock tree   +0.2      0.0        +5.4        not run   —      9,033 / 8,427; 35 tree buffers moved to their loads
grt-7       5481119    global rt.   +40.1     0.0        +10.0       0         —      9,155 / 8,427
route-6     5481119    final        +25.8     0.0        −3.1        0         0      9,155 / 8,427; GDS; sign-off: hold −1.55 ps at FF on 1 endpoint
eco-5       6da3724    ECO, final   +25.7     0.0        +5.3        0         0      9,156 / 8,427; 12 hold buffers; GDS; sign-off passes
signoff-5   469da81    ECO, final   +25.7     0.0        +5.4        0         0      9,156 / 8,427; sign-off's figures; ``make signoff`` from an empty build folder, layout equal to eco-5's
cts-6       21c1df3    clock tree   −0.4      −0.0004    +8.6        not run   —      8,812 / 8,427; release 1.1 design; 39 gate delay buffers, chains by clock leaf, 2,720 hold buffers
grt-8       21c1df3    global rt.   +26.0     0.0        +1.8        0         —      8,945 / 8,427; 63,215 cells; legalizing took 14 ps of setup and 12 ps of hold
grt-9       c3a9895    global rt.   +40.0     0.0        +8.2        0         —      8,950 / 8,427; 63,262 cells; second repair round after legalizing; 3,781 hold buffers
signoff-6   c3a9895    final, base  +42.6     0.0        +5.6        0         0      8,950 / 8,427; sign-off's figures on the routed base (FAIL on slew, 34 pins); the ECO stopped with 523 routing markers
signoff-7   717ec9f    ECO, final   +42.8     0.0        +12.1       0         0      8,957 / 8,427; sign-off's figures, release 1.1; two ECO rounds (70 and 2 cells); 63,334 cells, 3,845 hold buffers
grt-10      db103d8    global rt.   +40.2     0.0        +13.5       0         —      8,923 / 8,427; 62,946 cells; ``pclk`` leaves on their nearest branch: ``pclk`` spread 23.7 ps, farthest port register +15.7 ps
signoff-9   db103d8    ECO, final   +41.0     0.0        +12.1       0         0      8,928 / 8,427; sign-off's figures, release 1.1; two ECO rounds (42 and 8 cells); 62,996 cells, 3,594 hold buffers
eco-11      977ca2b    ECO, final   +28.9     0.0        +12.1       0         0      8,932 / 8,427; sign-off's timing on the trial of ECO 1 on signoff-9's layout (fourth run): 46 cells added, 112 nets rerouted, no start cell moved; 63,042 cells
signoff-10  a1400bf    ECO, final   +28.9     0.0        +12.1       0         0      8,932 / 8,427; sign-off's figures, release 1.2: ECO 1 on release 1.1's layout, 46 cells added, 112 nets rerouted; 63,042 cells
signoff-11  bae2cd2    ECO, final   +28.9     0.0        +12.1       0         0      8,932 / 8,427; sign-off's figures, release 1.3: ECO 1 with the tie at two lanes only, every figure equal to signoff-10's
==========  =========  ===========  ========  =========  ==========  ========  =====  ============================

==========  =========  ======================================================================
Run         Commit     Result
==========  =========  ======================================================================
bench-1     85076bf    lock, design, bench, coverage and mutants pass; 56 cycles a candidate
ci-1        d4b228f    ``.ci/run`` from a fresh clone with an empty HOME, 6 threads: passed in 25 min 16 s
ci-2        fc11f41    ``.ci/run`` from a fresh clone with an empty HOME, 6 threads: passed in 26 min 10 s
ci-3        d1206fe    ``.ci/run`` from a fresh clone: failed in the floorplan check, starting utilization 46.75% against 48% (outline of the trial synthesis)
ci-4        331d005    ``.ci/run`` from a fresh clone with an empty HOME, 6 threads: passed in 22 min 58 s
ci-5        5b53a29    ``.ci/run`` from a fresh clone with an empty HOME, 6 threads: passed in 20 min 56 s
ci-6        6ff790f    ``.ci/run`` from a fresh clone with an empty HOME, 6 threads, beside a detailed route on 8: passed in 20 min 48 s
ci-7        df310e0    ``.ci/run`` from a fresh clone with an empty HOME, 6 threads: passed in 19 min 58 s
ci-8        d508618    ``.ci/run`` from a fresh clone with an empty HOME, 6 threads, beside a sign-off run on 4: passed in 28 min 6 s
ci-9        71c8b02    ``.ci/run`` from a fresh clone with an empty HOME, 6 threads, beside a detailed route on 8: passed in 21 min 8 s
ci-10       7142bfa    ``.ci/run`` from a fresh clone with an empty HOME, 6 threads, beside a sign-off run on 12: passed in 25 min 48 s
ci-11       6fd63db    ``.ci/run`` from a fresh clone with an empty HOME, 6 threads, beside the ECO on 8: passed in 24 min 53 s
ci-12       a75ea71    ``.ci/run`` from a fresh clone with an empty HOME, at the default of 14 threads, alone on the machine: passed in 21 min 55 s
ci-13       5f410c0    ``.ci/run`` from a fresh clone with an empty HOME, at the default of 14 threads, alone on the machine: passed in 21 min 11 s (ci: 6 passed, 0 failed)
ci-14       b24485e    ``.ci/run`` from a fresh clone with an empty HOME, at the default of 14 threads, alone on the machine: passed in 24 min 25 s (ci: 7 passed, 0 failed, 0 not run), the floorplan's drop estimate 1.457%
trial-1     5f0454b    structure, crossings, macros, grid pass on the clock-tree database after two fixes
trial-2     5f0454b    structure, equiv, crossings, rtl pass on the global-routed database; gatesim fails from a random start (commit captured before the APB reset acts), fixed in 07304d3
trial-3     7c7dc6b    size, structure, macros, equiv, crossings, rtl, gatesim pass on the global-routed database of the frozen RTL; grid finds repair buffers not yet connected to supply
signoff-1   db5ed85    whole ``signoff run`` on route-3's base in both modes: FAIL on slack, electrical, clocks, routing (and record, until ``--record``); every failed item then in ``signoff/pending``, and a third run OPEN; drop 1.51%, drc 0; own checks pass after a fix to the floorplan check
eco-1       6ff790f    the ECO up to legalization on the global-routed database: 4 clock leaf cells moved and 1 sized, hold repaired (−8.2 to +8.6 ps at FF), 482 pins over the slew limit on constant nets to 0
eco-2       db5ed85    the ECO on route-3's base: 33 cells added, 21 resized, 23 moved; setup −16.1 to +5.2 ps, hold at FF −9.2 to +5.3 ps, 599 pins over the slew limit to 0 before its reroute; reroute not finished
bench-2     d67bc1e    design, bench, coverage, mutants pass; a new windows test kills the tone ingress survivor, three survivors left with reasons
signoff-2   cd978ae    whole ``signoff run`` on route-4's base in both modes: setup, hold and clock pin slew pass; Liberty slew on register file constant nets (106 pins at SS) and one M3 short remain in ``signoff/pending``, and a second run reads OPEN; own checks pass
signoff-3   7573dcc    ``make signoff`` from an empty build folder on 14 threads in 3 h 11 min: routed with no violation; the recording run failed only on stale pending rows, and a second run reads OPEN with hold at FF (2 endpoints, worst −3.3 ps) the only miss; own checks and views pass
eco-3       7573dcc    the ECO on route-5's base: 22 hold buffers close hold at FF by its own timing (−3.3 to +5.0 ps); its reroute left 562 and 522 violations after iterations 0 and 1, about 18 min each, 515 of them fixed spacing markers on M1 and M2, and was stopped by hand in iteration 2
eco-4       f7aa2e4    the ECO on route-6's base with the nets over new cells rerouted: 548 violations after the first iteration, stopped; a router trial with nothing changed found 511 markers, all on tree nets with the double-spacing rule
eco-5       6da3724    the ECO on route-6's base with the tree's rules taken off before routing: 12 hold buffers, routed to 0 violations in three iterations (36, 5, 0); hold at FF −2.4 to +5.3 ps by its own timing
signoff-4   add3de9    ``make signoff SIGNOFF_ARGS=--record`` on the release build folder with the variant eco: SIGNOFF PASS (28 passed) with an empty pending list; own checks and views pass
regfile-1   46883f9    register file constant logic and the worst Liberty slew, on signoff-4's databases and three synthesis runs: one constant port bit left (``write_address[0]``, 714 cells); the worst slew net carries a live address bit, which global route reads 1.4 to 1.54 times low; an ECO slew margin proposed, not run
margins-1   add3de9    the flow's drop (10.4%, stock final report at 0.63 V and default activity) against sign-off's 1.50% (workload at TT); hold at FF on an SRAM write-data input (late SRAM clock feed) and the farthest port register (chain 13's tail behind a shared buffer); fixes tried at the tree stage, not adopted
bench-3     469da81    SBY miters from reset on the three survivors of bench-2, and proofs of the rules they assume on the driving logic: all three mutants proved equivalent to the RTL, ``make formal-mutants`` 6 of 6 PASS
signoff-5   469da81    ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone and an empty build folder on 14 threads in 3 h 0 min 56 s, at most 28.9 GB: SIGNOFF PASS (28 passed) with the die-area goal and an empty pending list; own checks and views pass; every figure equal to signoff-4's
release-1   9f1ecf6    ``signoff run ... --release`` on signoff-5's build folder in 16 min 21 s: SIGNOFF PASS (29 passed, the record check included)
views-1     9f1ecf6    ``make views`` on signoff-5's build folder: sign-off's parasitics for SS, TT and FF and the models from them, equal to signoff-5's models; views check passes
bench-4     3414783    lock, design, bench, coverage and mutants pass on the register file tie, with the draw and the three survivors of bench-3 unchanged
power-1     b24485e    sign-off's power and drop over the workload's third transform on release 1.0's layout: 64.66 mW, 1.31% and 1.50%, 0.003 points over the whole run; the window goes into the sign-off configuration
formal-1    3414783    the register file tie proved equal to the frozen RTL: the rule on the sequencer and lane 0 (abc pdr) and the equivalence of the tops with the rule (equiv_induct, 12,857 of 12,857), ``make formal-regfile-tie`` in 90 s; a copy tied to 1 fails with 1,007 unproven
tree-1      b24485e    release 1.0's clock spread and hold buffers traced: early gates hung high in the tree, scan hops between clock leaves (3,149 hold buffers), SRAM write data (1,807)
signoff-6   c3a9895    ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone and an empty build folder on 14 threads: detailed route clean in 54 min, then the ECO's reroute left 523 markers and the run stopped after 2 h 15 min; the whole sign-off of the routed base: SIGNOFF FAIL on electrical (34 pins over the slew limit) and record only, drop 1.63% and 1.49%
eco-6       c3a9895    the ECO again on signoff-6's base with the wires taken off the 309 nets that the markers name: the same 523 markers after the round, stopped by hand; not committed
eco-7       c3a9895    the ECO on signoff-6's base with its slew repair off (62 hold buffers alone): the same DRT-1231 stop, then 380 markers held for 14 iterations, 228 at signoff-6's places; stopped by hand; not committed
eco-8       c3a9895    router trial on signoff-6's base with nothing changed: no marker up to 40% of the first iteration, then the same DRT-1231 stop; the markers of eco-6 and eco-7 come from the touched nets, and the DRT-1231 from the base
ci-15       3f26d6c    ``.ci/run`` from a fresh clone with an empty HOME, at the default of 14 threads, beside run eco-7 on 8: passed in 25 min 49 s (ci: 7 passed, 0 failed, 0 not run)
eco-9       c3a9895    the ECO on signoff-6's base with 717ec9f's routing in processes of their own: DRT-1231 in attempt 1, attempt 2 in a new process clean (1,645, 91, 23, 2, 2, 0); extracted hold at FF +4.4 ps against +12.1 ps before the reroute (``apb_wdata[10]`` lost 4.6 fF of coupling)
eco-10      717ec9f    the second ECO round alone on eco-9's result: 2 hold buffers, routed clean in one attempt (183, 9, 5, 0); extracted hold at FF +12.1 ps, setup at SS +42.8 ps
signoff-7   717ec9f    ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone and an empty build folder on 14 threads in 2 h 34 min 49 s: SIGNOFF PASS (28 passed); exit 2 on the floorplan check's synchronizer item, which followed one hold buffer only (fixed in 19d5e01); every stage up to the ECO equal to signoff-6's
ci-16       91a541b    ``.ci/run`` from a fresh clone with an empty HOME, at the default of 14 threads and the lowest priority, beside run signoff-8 on 14: passed in 19 min 36 s (ci: 7 passed, 0 failed, 0 not run)
ci-17       a2d9eb1    ``.ci/run`` from a fresh clone with an empty HOME, at the default of 14 threads, alone on the machine after release-3: passed in 29 min 42 s (ci: 7 passed, 0 failed, 0 not run)
signoff-8   91a541b    ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone and an empty build folder on 14 threads: every stage through global route equal to signoff-7's; the detailed router was killed for want of memory after 46 min 40 s, with record release-2's runs beside it
own-1       91a541b    ``make signoff-own`` on signoff-7's build folder: 16 of 16 chains flush (self-test catches chain 3's wrong length), no unknown control output on the RTL or the netlist, block report, floorplan check 59 of 59, picture
views-2     717ec9f    ``make views`` inside signoff-7: views check passes and fails on both broken copies; ``clk`` to ``fh_out_data[0]`` 462.0, 335.1 and 263.4 ps at SS, TT and FF
drc-1       717ec9f    sign-off's drc with seeds 2 to 5 on signoff-7's build folder: each 0 markers outside the stock rules on 76 windows; the union with the default draw 191 of 378 windows
release-2   717ec9f    ``signoff run ... --release`` on signoff-7's build folder: beside the drc runs on 3 cores, SIGNOFF FAIL on rtl alone (the netlists compared optimised, lane 1's gate enables unmatched); alone on the machine in 17 min 19 s, SIGNOFF PASS (29 passed, record included); whole-run power 63.47 mW, drop 1.23% and 1.49%
views-3     db103d8    ``make views`` inside signoff-9: views check passes and fails on both broken copies; ``clk`` to ``fh_out_data[0]`` 451.2, 327.4 and 256.7 ps at SS, TT and FF
release-3   db103d8    ``signoff run ... --release`` on signoff-9's build folder, alone on the machine, in 18 min 5 s: SIGNOFF PASS (29 passed, the record check 17 of 17); whole-run power 63.4 mW, drop 1.23% and 1.49%
drc-2       db103d8    sign-off's drc with seeds 2 to 5 on signoff-9's build folder: each 0 markers outside the stock rules on 76 windows; the union with the default draw 193 of 378 windows
formal-2    2acb0d1    ECO 1's proofs on the patched units: 12 of 12 proofs pass (counter rules and equality with release 1.1 while no count is at 0xFFFF, from reset and one step from any state); 20 runs on wrong copies end as expected (16 FAIL, 4 UNKNOWN)
bench-5     2acb0d1    ECO 1's bench: release 1.1's locked bench on the patched RTL fails only test=registers at DISCARD_COUNT (the expected finding); the patched bench with test=saturation passes (23.9 s), coverage 99.5% of lines and 99.3% of branches, mutants 28 of 30 and 19 of 20
own-2       977ca2b    ``make signoff-own RELEASE_VARIANT=eco1`` on eco-11's third run's layout: 16 of 16 chains flush (self-test catches the broken chain), no unknown control output on the patched RTL or the netlist, block report, floorplan check 59 of 59, picture
views-4     977ca2b    ``make views`` on eco-11's third run's layout with its sign-off extraction: views check passes; LEF and scan chains equal release 1.1's, 46 more cells, ``clk`` to ``fh_out_data[0]`` 452.7, 328.6 and 257.7 ps at SS, TT and FF
ci-18       977ca2b    ``.ci/run`` from a fresh clone with an empty HOME, at the default of 14 threads, beside eco-11's run through the flow's stamps on 8: passed in 30 min 14 s (ci: 8 passed, 0 failed, 0 not run), ECO 1's bench, proofs and locked-bench finding included
lanes-1     c58c5fa    the model's 15 cases at one and three lanes on ECO 1's copy: pass with the tie at two lanes only (``make eco1-lanes``, 109 s), fail on release 1.1's top in case delays (TA 31 at one lane, metric -2.344 at three); coverage 99.5% and 99.3% with the lane-count condition, 82.8% of branches with a schedule function in the top
formal-3    8fc11c1    the register file tie at 1, 2 and 3 lanes on ECO 1's copy: rule proved at two lanes and failing in one transform at one and three; mended top equal to the frozen top at each count; release 1.1's top fails at one and three lanes (1,072 unproven)
ci-19       78e289d    ``.ci/run`` from a fresh clone with an empty HOME, at the default of 14 threads and the lowest priority, beside release run signoff-10: passed in 31 min 48 s (ci: 8 passed, 0 failed, 0 not run), the cases at one and three lanes included
signoff-10  a1400bf    ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` from a fresh clone and an empty build folder in 3 h 58 min 13 s: release 1.1 rebuilt equal to signoff-9 and SIGNOFF PASS (27 passed); ECO 1 on it, 46 cells, 112 nets, router clean in one attempt; SIGNOFF PASS nprach_eco1 (28 passed), setup +28.9 ps at SS, hold +12.1 ps at FF; own checks, proofs, locked-bench finding and views pass; exit 0
release-4   a1400bf    ``signoff run signoff/nprach_eco1.toml --release`` inside signoff-10: SIGNOFF PASS (29 passed, the record check 17 of 17)
views-5     a1400bf    ``make views`` inside signoff-10 on ECO 1's layout: views check passes and fails on both broken copies; against release 1.1's views written again from the same build folder, LEF and scan chains identical, 46 more cells, arcs within 1.2 ps, ``clk`` to ``fh_out_data[0]`` 451.3, 327.4 and 256.8 ps at SS, TT and FF
tie-1       6dbe904    ECO 1's sign-off, design, bench, coverage, mutants, equiv, rtl and frozen only, with the mended sources against signoff-10's layout: 7 of 7 pass, the rtl check proving the mended RTL equal to the routed netlist; not release 1.3's sign-off
ci-20       6dbe904    ``.ci/run`` from a fresh clone with an empty HOME, at the default of 14 threads, beside run tie-1 for its first 8 minutes: passed in 29 min 23 s (ci: 8 passed, 0 failed, 0 not run)
signoff-11  bae2cd2    ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` from a fresh clone beside the working checkout and an empty build folder, alone, in 3 h 52 min 24 s: release 1.1 rebuilt equal to signoff-10, SIGNOFF PASS (28 passed, lock included); ECO 1 on the mended sources, the same 46 cells and 112 nets, router clean in one attempt; SIGNOFF PASS nprach_eco1 (29 passed), every figure equal to signoff-10's; own checks, proofs, locked-bench finding and views pass
release-5   bae2cd2    ``signoff run signoff/nprach_eco1.toml --release`` inside signoff-11: SIGNOFF PASS (30 passed, the record check 17 of 17); after it, whole-run power 63.4 mW, drop 1.23% and 1.49%
views-6     bae2cd2    ``make views`` inside signoff-11: views check passes and fails on both broken copies; equal to views-5 byte for byte apart from the dates in the GDS headers and the SPEF files' ``*DATE`` line
drc-3       bae2cd2    sign-off's drc with seeds 2 to 5 on signoff-11's build folder: each 0 markers outside the stock rules on 76 windows; the union with the default draw 193 of 378 windows
ci-21       936e495    ``.ci/run`` from a fresh clone with an empty HOME, at the default of 14 threads, alone on the machine after run drc-3: passed in 28 min 57 s (ci: 8 passed, 0 failed, 0 not run)
==========  =========  ======================================================================
