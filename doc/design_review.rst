Design review
=============

The plan was read against the statement of work with the aim of breaking it on worked cases, and a second reading added six cases on window control and crossings. Later rows come from failures found in placement and in sign-off. Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. Testbench runs are named by their plusargs (``test=...``), and a case is one of the reference model's cases, all of which run in ``test=cases``.

Every testbench run and case named below is part of the bench that sign-off runs on the RTL and, in its gatesim check, on the synthesized and the routed netlists. They passed in release 1.0's release run, signoff-5, on the frozen RTL (commit 07304d3), in release 1.1's, signoff-9, on the RTL with the register file tie, in release 1.2's, signoff-10, on ECO 1's RTL with ECO 1's testbench, which adds the saturation run, and in release 1.3's, signoff-11, on the same RTL with the register file tie at two lanes only. The model's unit tests and schedule check run in ``make model-check``, which CI runs on every landing.

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The metric wraps. L(peak) − L(total) spans about −37 to 0, but signed 4.8 holds −8 to +7.996. A sidelobe at 2^21 in a total of 2^30 gives −9.0, which wraps to +7.0, passes any threshold and replaces the true peak in the arbiter.
     - high
     - L(peak) unsigned 5.8, L(total) unsigned 6.8, difference in 15 bits saturated at −8.0 before the threshold and the arbiter
     - Model unit test of the metric at −8 and below; case ``metric_clamp`` in run ``test=cases``; run ``test=windows`` (metrics below −8 and a report at exactly −8)
   * - 2
     - A core reset alone loses the hopping position. With 32 repetitions (eight windows) and ``rst_n`` pulsed in window 2, window 3 arrives without the transmission-start bit and the generator restarts at t = 0, so five windows accumulate on wrong preambles.
     - high
     - Pattern-valid bit per cell, cleared by a core reset, a new identity or an enable, set by a transmission-start window. Beats of a cell without a valid pattern are discarded and counted
     - Case ``core_reset`` in run ``test=cases``; run ``test=core_reset`` (discard count, then the first correct window after the next transmission start)
   * - 3
     - The configuration handshake acknowledged only between windows, so ``CTRL.FLUSH`` could never reach the core while a cell had stopped mid-window, and an APB reset during a long transfer could let the core capture changing data.
     - high
     - The core captures into a pending copy and acknowledges at once, and applies the copy when no pool window is open. ``CTRL.FLUSH`` has its own handshake
     - Cases ``flush_stalled`` and ``commit_mid_window``; run ``test=apb_reset`` sweeps an APB reset over every ``pclk`` cycle of a commit, a flush and a snapshot
   * - 4
     - The fronthaul stages took the core reset, but the bus has no ready, so beats arriving during a core reset and in the cycle after it were lost.
     - medium
     - The fronthaul stages have no reset and pass straight through a core reset
     - Every bench run checks the two-cycle latency on every cycle; ``test=core_reset`` does so across a core reset in mid-traffic
   * - 5
     - The report FIFO guard reserved eight entries, but after preamble 47 the window-end report is a ninth push, and the guard was checked before the previous flush ended. With one cell and six detections per preamble the FIFO reached 18 of 16 entries. A pool with no enabled cell closed at once and ran empty.
     - medium
     - The last candidate of a preamble waits for the previous flush and nine free entries. The pool closes only on window-end beats or a flush
     - Cases ``full_arbiter_one``, ``full_arbiter_six`` and ``all_disabled``; run ``test=backpressure`` holds ``report_ready`` low through full arbiters with one cell and with six
   * - 6
     - Accumulating per-antenna deliveries as complex values cancels devices whose antenna channels differ in phase.
     - medium
     - One antenna-combined delivery per subcarrier and symbol group. Repeated deliveries accumulate and saturate
     - Case ``saturate`` (repeated deliveries until every accumulator saturates both ways); run ``test=windows``
   * - 7
     - The timing advance had the wrong sign. A delay of d bins peaks at bin (32 − d) mod 32, so a device two bins late reported 30 bins.
     - medium
     - The detector reports (32 − peak bin) mod 32
     - Model unit test; case ``delays``; run ``test=windows`` checks that the timing advance equals the delay for 0 to 8 bins
   * - 8
     - A sustained workload cannot show 56 cycles per candidate, because a window's accumulation cannot overlap the previous transform.
     - medium
     - The figure is the transform's candidate interval over a full six-cell window, read from ``TRANSFORM_SPAN``. The whole-window interval is reported alongside
     - Run ``test=workload``: 56 cycles a candidate (16,072 over 287 intervals) and 64.18 for the whole window
   * - 9
     - Sparse M7 straps cannot hold 2% over the SRAM band. At 4 mW per SRAM the M6 run to an M7 strap 40 µm away drops about 6 mV and the stack about 15 mV.
     - medium
     - M7 at 25 µm or less per net over the SRAM band and channels, M8 at 20 µm or less
     - Run pdn-1 (floorplan-stage drop estimate and the M5 pitch trial); the sign-off ``ir`` check, 1.50% on VSS and 1.31% on VDD in run signoff-5; the two analyses compared in run margins-1
   * - 10
     - A plain list schedule of the 80 butterflies ends at cycle 40, giving a 57-cycle cadence.
     - low
     - Schedule found by search, checked by the model for the issue deadline and the detector's read deadlines
     - Model schedule check; bench run ``test=workload``

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - An enabled cell without a valid pattern never closes its window. A cell enabled between windows of another cell's long transmission has all its beats discarded, its window-end beat too, so the pool never closes and the next window's beats block the input until software flushes.
     - high
     - A discarded window-end beat of an enabled cell still closes that cell's window
     - Case ``enable_mid_transmission``
   * - 12
     - The sequence restarted only for the first transmission after a reset or enable. With back-to-back four-repetition transmissions, the second one was accumulated with f(4) to f(7) instead of f(0) to f(3).
     - high
     - Every window whose first beat has the transmission-start bit restarts the sequence
     - Case ``back_to_back``
   * - 13
     - A reset or enable in mid-window leaves the cells one window apart for good, because no beat carries a window number, and an interleaving front end deadlocks.
     - high
     - Bit 62 of the beat is a window parity common to all cells. After a core reset every beat is discarded until the parity changes, and a beat of an already closed window is discarded
     - Cases ``reset_mid_window`` and ``enable_mid_window``
   * - 14
     - A toggle synchronizer for ``CTRL.FLUSH`` creates a false flush when either domain is reset alone after an odd number of flushes.
     - medium
     - The flush has its own four-phase handshake with the request cleared by ``presetn``. It acts once per request and is ignored when no window is open
     - Run ``test=crossings`` (a core reset in each ``clk`` cycle of a flush transfer), run ``test=apb_reset`` (an APB reset in each ``pclk`` cycle), case ``flush_stalled``
   * - 15
     - The ingress and the configuration logic could read "window open" differently (per cell or per pool) and wait for each other.
     - medium
     - Both conditions are defined on the pool window. While a copy is pending, beats of the open pool window are still taken
     - Case ``commit_mid_window``
   * - 16
     - After a flush, a cell that missed a window continued with the pattern of the window it missed.
     - medium
     - Every valid pattern advances once each time the pool window closes, including by a flush
     - Case ``missed_window``

