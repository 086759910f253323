Release notes
=============

``nprach`` is released as one routed ASAP7 block: the timing ECO's variant of the layout up to release 1.1, and from release 1.2 ECO 1's variant, which patches release 1.1's layout. A release is named by a commit, as the README's section Releases gives it, and its layout is the one that a single ``make signoff`` built from an empty build folder at the commit that the README gives. The README gives every target against the figures of the current release and the one before. This page tells you what changed in each release and why, which runs built it, which paths set its clock, and what is known to be weak in it. The newest release comes first.

The timing tables are read from sign-off's own timing report of the release's build run, functional mode. The setup table gives the worst endpoint of each of the five worst endpoint groups at SS. An endpoint group holds the endpoints of one register bank or port bus of one unit, and a unit is an instance of an RTL module at the top level (``u_regfile``, ``g_cell[2].u_hop_buffer``). The hold table gives the worst endpoint of each of the five worst groups at FF. Register names are given without the cell suffix that synthesis adds (``$_DFF_P_`` and the like). Every figure on an SRAM pin is an estimate, because the SRAM has a typical timing view only.

Release 1.3
-----------

Release 1.3 is commit bae2cd2. It mends the register file tie of release 1.1, which applied at every lane count although only the two-lane schedule gives lane 0 even upper entries alone, so that at one and three lanes every transform was wrong. The top now ties the bit at two lanes only (``eco/eco1/tie_rtl.patch`` in ECO 1's sources). The block is built at two lanes, where the mended top elaborates as before, so release 1.3's layout, netlists, figures and hand-off views equal release 1.2's. Function at two lanes, outline, limits and every target of release 1.1 are kept, and every target is met.

Its layout is the one that run signoff-11 built: ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` from a fresh clone at commit bae2cd2, with ``build/`` linked to an empty folder, in 3 h 52 min 24 s, with nothing else on the machine. The detailed router reported at most 27.3 GB. The run rebuilt release 1.1 through both rounds of the timing ECO to GDS, with every stage repeating signoff-10, and its ``signoff run signoff/nprach.toml`` on the ECO's variant ended SIGNOFF PASS with 28 checks passed. ECO 1's layout flow then synthesized the mended sources, found the same 32 counter bits with a new next state, and made the same patch of 46 cells and 112 rerouted nets as in release 1.2, routed clean in the first attempt. The whole ``signoff run signoff/nprach_eco1.toml`` ended SIGNOFF PASS with 29 checks passed, frozen, the die-area goal and the lock check included, and an empty pending list. Its rtl check found the mended RTL equal to the routed netlist, as run tie-1 had on release 1.2's layout, with the same 4 of 28,305 compare points resting on random cycles. Every check of the project's own passed on ECO 1's layout, ECO 1's proofs passed and failed on their wrong copies as expected, release 1.1's locked testbench gave its one known finding and nothing else, the hand-off views were written and checked, and the release bars passed on ECO 1's configuration with 30 checks, the record check 17 of 17 (run release-5). No step of the run failed, and it ended after the release bars. Its exit status was not kept.

The clone lay beside the folder that holds the locked limits this time, so the lock check ran and passed in all three sign-offs, where it had not been applicable in release 1.2's run.

The README at commit bae2cd2 still calls release 1.3 in progress, because its verdict came from this run. Later commits add only documents and run records, so ``git checkout bae2cd2`` followed by ``make signoff`` rebuilds release 1.3.

Runs before it
~~~~~~~~~~~~~~

``make eco1-lanes`` runs all 15 cases of the reference model at one and three lanes on ECO 1's sources and fails on release 1.1's top (run lanes-1). ``make eco1-formal-tie`` proves the tie's rule at two lanes, shows it failing at one and three, and proves the mended top equal to the frozen top of commit 07304d3 at each lane count, and ``make eco1-formal-tie-fail`` shows the equivalence failing on release 1.1's top at one and three lanes (run formal-3). Run tie-1 ran part of ECO 1's sign-off with the mended sources against release 1.2's layout before the release run.

Figures against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure that sign-off reports on ECO 1's layout is the same in both runs, and the timing reports differ only in the paths of the files read. The views differ only in the dates that the GDS and SPEF writers put in.

=========================================  ===========================  ===========================
Figure                                     Release 1.2 (signoff-10)     Release 1.3 (signoff-11)
=========================================  ===========================  ===========================
Setup WNS at SS, functional and shift      +28.9 ps, +557.6 ps          +28.9 ps, +557.6 ps
Hold WNS at SS, TT, FF                     +23.9, +19.2, +12.1 ps       +23.9, +19.2, +12.1 ps
Worst Liberty slew (corner)                268.0 ps (SS)                268.0 ps (SS)
Registers at ports, ``clk`` and ``pclk``   29.3 ps, 14.7 ps             29.3 ps, 14.7 ps
``clk`` spread at SS, sign-off's skew      81.8 ps, 74.4 ps             81.8 ps, 74.4 ps
Clock pin slew at TT                       47.5 ps                      47.5 ps
Placed cells, hold buffers by name         63,042; 3,653                63,042; 3,653
Cell area, utilization                     8,932.0 µm², 52.2%           8,932.0 µm², 52.2%
SLVT share                                 1.3%                         1.3%
Register file area                         1,342.4 µm²                  1,342.4 µm²
Power at TT, third transform               64.3 mW                      64.3 mW
Drop VDD and VSS, third transform          1.36%, 1.63%                 1.36%, 1.63%
Drop VDD and VSS, whole run                not measured                 1.23%, 1.49% (release-5)
Power at TT, whole run                     not measured                 63.4 mW (release-5)
drc windows without a new marker           76 of 378                    193 of 378, five seeds (drc-3)
Wire length                                513,753 µm                   513,753 µm
Gate-level simulations                     22 of 22                     22 of 22
Model cases at one and three lanes         fail (case ``delays``)       15 of 15 at each (lanes-1)
From an empty build folder                 3 h 58 min, beside others    3 h 52 min, alone
=========================================  ===========================  ===========================

The figures that release 1.2 left unmeasured were measured on release 1.3's layout, which is release 1.2's: sign-off's drc with four more seeds found no marker outside the stock rules on 193 of the 378 windows (run drc-3), and the whole run's power and drop equal release 1.1's (run release-5). Sign-off's verdict stays on its own draw of 76 windows, and the other 185 windows were not checked.

What sets the clock
~~~~~~~~~~~~~~~~~~~

The worst paths are release 1.2's, with the same slacks: at SS the discard counter's bits 14 and 15 through ECO 1's OR2x2 (+28.9 ps), then the hop buffers' merge registers of cells 2, 3, 1 and 4 (+41.0 to +44.5 ps); at FF ``g_lane[0].u_lane/rotate_upper_q[11]/D`` (+12.09 ps), then the detector's log registers, fronthaul stage 0 and lane 0's operand address (+12.21 to +12.41 ps). Sign-off's timing reports of run signoff-11 give these worst groups with these slacks, and the tables under Release 1.2 give them in full.

Known weaknesses
~~~~~~~~~~~~~~~~

* Sign-off's bench, gatesim and mutants run at two lanes only, because the testbench sets no parameter. The cases at one and three lanes run in ``make eco1-lanes``, which CI runs, but the testbench's runs other than the cases hold the block to the two-lane cadence (transform span limits, watchdogs and the APB reset's wait) and fail at one and three lanes on those limits, not on the RTL.
* The proofs of the hop buffers' driver rules and of the window end (``tests/formal/driver_rules.sv`` and ``transform_rules.sv``) are made with the two-lane sequencer only. They hold for the block as built.
* ``make eco1-formal-tie`` reads the frozen top from the repository's history (``git show 07304d3``), so it needs a clone with history, and CI does not run it.
* Carried from release 1.2: setup at SS +28.9 ps (ECO 1's patch timed before legalization), 23 nets of room in the nets_rerouted goal, the SDC's reference register that moves on small changes of the mean clock arrival, the locked testbench's registers finding by design, block equality resting on the register difference check and the unit miters, the rtl check's 4 of 28,305 points on random cycles, no mutant on the new counter lines, and error counts whose differences mean nothing once they read 0xFFFF.
* Carried from release 1.1: the ``clk`` port registers at 29.3 ps against the 30 ps of release 1.1, a typical-only SRAM view, drc on a sample of the windows, equiv and rtl compared with ``scan_en`` at 0 only, a static drop with ideal supplies at the M9 pins, and timing models without driving cells or derates.

Release 1.2
-----------

Release 1.2 is commit a1400bf. It makes two error counters saturate, as a functional ECO on release 1.1's layout. Function, outline, limits and every other behaviour of release 1.1 are kept, and every target of release 1.1 is met.

Its layout is the one that run signoff-10 built: ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` from a fresh clone at commit a1400bf, with ``build/`` linked to an empty folder, in 3 h 58 min 13 s, beside proofs, testbench builds and a CI run at the lowest priority. The detailed router reported at most 27.2 GB. The run rebuilt release 1.1 through both rounds of the timing ECO to GDS, and its ``signoff run signoff/nprach.toml`` on the ECO's variant ended SIGNOFF PASS with 27 checks passed, with every figure that signoff-9 recorded equal to it (setup +41.0 ps at SS, 62,996 cells, 513,295 µm of wire, 64.30 mW). Beside that sign-off, ECO 1's layout flow patched the routed database on 8 threads. It added 46 cells, rerouted 112 nets and moved, resized or removed no start cell, and the router ended with no violation in its first attempt. The whole ``signoff run signoff/nprach_eco1.toml`` then ended SIGNOFF PASS with 28 checks passed, frozen and the die-area goal included, and an empty pending list. Every check of the project's own passed on ECO 1's layout, ECO 1's proofs passed and failed on their wrong copies as expected, release 1.1's locked testbench gave its one known finding and nothing else, the hand-off views were written and checked, and the release bars passed on ECO 1's configuration (run release-4). The run exited 0.

The lock check was not applicable in either sign-off, because the fresh clone lay outside the folder that holds the locked limits. ``signoff lock`` in the working checkout passed on the same limits (36 files, none changed).

The README at commit a1400bf still calls release 1.2 in progress, because its figures came from this run. Later commits add only documents, run records and the changes of release 1.3, so ``git checkout a1400bf`` followed by ``make signoff`` rebuilds release 1.2.

=================  ===================================  =============================  ===========================
Register           Counter                              Releases 1.0 and 1.1           Release 1.2
=================  ===================================  =============================  ===========================
``DISCARD_COUNT``  ``u_tone_ingress.discard_count_q``   Wraps at 16 bits               Stops at 0xFFFF and holds
                                                                                       it until a core reset
``DROP_COUNT``     ``u_arbiter.drop_count``             Wraps at 16 bits               Stops at 0xFFFF and holds
                                                                                       it until a core reset
=================  ===================================  =============================  ===========================

``WINDOW_COUNT`` and ``REPORT_COUNT`` keep wrapping. The reason for the change and the way the ECO is derived are in Tuolumne-NPRACH specification, section Saturating error counters (release 1.2).

Runs before it
~~~~~~~~~~~~~~

The ECO was tried on a copy of signoff-9's database (run eco-11), where it gave the same cells, nets and slacks as in signoff-10. The own checks (run own-2) and the views (run views-4) were first run on the layout of an earlier run of the trial, which rerouted 197 nets. The proofs of the change and its testbench runs are runs formal-2 and bench-5.

Figures against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================================  ===========================  ===========================
Figure                                     Release 1.1 (signoff-9)      Release 1.2 (signoff-10)
=========================================  ===========================  ===========================
Setup WNS at SS, functional and shift      +41.0 ps, +557.6 ps          +28.9 ps, +557.6 ps
Hold WNS at SS, TT, FF                     +23.9, +19.1, +12.1 ps       +23.9, +19.2, +12.1 ps
Worst Liberty slew (corner)                268.0 ps (SS)                268.0 ps (SS)
Registers at ports, ``clk`` and ``pclk``   29.3 ps, 14.7 ps             29.3 ps, 14.7 ps
``clk`` spread at SS, sign-off's skew      81.8 ps, 74.4 ps             81.8 ps, 74.4 ps
Clock pin slew at TT                       47.5 ps                      47.5 ps
Placed cells, hold buffers by name         62,996; 3,653                63,042; 3,653
Cell area, utilization                     8,927.9 µm², 52.2%           8,932.0 µm², 52.2%
SLVT share                                 1.3%                         1.3%
Register file area                         1,342.4 µm²                  1,342.4 µm²
Power at TT, third transform               64.3 mW                      64.3 mW
Drop VDD and VSS, third transform          1.36%, 1.63%                 1.36%, 1.63%
Wire length                                513,295 µm                   513,753 µm
Gate-level simulations                     20 of 20                     22 of 22
From an empty build folder                 3 h 23 min                   3 h 58 min, release 1.1 included
=========================================  ===========================  ===========================

The whole run's power and drop, and drc with more seeds, were not measured for release 1.2.

What sets the clock
~~~~~~~~~~~~~~~~~~~

The worst setup group at SS is now the discard counter, whose bits 14 and 15 pass through ECO 1's new OR2x2 (about 22 ps). The hop buffers' merge registers follow with the slacks of release 1.1, and no drop counter bit is among the worst groups.

.. list-table:: Worst setup paths at SS, sign-off's timing report of run signoff-10 (functional mode)
   :header-rows: 1
   :widths: 25 24 28 15 8

   * - Endpoint group
     - Start point
     - End point
     - Unit
     - Slack
   * - ``u_tone_ingress.discard_count[*]``
     - ``u_tone_ingress.entry0_q[58]``
     - ``u_tone_ingress.discard_count[14]/D``
     - ``u_tone_ingress``
     - +28.9 ps
   * - ``g_cell[2].u_hop_buffer.merged_q[*]``
     - ``g_cell[2].u_hop_buffer.slot_high_q``
     - ``g_cell[2].u_hop_buffer.merged_q[105]/D``
     - ``g_cell[2].u_hop_buffer``
     - +41.0 ps
   * - ``g_cell[3].u_hop_buffer.merged_q[*]``
     - ``g_cell[3].u_hop_buffer.tones_q[14]``
     - ``g_cell[3].u_hop_buffer.merged_q[114]/D``
     - ``g_cell[3].u_hop_buffer``
     - +42.1 ps
   * - ``g_cell[1].u_hop_buffer.merged_q[*]``
     - ``g_cell[1].u_hop_buffer.word_q[0]``
     - ``g_cell[1].u_hop_buffer.merged_q[109]/D``
     - ``g_cell[1].u_hop_buffer``
     - +43.4 ps
   * - ``g_cell[4].u_hop_buffer.merged_q[*]``
     - ``g_cell[4].u_hop_buffer.word_q[50]``
     - ``g_cell[4].u_hop_buffer.merged_q[80]/D``
     - ``g_cell[4].u_hop_buffer``
     - +44.5 ps

In scan shift mode the worst hold endpoints at FF are the same, with the same slacks.

.. list-table:: Worst hold endpoints at FF, sign-off's timing report of run signoff-10 (functional mode)
   :header-rows: 1
   :widths: 60 25 15

   * - End point
     - Unit
     - Slack
   * - ``g_lane[0].u_lane/rotate_upper_q[11]/D``
     - ``g_lane[0].u_lane``
     - +12.09 ps
   * - ``u_detector.log_first_q[5]/D``
     - ``u_detector``
     - +12.21 ps
   * - ``u_fh_stage_0.out_data[220]/D``
     - ``u_fh_stage_0``
     - +12.30 ps
   * - ``g_lane[0].u_lane/operand_address_q[8]/SI``
     - ``g_lane[0].u_lane``
     - +12.36 ps
   * - ``u_detector.log_before_q[5]/D``
     - ``u_detector``
     - +12.41 ps

Known weaknesses
~~~~~~~~~~~~~~~~

* Setup at SS fell from +41.0 to +28.9 ps, 8.9 ps above the 20 ps that the block keeps. ECO 1's patch is timed before legalization, and legalizing the new cells cost 7.6 ps of setup that the flow did not see, since nothing repairs after it (run eco-11).
* The register file tie applies at every lane count, as in release 1.1, so every transform at one and three lanes is wrong. The block is built at two lanes, so its layout, netlists and views are not affected. Release 1.3 mends it (runs lanes-1 and formal-3).
* Block-level equality rests on the register difference check (``flow/eco1_diff.tcl``) and the unit miters, not a whole-block proof. The arbiter miter reads out-of-range cell bits as 0.
* The rtl check compares 4 of 28,305 points on 20,000 random cycles only, as in release 1.1.
* No mutant of the default draw lands on the new counter lines.
* Once a count reads 0xFFFF, the difference between snapshots no longer gives the errors between them, and the block has no register that gives its release. The interface document and integration notes say so.
* A new cell placed more than 20 µm from its target would make the router take nets across it again. The nets_rerouted goal (at most 135, against 112) leaves 23 nets of room and would catch it.
* The SDC picks the register nearest the mean clock arrival as the reference for the port budgets. That choice moved from ``u_detector.pick_bin_q[0]`` to ``u_hop_pattern.g_cell[3].g_q[1]`` on a change of 0.06 ps in the mean, which moves every ``clk`` port budget by a fraction of a picosecond.
* Release 1.1's locked testbench fails on ECO 1's RTL in its registers run alone, which expects ``DISCARD_COUNT`` to wrap after 65,600 discarded beats and reads 0xFFFF. That finding stands as a listed miss of the locked bench, by design of the change.
* The run records release-2, signoff-5 and tree-1 still say "the README" for content that has moved to these notes.
* Carried from release 1.1: the ``clk`` port registers at 29.3 ps against the 30 ps of release 1.1, a typical-only SRAM view, drc on a sample of the windows, equiv and rtl compared with ``scan_en`` at 0 only, a static drop with ideal supplies at the M9 pins, and timing models without driving cells or derates.

Release 1.1
-----------

Release 1.1 is commit ab139fe. It removes the logic that served no function, takes out the hold buffers and the clock spread at the causes that release 1.0's records traced, and widens its three thin margins. Function, outline, limits and every target of release 1.0 are kept, and every target of release 1.1 is met.

Its layout is the one that run signoff-9 built: ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` from a fresh clone at commit db103d8, with ``build/`` linked to an empty folder, in 3 h 22 min 34 s and at most 28.7 GB in one process. The run rebuilt the RTL with the register file tie through synthesis, layout and both rounds of the timing ECO to GDS. The whole ``signoff run signoff/nprach.toml`` on the ECO's variant ended SIGNOFF PASS with 28 checks passed, the die-area goal included, and an empty pending list. Every check of the project's own passed, the hand-off views were written and checked in the same run, and the run exited 0 (run signoff-9). The same stages had taken 2 h 34 min 49 s in signoff-7, on a faster day of the machine.

The release commit differs from db103d8 only in run records and documents, among them ``runs/signoff.csv``, which the run itself writes and no flow stage reads, so ``git checkout`` of the release commit followed by ``make signoff`` rebuilds it. On the same build folder the release bars passed, sign-off's drc ran again with four more seeds, and the whole run's power and drop were measured (run release-3).

Runs before it
~~~~~~~~~~~~~~

Run signoff-6 (commit c3a9895) stopped in the timing ECO (runs signoff-6 and eco-9). Run signoff-7 (commit 717ec9f) ended SIGNOFF PASS but failed the floorplan check on a defect of the check, fixed in commit 19d5e01, and missed the ``pclk`` port target (30.5 ps). Commit 0889b9b had named signoff-7's layout release 1.1, and that candidate is superseded. Run signoff-8 (commit 91a541b) was killed by the out-of-memory handler in its detailed route while the release bars and drc seeds ran beside it (run signoff-8). Run grt-10 judged the ``pclk`` fix at global route before signoff-9's detailed route began.

Figures against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================================  ===========================  ===========================
Figure                                     Release 1.0 (signoff-5)      Release 1.1 (signoff-9)
=========================================  ===========================  ===========================
Setup WNS at SS, functional and shift      +25.7 ps, +656.4 ps          +41.0 ps, +557.6 ps
Hold WNS at SS, TT, FF                     +11.2, +12.0, +5.4 ps        +23.9, +19.1, +12.1 ps
Worst Liberty slew (corner)                319.3 ps (FF)                268.0 ps (SS)
Registers at ports, ``clk`` and ``pclk``   35.2 ps, 2.6 ps              29.3 ps, 14.7 ps
``clk`` spread at SS, sign-off's skew      119.3 ps, 104.2 ps           81.8 ps, 74.4 ps
Clock pin slew at TT                       48.4 ps                      47.5 ps
Placed cells, hold buffers inserted        65,908; 6,254                62,996; 3,594
Cell area, utilization                     9,156.2 µm², 52.3%           8,927.9 µm², 52.2%
SLVT share                                 1.3%                         1.3%
Register file area                         1,399.4 µm²                  1,342.4 µm²
Power at TT, whole run                     63.8 mW                      63.4 mW
Power at TT, third transform               64.7 mW (run power-1)        64.3 mW
Drop VDD and VSS, whole run                1.31%, 1.50%                 1.23%, 1.49%
Drop VDD and VSS, third transform          1.31%, 1.50% (run power-1)   1.36%, 1.63%
Wire length                                503,767 µm                   513,295 µm
From an empty build folder                 3 h 1 min                    3 h 23 min
=========================================  ===========================  ===========================

What changed
~~~~~~~~~~~~

* The register file no longer decodes a constant. Bit 0 of lane 0's upper write address, which the two-lane schedule never sets, is tied low at the register file's port, because synthesis kept its decode inside the kept register file (commit 3414783, run regfile-1). ``make formal-regfile-tie`` proves the changed RTL equal to the frozen RTL at every output from any state that the two share after reset, and ``make formal-regfile-tie-fail`` shows the proof failing on a copy tied high (run formal-1). The locked testbench, its coverage and mutants pass unchanged (runs bench-4 and signoff-9).
* Clock gates that the tree builder hangs high in the tree get delay buffers ahead of their clock pins, so that their registers arrive at the mean. These gates had set the spread and put the fronthaul outputs far from the mean at the port (runs tree-1 and cts-6).
* Each scan chain is stitched again after the tree in the order of its clock leaves. In release 1.0 two thirds of the scan hops joined flops on different leaves, and half of those needed hold buffers (3,149 on scan inputs alone).
* The hop buffers' merge registers, which launch the SRAM write data, arrive 15 ps after the mean, while each SRAM clock leads its registers by 25 ps. Late SRAM clock feeds now score worse than early ones (run margins-1), and an SRAM clock that still lands early is padded. The write data had taken 1,807 hold buffers for the SRAM's 50 ps hold.
* The chain end swap passes a buffer that the tail shares with functional logic, so that the tails of chains 13 and 14 move near the mean too (run margins-1).
* The repair before detailed routing aims at 14 ps of hold and repairs again when legalizing leaves less than half of either margin (runs grt-8 and grt-9). The ECO repairs on the extraction to 25 ps of setup, 12 ps of hold and 15% under the slew limit, so that 20 ps, 10 ps and 10% stay at sign-off.
* The ECO's detailed route runs one attempt a process. After DRT-1231, the router had kept the stopped attempt's markers into the next one in the same process and never cleared them (run eco-9).
* The ECO runs a second round on the first round's own extraction. The first round's reroute changes the coupling of nets that it did not touch. In run eco-9 it read +12.1 ps of hold at FF before its reroute and +4.4 ps after, on an input net that kept its wires. The second round added 2 hold buffers in signoff-7 and 8 in signoff-9, and ended at +12.1 ps both times (runs eco-9, signoff-7 and signoff-9).
* Sign-off counts power over the workload's third transform, where both lanes issue, because its drop is higher than the whole run's (run power-1). The whole run is measured beside it.
* The flow's own drop analysis is set up as run margins-1 found. The floorplan estimate counts the standard cells, and the stock analysis at the slow corner's supply is switched off. This was changed on main after release 1.0 and built for the first time here.
* The floorplan check follows chains of hold buffers from a synchronizer's first stage to its second (commit 19d5e01, run signoff-7).
* Each ``pclk`` leaf buffer hangs on the branch buffer nearest it (commit db103d8). In signoff-7 the tree builder had hung three leaves among the APB registers on the far branch buffer, 30 µm away, so that their registers' clock arrived 25 ps late and the ``pclk`` port registers lay 30.5 ps from their mean. The ``pclk`` spread fell from 49.8 to 24.5 ps and the port registers to 14.7 ps (runs grt-10 and signoff-9).

What sets the clock
~~~~~~~~~~~~~~~~~~~

The five worst setup groups at SS are the merge registers of five hop buffers, which launch the SRAM write data. The first group outside the hop buffers is the register file's clock-gate enables (``u_regfile/g_entry[19].u_gate.u_icg/ENA``, from ``u_fft_sequencer.pair_index[1]``, +47.2 ps), followed by ``u_detector.total_q[*]`` at +50.4 ps.

.. list-table:: Worst setup paths at SS, sign-off's timing report of run signoff-9 (functional mode)
   :header-rows: 1
   :widths: 25 24 28 15 8

   * - Endpoint group
     - Start point
     - End point
     - Unit
     - Slack
   * - ``g_cell[2].u_hop_buffer.merged_q[*]``
     - ``g_cell[2].u_hop_buffer.slot_high_q``
     - ``g_cell[2].u_hop_buffer.merged_q[105]/D``
     - ``g_cell[2].u_hop_buffer``
     - +41.0 ps
   * - ``g_cell[3].u_hop_buffer.merged_q[*]``
     - ``g_cell[3].u_hop_buffer.tones_q[14]``
     - ``g_cell[3].u_hop_buffer.merged_q[114]/D``
     - ``g_cell[3].u_hop_buffer``
     - +42.1 ps
   * - ``g_cell[1].u_hop_buffer.merged_q[*]``
     - ``g_cell[1].u_hop_buffer.word_q[0]``
     - ``g_cell[1].u_hop_buffer.merged_q[109]/D``
     - ``g_cell[1].u_hop_buffer``
     - +43.4 ps
   * - ``g_cell[4].u_hop_buffer.merged_q[*]``
     - ``g_cell[4].u_hop_buffer.word_q[50]``
     - ``g_cell[4].u_hop_buffer.merged_q[80]/D``
     - ``g_cell[4].u_hop_buffer``
     - +44.5 ps
   * - ``g_cell[0].u_hop_buffer.merged_q[*]``
     - ``g_cell[0].u_hop_buffer.write_low_q``
     - ``g_cell[0].u_hop_buffer.merged_q[108]/D``
     - ``g_cell[0].u_hop_buffer``
     - +45.8 ps

In scan shift mode the worst hold endpoints at FF are the same, with the same slacks.

.. list-table:: Worst hold endpoints at FF, sign-off's timing report of run signoff-9 (functional mode)
   :header-rows: 1
   :widths: 60 25 15

   * - End point
     - Unit
     - Slack
   * - ``g_lane[0].u_lane/rotate_upper_q[11]/D``
     - ``g_lane[0].u_lane``
     - +12.09 ps
   * - ``g_cell[3].u_hop_buffer.u_sram.u_ram/addr_in[4]`` (SRAM)
     - ``g_cell[3].u_hop_buffer``
     - +12.15 ps
   * - ``u_fh_stage_0.out_data[220]/D``
     - ``u_fh_stage_0``
     - +12.15 ps
   * - ``u_detector.log_first_q[5]/D``
     - ``u_detector``
     - +12.21 ps
   * - ``g_lane[0].u_lane/operand_address_q[8]/SI``
     - ``g_lane[0].u_lane``
     - +12.35 ps

Known weaknesses
~~~~~~~~~~~~~~~~

* The ``clk`` port registers lie 29.3 ps from their mean at SS, 0.7 ps inside the 30 ps of release 1.1 (24.0 ps in signoff-7, with the same tree step). The farthest, ``u_detector.low_low_q[54]``, is early. Its clock and the ``clk`` spread (81.8 ps, against 90.9 ps in signoff-7) moved after the ``pclk`` change although the tree step's log was line for line the same. The repairs after the tree took another course (316 fewer cells at global route), and what moved these two figures was not traced (runs grt-10 and signoff-9).
* The clock pin slew at TT rose from 39.7 ps in signoff-7 to 47.5 ps, at a ``pclk`` register, against the limit of 60 ps (48.4 ps in release 1.0). The near ``pclk`` branch buffer now drives 16 leaves in place of 13. That this sets the slew was not shown.
* The drop's worst node on VSS moved from SRAM 2's clock buffer to the hold buffers beside it on the top row (1.63% over the third transform, against 1.50% in release 1.0).
* The release bars' ``rtl`` check failed once on signoff-7's layout, run on 3 cores beside four drc runs. It compared the netlists optimised, where lane 1's clock-gate enables found no partner. Run again alone, it compared them as written and passed (run release-2). Why it took the other path was not found, and release 1.1's release bars were run alone for that reason (run release-3).
* The ECO's first round stopped once with DRT-1231 on ``u_detector.power_first_q[30]/SE`` in runs eco-9 and signoff-7, on a pin of the routed base whose access the router lost when it routed a routed block again. The second attempt routed clean. In signoff-9 the first attempt routed clean. Why the pin lost its access was not found.
* The ECO times nets whose pins do not change by the extraction that it starts from, so its own reroute can still move them. The second round's reroute was small (28 nets in signoff-9) and was not followed by a third.
* The register file tie applies at every lane count, though only the two-lane schedule allows it. At one and three lanes every transform is wrong. The block is built at two lanes, so its layout, netlists and views are not affected. Release 1.3 mends it (runs lanes-1 and formal-3).
* Carried from release 1.0: a typical-only SRAM view (every SRAM path figure is an estimate), drc on a sample of the windows (193 of 378 over five seeds, run release-3), equiv and rtl compared with ``scan_en`` at 0 only (4 of 28,305 points on random cycles), a static drop with ideal supplies at the M9 pins, and timing models without driving cells or derates.

Release 1.0
-----------

Release 1.0 is commit 1d214f7, which was tagged ``v1.0`` in the repository it was made in. Its layout is the one that run signoff-5 built: ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone at commit 469da81, with ``build/`` linked to an empty folder, on 14 threads, in 3 h 1 min and at most 28.9 GB in one process. The release commit differs from 469da81 only in files that no flow stage or sign-off reads, so ``git checkout 1d214f7`` followed by ``make signoff`` rebuilds it. The release bars passed on the same build folder (run release-1), and ``make views`` wrote the hand-off views (run views-1).

What was signed off is the frozen RTL (commit 07304d3) as the timing ECO's variant of the routed block, in functional and scan shift mode at SS, TT and FF, with every check of ``signoff`` and every check of the project's own passing. Its figures stand beside release 1.1's under Release 1.1, Figures against release 1.0.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 07304d3. The outline is fixed from a starting utilization of 48% of the frozen RTL's synthesis at a core twice as wide as tall, and never grows. Its coordinates are given in Tuolumne-NPRACH specification, section Floorplan.

An RTL change needs a reason from a report, a review finding or a failing test, and its record in ``runs/``. Release 1.1 carries one, the register file tie (commit 3414783), and the testbench and its cases are unchanged by it.

What sets the clock
~~~~~~~~~~~~~~~~~~~

The worst setup group at SS is the register file's clock-gate enables. Entry 5 sets the WNS, and entries 23 and 21 follow at +42.5 and +44.1 ps. The hop buffers' merge registers come next. The sign-off report that these tables come from is known to be run signoff-5's because its figures equal the run's record and the README's release 1.0 column, and because its goals check holds the die-area item that commit 469da81 added.

.. list-table:: Worst setup paths at SS, sign-off's timing report of run signoff-5 (functional mode)
   :header-rows: 1
   :widths: 25 24 28 15 8

   * - Endpoint group
     - Start point
     - End point
     - Unit
     - Slack
   * - ``u_regfile/g_entry[*].u_gate.u_icg/ENA``
     - ``u_fft_sequencer.pair_index[0]``
     - ``u_regfile/g_entry[5].u_gate.u_icg/ENA``
     - ``u_regfile``
     - +25.7 ps
   * - ``g_cell[2].u_hop_buffer.merged_q[*]``
     - ``g_cell[2].u_hop_buffer.slot_high_q``
     - ``g_cell[2].u_hop_buffer.merged_q[93]/D``
     - ``g_cell[2].u_hop_buffer``
     - +43.9 ps
   * - ``g_cell[3].u_hop_buffer.merged_q[*]``
     - ``g_cell[3].u_hop_buffer.write_low_q``
     - ``g_cell[3].u_hop_buffer.merged_q[68]/D``
     - ``g_cell[3].u_hop_buffer``
     - +44.9 ps
   * - ``g_cell[4].u_hop_buffer.merged_q[*]``
     - ``g_cell[4].u_hop_buffer.write_low_q``
     - ``g_cell[4].u_hop_buffer.merged_q[44]/D``
     - ``g_cell[4].u_hop_buffer``
     - +52.4 ps
   * - ``g_cell[0].u_hop_buffer.merged_q[*]``
     - ``g_cell[0].u_hop_buffer.write_low_q``
     - ``g_cell[0].u_hop_buffer.merged_q[97]/D``
     - ``g_cell[0].u_hop_buffer``
     - +53.0 ps

In scan shift mode the worst hold endpoints at FF are the same, with the same slacks. The worst is an SRAM write-data input.

.. list-table:: Worst hold endpoints at FF, sign-off's timing report of run signoff-5 (functional mode)
   :header-rows: 1
   :widths: 60 25 15

   * - End point
     - Unit
     - Slack
   * - ``g_cell[4].u_hop_buffer.u_sram.u_ram/wd_in[125]`` (SRAM)
     - ``g_cell[4].u_hop_buffer``
     - +5.43 ps
   * - ``u_fh_stage_0.out_data[25]/D``
     - ``u_fh_stage_0``
     - +5.69 ps
   * - ``u_report_egress.g_entry[15].value_q[34]/SI``
     - ``u_report_egress``
     - +5.78 ps
   * - ``u_detector.g_slot[0].log_q[5]/D``
     - ``u_detector``
     - +6.09 ps
   * - ``u_loader.words_q[227]/SI``
     - ``u_loader``
     - +6.67 ps

Known weaknesses
~~~~~~~~~~~~~~~~

* A typical-only SRAM view, so every figure on an SRAM path is an estimate.
* Sign-off's drc on 76 of 378 windows only.
* Equivalence with ``scan_en`` at 0 only.
* 714 cells of constant logic in the register file.
* 6,254 hold buffers and a ``clk`` spread of 119.3 ps.
* Timing models without driving cells or derates.
* A static drop with ideal supplies at the M9 pins (run signoff-5).
* Three thin margins: the Liberty slew at 319.3 ps at FF against 320 ps, hold at FF of +5.4 ps, and a port register 35.2 ps from the mean.

Release 1.1 takes up the constant logic, the hold buffers and the spread, and the three thin margins.
