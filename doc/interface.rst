Tuolumne-NPRACH interface
=========================

This page specifies what you see at the ports of ``nprach`` and in its APB registers. It is complete enough to write a testbench from. The internal structure is in the specification (Tuolumne-NPRACH specification).

Ports
-----

All times are at the block boundary. ``clk`` clocks every port except the APB group, which ``pclk`` clocks. The two clocks are asynchronous.

=================  =========  =====  =====  ==========================================================
Port               Direction  Width  Clock  Function
=================  =========  =====  =====  ==========================================================
``clk``            in         1             Core clock, 1.125 GHz (889 ps)
``rst_n``          in         1      async  Core reset, active low
``tone_valid``     in         1      clk    Tone beat valid
``tone_ready``     out        1      clk    Tone beat accepted when both are high
``tone_data``      in         64     clk    Tone beat (see Tone beat)
``report_valid``   out        1      clk    Report valid
``report_ready``   in         1      clk    Report taken when both are high
``report_data``    out        64     clk    Report (see Reports)
``fh_in_valid``    in         1      clk    Fronthaul bus valid, west edge
``fh_in_data``     in         256    clk    Fronthaul bus data, west edge
``fh_out_valid``   out        1      clk    ``fh_in_valid`` delayed by two cycles, east edge
``fh_out_data``    out        256    clk    ``fh_in_data`` delayed by two cycles, east edge
``pclk``           in         1             APB clock, 100 MHz
``presetn``        in         1      async  APB reset, active low
``apb_addr``       in         12     pclk   Byte address, bits 1:0 ignored
``apb_sel``        in         1      pclk   Select
``apb_enable``     in         1      pclk   Access phase
``apb_write``      in         1      pclk   Write when high
``apb_wdata``      in         32     pclk   Write data
``apb_rdata``      out        32     pclk   Read data, valid with ``apb_ready``
``apb_ready``      out        1      pclk   Completes the access phase
``apb_slverr``     out        1      pclk   Error response, valid with ``apb_ready``
``scan_en``        in         1             Scan shift enable, low in functional operation
``scan_in``        in         16            Scan chain inputs
``scan_out``       out        16            Scan chain outputs
=================  =========  =====  =====  ==========================================================

The RTL ties ``scan_out`` low. The implementation flow stitches the chains, so in the netlist ``scan_out`` carries chain data while ``scan_en`` is high. Keep ``scan_en`` low in functional operation.

Every output is driven by a register, so no output depends combinationally on an input.

Tone input
----------

A beat is transferred in each ``clk`` cycle in which ``tone_valid`` and ``tone_ready`` are both high. ``tone_data`` must stay stable while ``tone_valid`` is high and ``tone_ready`` is low, and ``tone_valid`` must not fall before the beat is taken. ``tone_ready`` can fall at any cycle and does not depend on ``tone_valid`` in the same cycle.

Tone beat
~~~~~~~~~

A beat carries two tones on adjacent subcarriers of one cell in one symbol group. I and Q are signed two's complement.

=======  ===================================================================
Bits     Field
=======  ===================================================================
11:0     Tone 0 I, on subcarrier 2m
23:12    Tone 0 Q
35:24    Tone 1 I, on subcarrier 2m+1
47:36    Tone 1 Q
52:48    Subcarrier pair m, 0 to 23, relative to the start of the NPRACH band
56:53    Symbol group i within the window, 0 to 15
59:57    Cell, 0 to 5
60       Window end, set on the last beat of this cell's window
61       Transmission start, set on every beat of a window that holds repetitions 0 to 3
62       Window parity, the same for every cell in one window and inverted from one window to the next
63       Reserved, ignored
=======  ===================================================================

The front end delivers one antenna-combined tone for each subcarrier and symbol group. A symbol group that is delivered again is accumulated again, and the accumulators saturate. A window holds four repetitions, that is 16 symbol groups of 24 beats for each cell. The order of beats within a window is free. Every enabled cell must send its window-end beat before any cell sends a beat of the next window.

A beat is discarded, and counted in ``DISCARD_COUNT``, when any of these holds:

* its cell is 6 or 7, or its pair m is above 23
* its cell is not enabled
* its cell has no valid hopping pattern and the beat does not start a transmission (see Window control)
* it belongs to a window that has already closed

A discarded beat is still transferred and does not wait. A discarded window-end beat of an enabled cell without a valid pattern still closes that cell's window.

Window control
~~~~~~~~~~~~~~

The block accumulates one pool window at a time. The pool window has a parity, taken from the beat that opens it.