Changes after the reviews
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - The hop buffer's four-cycle beat adds each tone in the cycle in which its word leaves the SRAM. Placement missed 889 ps by 67 ps on this path (SRAM output at 240 ps, a 17-bit ripple add, saturation and merge), and global routing by 75 ps after a prefix adder took the ripple's place.
     - medium
     - The beat takes five cycles: the read word is registered, and the sum is formed and registered in a cycle of its own. Only the input rate of one cell changes, and the transform's cadence does not
     - Runs place-2 and grt-1; setup at SS +25.7 ps in run signoff-5; the whole-window interval of run ``test=workload`` (64.19 cycles a candidate)
   * - 18
     - Both resets at their minimum length from a random start. The core leaves its reset after about eight ``clk`` cycles, while the ``pclk`` side clears its random commit request only two to three ``pclk`` cycles after ``presetn`` falls. The core captured the random request and applied a random configuration, and ``STATUS.CORE_CONFIGURED`` read 1 after reset (sign-off gatesim, run ``test=registers`` from a random start, on the synthesized netlist).
     - high
     - The commit acknowledge follows the request during a core reset, as the flush and snapshot acknowledges did, so a request that is high when the core reset ends is never captured. A commit in flight at a core reset is lost, and you commit again
     - Runs ``test=registers`` (handshakes started in a core reset, a commit written in a core reset) and ``test=crossings`` (core reset swept over a commit), which fail on the earlier RTL; sign-off gatesim from random starts