#. A beat of an enabled cell whose parity differs from the last closed window's opens a new pool window, when no configuration copy is pending and the hopping-pattern generator is not initializing.
#. While the pool window is open, each enabled cell closes its own window with its window-end beat. A beat of a cell that has closed, with the pool window's parity, is discarded.
#. A beat of an enabled cell with the other parity belongs to the next window, whether or not its cell has a valid pattern. It waits at the input, and so stalls every later beat, until the pool window has closed and its transform has finished.
#. The pool window closes when every enabled cell has closed, or when a flush request arrives (``CTRL.FLUSH``). The block then transforms every candidate of every enabled cell and sends the reports. ``tone_ready`` is low from the close until the transform ends, so no beat is taken during the transform. Up to two beats can wait in the input buffer.
#. When the transform ends, the pool window's parity becomes the last closed parity.

A beat with a bad field (cell 6 or 7, or pair above 23) is discarded before any of these rules, so it never opens or closes a window or sets the parity, even with bit 60 set. A flush and the last window-end beat in one cycle close the window as a flush.

After a core reset the last closed parity is unknown. The first beat of an enabled cell then sets it to that beat's parity and is discarded. Every beat of the same parity is discarded as well, so the block starts at the first window boundary that it sees. You must therefore expect the window in progress at the end of a reset to be lost.

Each enabled cell has a pattern-valid bit, which a core reset clears, as does an applied copy that changes the cell's identity or enables the cell. The first beat of a cell in a pool window decides how the cell is handled in that window:

* with bit 61 set, the cell's hopping sequence restarts at the first window of a transmission, and its pattern becomes valid
* with bit 61 clear and a valid pattern, the cell continues at its current position
* with bit 61 clear and no valid pattern, every beat of the cell in this window is discarded, and its window-end beat still closes it

Whenever the pool window closes, including by a flush, every valid pattern advances by one window, whether or not its cell delivered any beats.

Reports
-------

A report is transferred in each ``clk`` cycle in which ``report_valid`` and ``report_ready`` are both high. While ``report_valid`` is high and ``report_ready`` is low, ``report_data`` holds. While reports wait and ``report_ready`` stays high, one report leaves in every cycle.

Detection report (bit 63 low):

=======  ==========================================================
Bits     Field
=======  ==========================================================
11:0     Metric, signed 4.8 (log2 of peak power over profile power)
16:12    Timing advance, in bins of the 32-point profile, 0 to 31
22:17    Preamble, 0 to 47
25:23    Cell, 0 to 5
31:26    Zero
47:32    Window number
62:48    Zero
63       0
=======  ==========================================================

Window-end report (bit 63 high), sent after the last detection report of a window:

=======  ===================================================================
Bits     Field
=======  ===================================================================
15:0     Detection reports sent for this window
31:16    Detections dropped in this window because all eight arbiter entries were full
47:32    Window number
48       1 when the window was closed by a flush
62:49    Zero
63       1
=======  ===================================================================

The window number counts transformed windows from zero after a core reset and wraps at 16 bits. A window's detection reports and its window-end report carry the same number, 0 for the first window after a core reset.

The two counts of the window-end report never reach their 16-bit width, so they neither wrap nor saturate. A window holds at most 288 candidates (48 preambles of six cells), and each profile has at most 16 peaks, so a window has at most 4,608 detections and therefore at most 4,608 drops. It sends at most 384 detection reports (eight for each preamble). Both counts clear when the pool window closes.

Detection reports leave in preamble order (0 to 47). Within one preamble they leave in the order of the arbiter's slots. That order follows from the detection order and the arbiter rules in the specification, so a testbench that models the arbiter can compare the reports one by one.

Fronthaul bus
-------------

``fh_out_valid`` and ``fh_out_data`` equal ``fh_in_valid`` and ``fh_in_data`` two ``clk`` cycles earlier. The stages have no reset and pass straight through a core reset. ``fh_out_valid`` is defined from the second cycle after ``fh_in_valid`` is first defined. ``fh_out_data`` is defined only while ``fh_out_valid`` is high, because the data registers load only when their stage's valid is high.

APB
---

The APB port follows the AMBA APB protocol with wait states and an error response. Every transfer takes at least one wait state, because ``apb_ready``, ``apb_rdata`` and ``apb_slverr`` are registered. ``apb_ready`` is high for exactly one ``pclk`` cycle at the end of each access phase.

A write is held with more wait states while the handshake that it would start or change is busy:

* a write to a configuration register, or to ``CTRL`` with ``COMMIT`` set, waits while ``STATUS.COMMIT_BUSY`` is high
* a write to ``CTRL`` with ``FLUSH`` set waits while ``STATUS.FLUSH_BUSY`` is high
* a write to ``CTRL`` with ``SNAPSHOT`` set waits while ``STATUS.SNAPSHOT_BUSY`` is high

Every request between the clocks is acknowledged even while the core is in reset. A core reset therefore never repeats a transfer, and never acts on the random state that the ``pclk`` side holds at power-up before its own reset. A commit acknowledged during a core reset has no effect and leaves ``STATUS.CORE_CONFIGURED`` low, a flush has no effect, and a snapshot returns the counters as the reset leaves them (zero). Reads never wait beyond the first wait state.

An access to an unmapped address, or a write to a read-only register, completes with ``apb_slverr`` high, reads as zero and changes nothing.

Registers
~~~~~~~~~

=======  ==================  ======  ==========  ========================================================
Offset   Name                Access  Reset       Fields
=======  ==================  ======  ==========  ========================================================
0x000    ``CTRL``            W       0           0 ``COMMIT``, 1 ``FLUSH``, 2 ``SNAPSHOT``; write 1 to start, reads 0
0x004    ``STATUS``          R       0           0 ``COMMIT_BUSY``, 1 ``FLUSH_BUSY``, 2 ``SNAPSHOT_BUSY``, 3 ``CORE_CONFIGURED``
0x008    ``CELL_ENABLE``     RW      0           5:0, one bit for each cell
0x00C    ``ADJACENCY``       RW      0           14:0, one bit for each pair of cells
0x010    ``TA_TOLERANCE``    RW      0           4:0, in bins
0x014    ``THRESHOLD``       RW      0           11:0, signed 4.8
0x020    ``CELL_ID0``        RW      0           8:0, cell identity of cell 0
0x024    ``CELL_ID1``        RW      0           8:0
0x028    ``CELL_ID2``        RW      0           8:0
0x02C    ``CELL_ID3``        RW      0           8:0
0x030    ``CELL_ID4``        RW      0           8:0
0x034    ``CELL_ID5``        RW      0           8:0
0x040    ``WINDOW_COUNT``    R       0           15:0, windows transformed
0x044    ``REPORT_COUNT``    R       0           15:0, detection reports, counted as they enter the report FIFO
0x048    ``DISCARD_COUNT``   R       0           15:0, tone beats discarded
0x04C    ``DROP_COUNT``      R       0           15:0, detections dropped because the arbiter was full
0x050    ``TRANSFORM_SPAN``  R       0           15:0, candidate span in cycles; 24:16, candidates
=======  ==================  ======  ==========  ========================================================

Bits not listed read as zero and ignore writes.

``ADJACENCY`` holds one bit for each unordered pair of cells, in the order (0,1), (0,2), (0,3), (0,4), (0,5), (1,2), (1,3), (1,4), (1,5), (2,3), (2,4), (2,5), (3,4), (3,5), (4,5), from bit 0 up. A cell is always adjacent to itself.

``CELL_IDn`` is used as the initial value of the cell's Gold sequence. Values above 503 are used as written.

The configuration registers (``CELL_ENABLE`` to ``CELL_ID5``) take effect only through a commit. Writing ``CTRL.COMMIT`` sends all of them to the core in one transfer. The core captures them into a pending copy at once and applies the copy when no pool window is open and no transform runs. While a copy is pending, no new pool window opens. Applying a copy clears the pattern-valid bit of every cell whose identity changes or that becomes enabled, and starts the hopping-pattern generator's initialization for each changed identity. ``STATUS.COMMIT_BUSY`` stays high until the handshake has completed, which is shortly after capture, not after the copy is applied.

``STATUS.CORE_CONFIGURED`` is high once the core has captured a copy since its last reset. It is synchronized to ``pclk`` and follows the core with a few cycles of delay.

A write to ``CTRL`` with several bits set waits until none of the handshakes that it starts is busy, and then starts them together. A write of zero completes with no effect, and a read of ``CTRL`` returns zero without an error. ``apb_rdata`` is zero for writes and errors.

Writing ``CTRL.FLUSH`` closes the pool window if one is open. If no window is open, or a transform runs, the request is acknowledged and has no effect. Each write acts once.

The counters (offsets 0x040 to 0x050) read the values captured by the last ``CTRL.SNAPSHOT``. ``STATUS.SNAPSHOT_BUSY`` falls once the new values can be read. ``TRANSFORM_SPAN`` gives, for the last transformed window, the cycles from the first butterfly of its first candidate to the first butterfly of its last candidate, and the number of candidates. The candidate interval is the span divided by one less than the candidates. The span wraps at 16 bits, which only ``report_ready`` stalls can reach.