Release 1.1
-----------

Release 1.0's own records named logic that served no function, hold buffers and clock spread, and three thin margins. Each of rows 19 to 24 was worked from a report of the released block before it was fixed; rows 25 to 27 come from the release runs of 1.1. Each fix is in release 1.1 (run signoff-9).

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - At two lanes, lane 0's upper write address is always even, but its bit 0 reaches the kept register file as a port, so synthesis keeps its decode there (714 cells and 60.6 µm² in a trial synthesis).
     - low
     - The top ties the bit low at the register file's port. The function is unchanged at two lanes. Release 1.1 applied the tie at every lane count, which row 33 mends
     - Run regfile-1 (trial B); the equivalence of the changed RTL to the frozen RTL from reset, with the proof failing on a copy tied high (run formal-1); run bench-4 (bench, coverage and mutants unchanged)
   * - 20
     - Clock gates that the tree builder hangs high clock their registers up to 60 ps before the mean (hop buffer 4's gates at 270 ps against a mean of 330.5 ps at SS), so the ``clk`` insertion delay spreads over 119.3 ps and the fronthaul outputs sit far from the mean at the port.
     - medium
     - A chain of delay buffers ahead of each early gate, sized from the tree's own timing
     - Runs tree-1 and cts-6; the block report's spread and sign-off's clocks check in the release run
   * - 21
     - The stitch after placement orders each chain by location only, so two thirds of the scan hops join flops on different clock leaves, and half of those need hold buffers (3,149 hold buffers on scan inputs alone in release 1.0).
     - low
     - Each chain is stitched again in the order of its clock leaves once the tree is built
     - Runs tree-1 and cts-6; the scan flush of every chain on the routed netlist in the release run
   * - 22
     - The SRAM clock leads the mean of its hop buffer's registers, not the merge registers that launch its write data, so the 50 ps hold at ``wd_in`` took 1,807 hold buffers, and hold at FF passed by 5.4 ps on one of those pins.
     - medium
     - The merge registers' gates aim 15 ps past the mean, late SRAM feeds score worse than early ones, and an early SRAM clock is padded to its aim
     - Runs margins-1 and cts-6; hold at FF in the release run
   * - 23
     - The worst Liberty slew read 319.3 ps at FF against 320 ps, on a register file read address net whose extraction reads 1.4 to 1.5 times its global route estimate. The ECO repaired slew only over the limit.
     - low
     - The ECO repairs every net to 15% under the limit on the extraction
     - Run regfile-1; sign-off's electrical check and the worst slew at each corner in the release run
   * - 24
     - The drop was judged on the power of the whole workload run, which includes idle stretches. Over the third transform, with both lanes issuing, the power is 1.4% higher.
     - low
     - Sign-off counts power over the third transform, and the whole run is measured beside it
     - Run power-1; sign-off's ir check and the whole-run measurement in the release run
   * - 25
     - The ECO's detailed route on the routed block stopped with DRT-1231 (a pin without an access point), and its second attempt in the same process started with the first attempt's 523 markers and never cleared them, so the first release run of 1.1 ended without a layout.
     - high
     - Each routing attempt of the ECO runs in a process of its own, from a written database with the named nets unrouted
     - Runs eco-9, signoff-7 and signoff-9 (the ECO's routing attempts and their violation counts)
   * - 26
     - The ECO times every net whose pins do not change by the extraction that it starts from, but its reroute changes the wires beside such nets. In run eco-9 ``apb_wdata[10]`` kept its wires and lost 4.6 of its 20.0 fF once its neighbour was routed away through a new hold buffer, and hold at FF fell to +4.4 ps against the +12.1 ps that the ECO had read.
     - medium
     - The ECO runs a second round on the first round's own extraction
     - Runs eco-9 (eco-10), signoff-7 and signoff-9 (hold at FF after each round and at sign-off)
   * - 27
     - The tree builder hung three ``pclk`` leaves among the APB registers on the far branch buffer, 30 µm away, once the move to the centroids had taken that buffer to the middle of its own leaves. Their registers' clock arrived 25 ps after their neighbours', and the ``pclk`` port registers lay 30.5 ps from their mean against the 30 ps aimed at (run signoff-7).
     - low
     - Each ``pclk`` leaf buffer hangs on the branch buffer nearest it when that one is nearer by more than 10 µm, and the branch buffers move to their new centroids
     - Run grt-10 (the ``pclk`` spread and port registers at global route); sign-off's clocks check in run signoff-9

Release 1.2
-----------

The plan of ECO 1 (Tuolumne-NPRACH specification, section Saturating error counters) was read against the statement of work, the specification and the interface document alone, apart from its writing, with the aim of breaking it on worked cases. These cases were worked through without a fault: the patch's next state for every combination of reset, increment and count, a discard and a core reset in one cycle, a reset tap one cycle apart from the counter's own clear, a snapshot while a count saturates, either reset during a snapshot transfer, the bounds of the window-end report, scan shift, hold at FF, room for the new cells at 52% utilization, and the cell count.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 28
     - Once a count reads 0xFFFF, every later difference between snapshots reads no errors until a core reset. Snapshot A reads 65,530, ten discards later B reads 0xFFFF (a difference of 5), and 1,000 discards later C reads 0xFFFF again (0). The interface document said that a count between two snapshots never looks smaller than it was.
     - high
     - The function stays as the change asks (hold until a core reset). The interface document says that 0xFFFF means 65,535 or more since the last core reset, and that differences no longer count errors once a count reads it
     - Run ``test=saturation`` (0xFFFF after a snapshot, again after more discards, zero after a core reset); interface document, section Registers
   * - 29
     - Every counter flop gets one more gate ahead of its D pin, so its setup slack falls by that gate's delay. A drop is decided in the arbiter's one-cycle compare and update, one of the paths that set the clock, and with no start cell resized the repair cannot win the slack back.
     - high
     - The ECO times the new gates on the extraction and repairs to 25 ps of setup. Its trial measured the loss: the worst setup path now ends on ``u_tone_ingress.discard_count[14]`` through its new OR2x2 (about 22 ps at SS) at +28.9 ps, and the block's worst setup at SS falls from +41.0 to +28.9 ps, above the 25 ps of the repair and the 20 ps that the block keeps. No drop counter bit is the worst path, and no start cell needs resizing
     - Run eco-11 (setup at SS before and after, sign-off's timing group); setup at SS in run signoff-10 (+28.9 ps, on the same path)
   * - 30
     - Nothing checked that a core reset clears a saturated count, and no simulation reached 65,535 drops, so a patch with the wrong reset priority would pass.
     - medium
     - The saturation run holds a core reset after reading 0xFFFF and reads zero, and drives ``DROP_COUNT`` to 0xFFFF over 30 windows. The proofs check the reset from every count
     - Run ``test=saturation``; run formal-2 (the copies that keep their count through a reset fail)
   * - 31
     - Release 1.1's registers run and both reference models expect the counts to wrap, so the patched testbench would fail its own registers run and regenerated cases would expect wrapping.
     - medium
     - The test patch makes the testbench's reference and the Python model saturate. ECO 1's sign-off runs the patched testbench, and release 1.1's locked testbench runs on the patched RTL with its one failure listed
     - Run bench-5; ``make eco1-bench-locked``
   * - 32
     - The wording missed that an APB reset clears the captured copies, cited the wrong section for the report bounds, and left software without a way to tell the releases apart, since no register gives the release.
     - low
     - The interface document states the first two. The release is known from the views delivered, as the integration notes say
     - Interface document, sections Registers and Reports; integration notes, section Views

After release 1.2
-----------------

The finding below came from a report against release 1.1's RTL at the lane counts that the block is not built at. Its fix is in ECO 1's sources and is signed off in release 1.3 (run signoff-11).

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 33
     - Row 19's tie holds only at two lanes, but release 1.1 applies it at every lane count. At one lane, lane 0 issues every butterfly, odd upper entries included, and at three lanes it has the upper entries 3, 9, 15, 17, 19, 21 and 27. Each such write-back lands in the even entry below, so every report at one and three lanes carries a wrong timing advance or metric (case ``delays``, report 1: TA 31 at one lane and metric -2.344 at three, against TA 0 and -1.613).
     - high
     - The top ties the bit at two lanes only (``LANE0_UPPER_EVEN``). At two lanes the design elaborates as before, so the layout does not change
     - ``make eco1-lanes`` (all 15 cases at one and three lanes, failing on release 1.1's top), run lanes-1; ``make eco1-formal-tie`` (the rule at two lanes, its failure at one and three, and the equivalence with the frozen top at each count), run formal-3; release 1.3's sign-off on the mended sources, whose rtl check finds them equal to the routed netlist, run signoff-11