The counters in the core count from zero after a core reset. ``WINDOW_COUNT`` and ``REPORT_COUNT`` wrap at 16 bits, because they are sequence and rate counts. ``DISCARD_COUNT`` and ``DROP_COUNT`` are error counts, and from release 1.2 they stop at 0xFFFF and hold that value until a core reset, so that a wrapped count can never read as few errors. A reading of 0xFFFF means 65,535 or more since the last core reset. Once a count reads 0xFFFF, the difference between two snapshots no longer gives the errors between them, so software that counts errors by differences must treat 0xFFFF as saturated. In releases 1.0 and 1.1 both counts wrapped at 16 bits, and the block has no register that gives its release. An APB reset alone clears the captured copies, which read zero until the next snapshot, while the counts in the core go on.

Resets
------

Each reset input is synchronized in its own clock domain and acts synchronously. The internal reset follows the input by two to three cycles of its clock, on assertion and on release. Only control state is reset.

===========  ========================  ===================================================================
Reset        Minimum length            What it does
===========  ========================  ===================================================================
``rst_n``    4 ``clk`` cycles          Clears the ingress, pattern-valid bits, pool window, transform, arbiter, report FIFO, counters, window number and the core's configuration (every cell disabled). Then clears every hop buffer in a sweep of 144 cycles.
``presetn``  4 ``pclk`` cycles         Clears every APB register, the snapshot and every handshake request. The core keeps its configuration and goes on working.
===========  ========================  ===================================================================

Both clocks must run during a reset. The two resets can be asserted in any order and overlap in any way.

While the internal core reset is active and during the clear sweep, ``tone_ready`` and ``report_valid`` are low. Reports in the FIFO are lost. ``tone_ready`` can rise in the first cycle after the sweep, and a beat offered then is taken.

While the APB reset is active, ``apb_ready`` stays low, so no transfer completes. A transfer can start in the first ``pclk`` cycle after the synchronized reset ends.

A core reset loses the configuration, and ``STATUS.CORE_CONFIGURED`` falls. A commit whose request is still high when the core reset ends is not captured, because the core has already acknowledged it. A commit whose ``apb_ready`` rises while ``rst_n`` is low is lost. One whose ``apb_ready`` rises two or more ``clk`` cycles after ``rst_n`` rises is captured, and in between either can happen. You must commit again once ``STATUS.COMMIT_BUSY`` is low, and ``STATUS.CORE_CONFIGURED`` shows whether the core holds a configuration. After a core reset every cell identity in the core is 0 and every cell is disabled.

An APB reset alone during a transfer drops the request. If the core had already captured the copy, it is applied. Otherwise nothing reaches the core. ``CTRL.COMMIT`` copies the configuration registers into a held copy from which the core captures, so an APB reset never changes data that the core may still capture. The APB side starts no new transfer until the core has lowered its acknowledge. A flush request dropped by an APB reset has acted at most once, and an APB reset never requests a flush. A core reset never repeats a flush.

Requests that meet
------------------

==============================================  ========================================================================
Requests                                        Outcome
==============================================  ========================================================================
Tone beat and loader on one hop buffer          Cannot meet. No beat is taken while a transform runs.
Tone beat and clear sweep                       Cannot meet. ``tone_ready`` is low during the sweep.
Two tones of one beat on one word               Cannot meet. The two tones have different hop offsets in one band, so they go to different preambles and words.
Detector read and loader write, one entry       The read returns the old value. The schedule relies on it.
Detection and arbiter flush                     The flush of a preamble starts after its last detection. A later detection waits until the flush ends.
APB write during a pending transfer             The write waits (see APB). It is not part of the transfer in flight.
``CTRL.FLUSH`` during a transform               Acknowledged, no effect.
``CTRL.FLUSH`` with no window open              Acknowledged, no effect.
``CTRL.COMMIT`` while a window is open          The copy is captured and applied when the transform of that window ends.
Core reset during any transfer between clocks   See Resets.
Flush and last window-end beat, one cycle       The window closes as a flush, and its window-end report has bit 48 set.
Beat of the next window during a transform      The beat waits in the input buffer, and stalls every later beat, until the transform ends.
Opening beat while a copy is pending            The beat waits at the input until the copy is applied and the hopping-pattern generator has finished its initialization.
Detection with all eight arbiter entries full   A detection that matches no entry is dropped and counted in ``DROP_COUNT`` and in the window-end report.
``report_ready`` low at the end of a preamble   The last candidate of the preamble waits until the previous flush has ended and nine FIFO entries are free. No detection or report is lost.
``CTRL.SNAPSHOT`` during a transform            The counters are captured as they stand. ``TRANSFORM_SPAN`` still shows the previous window.
==============================================  ========================================================================
