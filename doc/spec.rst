Tuolumne-NPRACH specification
=============================

Tuolumne-NPRACH detects NB-IoT random-access preambles (NPRACH) for a pool of six cells at one site and reports each detection with its timing advance. Tones from the uplink front end are accumulated into six hop buffers, one SRAM per cell. When every enabled cell has closed its window of four repetitions, the block transforms each candidate preamble with a zero-padded 32-point FFT, finds the peaks of the delay profile, merges detections of one device seen by adjacent cells, and sends the survivors to the MAC scheduler. A 256-bit fronthaul bus crosses the block from west to east through two register stages and has no logical relation to the detector.

The block is one flat level on ASAP7, timed at 889 ps (1.125 GHz) at SS, 0.63 V and 100 C with OCV. The ports, the tone and report formats, the APB registers and the reset behaviour that you see from outside are in Tuolumne-NPRACH interface. This page gives the function inside, the clocks and crossings, the floorplan and the derived sizes and margins.

Data flow
---------

============================  ======================  =====================================================================
Unit                          Module                  Function
============================  ======================  =====================================================================
Tone ingress                  ``tone_ingress``        Two-entry skid buffer, field decode, window control, steering to the cell's hop buffer
Hopping-pattern generator     ``hop_pattern``         Gold sequence and hop offsets f(t) for each cell, pattern-valid bits
Hop buffer (six)              ``hop_buffer``          Inverse hop mapping, read-modify-write accumulation, read-and-clear, clear sweep
Loader                        ``loader``              Reads a candidate's three words and writes 32 register file entries in bit-reversed order
Register file                 ``regfile``             32 entries of 32 bits in flops, 2·LANES+2 read and write ports
Butterfly lane                ``butterfly_lane``      Radix-2 decimation-in-time butterfly, 16-entry twiddle ROM
Sequencer                     ``fft_sequencer``       Candidate order, cadence, register file addresses from the schedule table
Detector                      ``detector``            Bin power, profile power, circular local maximum, metric, threshold
Arbiter                       ``arbiter``             Eight entries for the current preamble, one-cycle compare and update
Report egress                 ``report_egress``       16-entry report FIFO
Fronthaul stage (two)         ``fh_stage``            257 flops, data clock-gated by valid, no reset
APB registers                 ``apb_regs``            Configuration and status in the ``pclk`` domain, crossings to ``clk``
Wrappers                      ``sram_256x128``,       The SRAM macro, the ASAP7 clock gate with its test enable on ``scan_en``,
                              ``clock_gate``,         and the two-flop synchronizer
                              ``sync_2ff``
============================  ======================  =====================================================================

The top, ``nprach``, has the parameter ``LANES`` (1 to 3, default 2).

Hop buffers
-----------

Each cell has one single-port 256x128 SRAM. Words 0 to 143 are used. Word 3p + k/4 holds preamble p at hop offsets k to k+3 (k a multiple of 4), one bin in each 32-bit slot. Slot q (k mod 4) occupies bits 32q+31 to 32q of the word, with I in the lower 16 bits and Q in the upper 16 bits of the slot. Each bin is a signed 16-bit accumulator that saturates at −32768 and +32767, and a 12-bit tone is sign-extended before it is added.

The tone on subcarrier s = 2m or 2m+1 in symbol group i lies in band b = s / 12 at hop offset k = s mod 12. Undoing the hops of the symbol group gives the initial offset n0, so the tone belongs to preamble p = 12b + n0 and is added to bin k. The two tones of a beat have different hop offsets in the same band and therefore belong to different preambles, so a beat takes two reads and two writes. The saturating sum of each tone is formed from the registered read word in a cycle of its own, because the SRAM's output delay (218 ps, 240 ps derated) and the wire from its pins leave no room for the add in the read cycle. A beat therefore takes five cycles (read, read, sum, write, write), and a hop buffer accepts a beat every five cycles. Two accesses to one word are never in flight at once.

The loader reads a candidate's three words and writes zeros back (read and clear). After a core reset, every hop buffer writes zeros to words 0 to 143 in a sweep of 144 cycles. The SRAM port serves the loader first, then the sweep, then the beats, although the three never meet.

Hopping pattern
---------------

The pattern follows 3GPP TS 36.211, Physical channels and modulation, section 10.1.6.1 (NPRACH frequency location), with 12 subcarriers for each band, and the pseudo-random sequence c(n) of section 7.2 with c_init equal to the cell identity. For symbol group i of the transmission, with n~(0) = n0:

* i mod 4 = 1 or 3: n~(i) = n~(i−1) XOR 1
* i mod 4 = 2: n~(i) = (n~(i−1) + 6) mod 12
* i mod 4 = 0, i > 0: n~(i) = (n0 + f(i/4)) mod 12

where f(t) = (f(t−1) + (Σ c(n)·2^(n−10t−1) for n = 10t+1 to 10t+9) mod 11 + 1) mod 12 and f(−1) = 0. Each step is its own inverse, so the inverse mapping undoes them in reverse order and subtracts the repetition's offset.

A window holds four repetitions, that is 16 symbol groups. Window w of a transmission covers repetitions 4w to 4w+3 and uses c(40w) to c(40w+39). Repetition r uses the offset g(r) = f(r) for r > 0, and g(0) = 0. For each cell the generator keeps the state of its two LFSRs at its current window position and the four offsets of that window.

The position of each cell counts windows from its transmission start, under these rules:

* A window whose first beat of the cell has bit 61 set restarts the cell at window 0 and makes its pattern valid. Every window with bit 61 restarts, whether or not the pattern was already valid.
* Whenever the pool window closes, including by a flush, every valid pattern advances by one window (40 steps of c).
* A core reset, a changed identity or a new enable clears the pattern-valid bit.

A changed identity needs the sequence advanced by 1,600 steps from c_init. The generator does this after the copy is applied, for each changed cell, and no pool window opens until it has finished. It takes 167 ``clk`` cycles, and the specification allows up to 2,048. After a core reset every identity is 0, so all six cells initialize. A copy applied during an initialization restarts it for every cell still initializing and for the new ones. A beat of a cell whose restart is still being set up counts as having a valid pattern.

The generator keeps, for each cell, the LFSR state and offsets of window 0 beside the current ones, so that a restart gives the offsets of window 0 at once. Valid patterns advance when the pool window closes (at ``transform_start``), all cells in parallel, in 5 cycles. A disabled cell whose pattern is valid advances too.

Window control
--------------

Tuolumne-NPRACH interface, section Window control, gives the rules. The parity bit (62) tells the block which window a beat belongs to. Without it, a core reset or an enable in the middle of a window would pair one cell's window with another cell's next window for good, because no beat carries a window number.

The pool window is open from the first beat that it accepts until its transform ends. "No window open" means exactly this pool window. While a configuration copy is pending, no new pool window opens, but beats of the open pool window are still taken, including the first beats of cells that have not yet delivered. The copy is therefore always applied at the end of the window's transform.

A disabled cell's beats never open or close a window. A cell is enabled or disabled only between pool windows, so a cell's buffer is always empty when it is disabled.

Transform
---------

The transform runs over every enabled cell in preamble-major order: preamble 0 for every enabled cell in ascending cell order, then preamble 1, up to 47. With two or more enabled cells and ``report_ready`` high, each candidate takes 56 cycles at two lanes (96 at one lane and 47 at three). With one enabled cell, each candidate also waits for the previous preamble's arbiter flush.

Register file
~~~~~~~~~~~~~

The register file holds 32 entries of 32 bits (I in bits 15:0, Q in bits 31:16) in flops beside the lanes. It has 2·LANES+2 read ports and as many write ports: two each way for each lane, two writes for the loader and two reads for the detector. A read returns the entry as it was at the start of the cycle, so a read and a write of one entry in one cycle give the old value. Two writes never meet on one entry, because the schedule table is checked for it.

Loading
~~~~~~~

The candidate's 12 bins, by hop offset k = 0 to 11, are zero-padded to 32 points and loaded in bit-reversed order: bin k goes to entry bitrev5(k), and the other 20 entries get zeros. The loader writes entries 2j and 2j+1 in cycle 40+j of the previous candidate, in the same cycle in which the detector reads them.

Butterflies
~~~~~~~~~~~

The FFT is radix-2, decimation in time, in place, in five stages, with natural-order output (entry n holds bin n). Stage s (span 2^s) pairs entries a and a + 2^s, and the butterfly at position j within its group uses the twiddle W^(j·2^(4−s)). The twiddle ROM holds 16 entries W^k = wr + j·wi with wr = round(32768·cos(2πk/32)) and wi = −round(32768·sin(2πk/32)), each clamped to −32768 to 32767 (so W^0 = 32767).

With upper input a and lower input b:

* tr = br·wr − bi·wi and ti = br·wi + bi·wr, exact
* upper output Ar = sat16((ar·32768 + tr + 32768) >> 16), Ai likewise
* lower output Br = sat16((ar·32768 − tr + 32768) >> 16), Bi likewise

Here >> is an arithmetic shift, so each stage halves with rounding half up, and sat16 clamps to −32768 to 32767.

A lane reads its operands in cycle t, multiplies in t+1 and t+2, adds, halves and saturates in t+3, and writes back in t+4, so a result can be read from t+5. At two lanes, cycles 0 to 39 of each candidate issue the 80 butterflies, two per cycle, and final-stage butterfly k (which writes bins k and k+16) issues by cycle 35 + ⌊k/2⌋, so the detector's reads in cycles 40 to 55 find their bins written. A plain list schedule ends one cycle late, so the schedule table is found by search in the reference model and generated into the RTL. The model checks every read-after-write distance and both deadlines.

Transform pipeline
~~~~~~~~~~~~~~~~~~

The first candidate of a window is loaded in a slot without butterflies, so its first butterfly comes 25 cycles after the pool window closes (at two lanes). The loader prefetches each candidate 8 cycles before the write slot of the candidate ahead of it, in the order read word 3p, clear it, read 3p+1, clear it, read 3p+2, clear it. Without stalls the span of a six-cell window is exactly 287 · 56 = 16,072 cycles.

The register file, the lanes and the sequencer's issue registers have no reset. A lane's valid chain empties itself after a reset, and the next window's fill overwrites any write-back that a reset interrupted.

Detector
~~~~~~~~

The detector reads bins 2j and 2j+1 in cycle 40+j and forms each bin's power P = I² + Q² (32 bits unsigned) and the profile total T (37 bits). Bin b is a peak when P[b] > P[b−1] and P[b] ≥ P[b+1], with bin 31 next to bin 0. Two peaks are never adjacent, so a profile has at most 16.

The metric is L(peak) − L(total). L(x) is the position of the leading one of x (bit 0 at position 0) plus the next eight bits below it as a linear fraction, so L(peak) is unsigned 5.8 and L(total) unsigned 6.8. The difference is formed in 15 bits and saturated at −8.0 before it becomes the 12-bit signed 4.8 metric. Without the clamp a sidelobe nine octaves below the total would wrap to about +7 and beat the real peak.

Peaks are held until the total is known. They then leave in ascending bin order, one per cycle, when the metric is at least ``THRESHOLD``. A zero total gives no detection. A delay of d bins puts the phase e^(−j2πkd/32) on hop offset k, so the forward transform peaks at bin (32 − d) mod 32. The detector reports the timing advance as (32 − b) mod 32.

Arbiter
~~~~~~~

The arbiter holds up to eight detections for the current preamble across the pool. A new detection matches an entry when the cells are equal or adjacent (``ADJACENCY``) and the circular distance of the timing advances, min(abs(a − b), 32 − abs(a − b)), is at most ``TA_TOLERANCE``.

* If the new detection's metric is greater than that of every matching entry, it replaces them all: it takes the lowest matching slot, and the other matching slots become free.
* If it matches and is not greater than every matching entry, it is dropped. On a tie the entry stays.
* Without a match it takes the lowest free slot, or is dropped and counted in ``DROP_COUNT`` when all eight are full.

A detection can arrive every cycle and sees the previous update, so the compare and update fit one cycle. After the preamble's last candidate the valid entries leave for the report FIFO in slot order, one per cycle. A detection is never processed during a flush.

Report flow control
~~~~~~~~~~~~~~~~~~~

The report FIFO holds 16 entries, followed by the output register that drives ``report_valid`` and ``report_data``. The sequencer starts the last candidate of a preamble only when the arbiter's previous flush has finished and the FIFO has nine free entries, for eight detections and, after preamble 47, the window-end report. A flush therefore never blocks. With ``report_ready`` held low, the transform stops at that point and resumes when space returns.

The window number and ``WINDOW_COUNT`` step when the window-end report enters the FIFO, and the pool window ends one cycle later. The per-window report and drop counts clear when the pool window closes. ``TRANSFORM_SPAN`` updates when the window ends, so a snapshot taken during a transform shows the previous window. The arbiter registers each detection once before its compare and update, and peaks are scanned one per cycle, so a peak below the threshold still takes its cycle.

Throughput
~~~~~~~~~~

The throughput figure is the transform's candidate interval: the cycles from the first butterfly of a window's first candidate to that of its last, divided by the number of candidates less one. It is measured over a full window of six cells (288 candidates) with ``report_ready`` high, and read from ``TRANSFORM_SPAN``. A window's accumulation cannot overlap the previous transform, because no beat is taken during a transform. On air a window lasts tens of milliseconds and a transform about 14 µs, so the input never needs that overlap.

Fronthaul stages
----------------

Each stage holds 256 data flops and one valid flop. The data flops load only when the stage's input valid is high, through a clock gate. No stage flop has a reset, so the bus passes straight through a core reset with its two-cycle latency.

Clocks, resets and crossings
----------------------------

``clk`` clocks everything but the APB registers, which ``pclk`` clocks. The clocks are asynchronous. Each reset goes through a two-flop synchronizer (``sync_2ff``) in its own domain and acts synchronously, because ASAP7 scan flops have no asynchronous reset. Datapath registers have no reset.

Configuration crosses from ``pclk`` to ``clk`` by a four-phase request and acknowledge handshake. The request and the acknowledge each pass a two-flop synchronizer, and the data waits in a held copy in the ``pclk`` domain, which cannot change while a transfer is busy. The core captures the data into a pending copy in the first cycle in which it sees the request, and acknowledges at once, so the request is high for only a few cycles. Every acknowledge in the core follows its request during a core reset too, so a request that is high when the core reset ends is never acted on. At power-up the ``pclk`` side holds a random request until its own reset has acted, which can be well after a short core reset has ended. The flush request has its own four-phase handshake, with the request cleared by ``presetn``, so that a reset of either domain alone never creates a flush. The counters cross the other way on a third handshake: the core captures them into held registers when it sees the request, and the ``pclk`` side copies them when it sees the acknowledge. ``STATUS.CORE_CONFIGURED`` crosses as a level through a two-flop synchronizer.

Each reset's minimum length (four cycles of its own clock) covers the two synchronizer stages and one cycle in which the synchronous reset acts. A handshake needs no longer reset, because each side returns to idle only when it sees the other side's signal low.

Clock gating and scan
---------------------

Clock gates cover the register file entries, the lane pipelines, the hop buffers' data registers, the detector, the report FIFO and the fronthaul data. Each gate is an ASAP7 integrated clock gate with its test enable on ``scan_en``, so every flop shifts during scan. Every flop is a scan flop. The flow stitches 16 chains after placement: chains 0 to 14 hold ``clk`` flops and chain 15 holds ``pclk`` flops, so no chain mixes clocks. Once the clock tree is built, each chain is stitched again in the order of its clock leaves, so that consecutive flops share a leaf buffer wherever the leaf allows. A scan hop has no logic, and between two leaves the skew and the derate on the clock branches below their common point would need hold buffers (about half of such hops in release 1.0). The two stages of each synchronizer stand next to each other in their chain.

Clock tree
----------

``clk`` is distributed by a tree of BUFx12 cells routed on M5, built over the register flops, the clock gates and the port registers. The SRAM clock pins are taken off the clock net before the tree is built. Each SRAM then gets a BUFx12 of its own, fed from the register tree within 80 µm, so that its clock arrives about 25 ps ahead of its hop buffer's registers and the SRAM inputs meet their 50 ps hold with few buffers. Tree buffers that the builder leaves more than 20 µm from their loads are moved to the centroid of those loads, because in run signoff-3 one such buffer, 43 µm from its 15 loads, put 95 ps into one branch at FF. ``pclk`` has a tree of its own, with two branch buffers over the APB registers. After the move to the centroids, each ``pclk`` leaf buffer hangs on the branch buffer nearest it when that one is nearer than its own by more than 10 µm, because in run signoff-7 three leaves among the APB registers hung on the far branch, 30 µm away, and their registers' clock arrived 25 ps late.

The builder treats each clock gate as one sink and builds a tree of its own below it, and it balances those gated branches against the rest only roughly. A gate that it hangs high in the tree therefore clocks its registers early. After the tree is built, every gate whose registers arrive more than 15 ps before the mean of the ``clk`` registers gets a chain of BUFx4 cells ahead of its clock pin, about 24 ps each at SS, until its registers reach that mean. The hop buffers' merge registers drive only the SRAM write data, which must hold 50 ps past the SRAM clock, so their gates aim 15 ps past the mean while the SRAM clock aims 25 ps ahead of its hop buffer's registers. An SRAM clock that lands more than 15 ps before its aim gets delay buffers ahead of its own buffer.

Port budgets count from the mean clock arrival at the registers, so every register on a port path must lie within 5% of the period (44.45 ps) of that mean. The flow swaps a scan chain's end flop for a nearer one when it lies more than 15 ps from the mean.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - ``clk``, release 1.0 (signoff-5)
     - ``clk``, release 1.1 (signoff-9)
     - ``pclk``, release 1.1 (signoff-9)
   * - Register clock pins (SRAMs included)
     - 8,617
     - 8,617
     - 313
   * - Insertion delay, mean
     - 330.5 ps
     - 340.1 ps
     - 202.7 ps
   * - Insertion delay, range
     - 260.9 to 380.2 ps
     - 304.1 to 386.0 ps
     - 194.4 to 218.9 ps
   * - Flops alone, range
     - 270.0 to 380.2 ps
     - 304.1 to 386.0 ps
     -
   * - Skew read by sign-off
     - 104.2 ps
     - 74.4 ps
     -
   * - Port registers from the mean arrival
     - 35.2 ps
     - 29.3 ps
     - 14.7 ps (limit 500 ps)

Floorplan
---------

The plan estimated about 15,000 µm² of cells and macros (six SRAMs of 16.72 by 84 µm make 8,430 µm²). Synthesis of the frozen RTL (commit 07304d3) with two lanes gives 58,815 cells: 35,113 at the top level, 12,128 in the register file and about 5,800 in each lane. The synthesized cells and SRAMs cover 16,119.5 µm², so a starting utilization of 48% and a core twice as wide as tall give the outline below. It was fixed at RTL freeze and never grows. Release 1.1 ties one constant port bit of the register file at the top, and synthesis then gives 58,182 cells (11,414 in the register file) of 15,893.8 µm², against 58,815 cells of 15,948.3 µm² for the frozen RTL. The outline stays. An earlier outline of 266.868 by 135.54 µm came from the trial synthesis (61,183 cells, 16,582 µm²), before constants were pushed across the kept hierarchy.

.. list-table::
   :header-rows: 1

   * - Area
     - Lower left (µm)
     - Upper right (µm)
     - Size (µm)
   * - Die
     - 0, 0
     - 263.304, 133.92
     - 263.304 × 133.92
   * - Core
     - 2.052, 2.16
     - 261.252, 131.76
     - 259.2 × 129.6

Sizing
~~~~~~

``LANES`` is 2. The statement of work asks for the lane count that comes nearest 50,000 placed cells. Quick synthesis of the transform side gave 29,800, 38,400 and 51,000 cells at one, two and three lanes, so the whole block would come to about 53,000 cells at one lane, 61,000 at two and 74,000 at three. One lane comes nearest 50,000, but its cadence of 96 cycles a candidate misses the throughput goal of 56, which two lanes meet exactly (16,072 cycles over 287 candidate intervals). Two lanes is therefore the smallest count that meets the goal, and the block carries about 11,000 cells more than the plan's estimate, most of them in the register file's six write ports and the hopping-pattern generator's window-0 state.

The SRAMs stand in a band along the north edge as three mirrored pairs centred near one sixth, one half and five sixths of the width. Each pair faces its pins into a channel of about 22 µm that holds its two hop-buffer controllers. Tone pins enter at the centre of the north edge. The fronthaul bus enters on the west edge within the band's height, runs on M6 over the SRAMs (which block only M1 to M4), meets its first stage in the gap between the first and second pairs and its second stage in the gap between the second and third pairs. The compute band below the SRAMs holds, from west to east, the APB registers, the loader, lane 0, the register file, lane 1, the detector, the arbiter and the report egress near the report pins on the south edge.

Signals route on M1 to M7. M8 and M9 carry power only.

The clock tree, the SRAM clock buffers, timing repair and the hold buffers added about 7,100 cells to the synthesized netlist in release 1.0 (65,908 placed cells at 52.3% of the core, run signoff-5). In release 1.1 the same steps and the ECO add 4,814 cells to the 58,182 synthesized ones, because the delay buffers ahead of early clock gates, the scan order by clock leaf and the later SRAM write data take 2,660 hold buffers out (3,594 against 6,254): the released layout of run signoff-9 holds 62,996 placed cells at 52.2% of the core, 1.3% of them SLVT.

Power grid
~~~~~~~~~~

The grid uses M1 and M2 rails, M5 and M6 straps, M7 straps to reach M8, and wide M8 and M9 straps. The M9 straps are the block's supply pins. M5 straps over each SRAM connect its M4 supply pins.

Each SRAM draws 4 mW, about 5.7 mA at the typical 0.7 V, on each net. That current climbs through M5 and runs along M6 to the nearest M7 strap. At an M7 pitch of 40 µm for each net the M6 run alone drops about 6 mV and the whole stack about 15 mV, against a limit of 2% (14 mV at 0.7 V). The M7 straps therefore stand at 25 µm or less for each net over the SRAM band and its channels, and the M8 straps at 20 µm or less.

Timing
------

Three paths set the clock:

* the register file read (address flop, decode, 32-to-1 selection, wire to the lane operand flop), so the lanes sit against the register file
* the arbiter loop (eight distance and metric comparisons, priority, entry update)
* the lane's multiplier, which is split over two stages

The SRAMs have a typical timing view only, so their paths carry a 10% derate. Synthesis maps to LVT, and SLVT enters only through repair on paths that need it, within 25% of cells. The register file and the lanes keep their hierarchy through synthesis, so that the register file's area and its read and write-back slack can be reported.

From release 1.1 the block keeps 20 ps of setup at SS and 10 ps of hold at FF at sign-off, and every pin stays 10% under the Liberty slew limit (288 ps against 320 ps) at each corner. Flat timing of the block inside its top reads hold 4 to 6 ps worse than the block alone, and that margin is left to the top. The repair before detailed routing aims at 40 ps of setup and 14 ps of hold on global route estimates, and repairs again when legalizing its cells leaves less than half of either, because legalizing took 14 ps of setup and 12 ps of hold in run grt-8. The ECO then repairs on the extraction to 25 ps of setup, 12 ps of hold and 15% under the slew limit, which leaves room for its own reroute. It runs in two rounds, the second on the first round's own extraction, because the first round's reroute changes the coupling of nets that it did not touch and timed by the extraction that it started from: in run eco-9 an input net kept its wires but lost a quarter of its capacitance when its neighbour was routed away, and its path lost 8.1 ps of hold at FF.

Verification
------------

The reference model (``model/``) is written from this specification and is bit-exact with it. It finds the butterfly schedule table, generates it for the RTL, and writes each testbench case into ``tests/cases/`` as two files, which the testbench reads with ``$readmemh``.

``NAME.stim`` holds one 96-bit word a line: bits 95:88 the command, 87:64 its argument and 63:0 its data. The testbench executes the commands in order.

=======  ===================================================================================================
Command  Action
=======  ===================================================================================================
0x00     End of the stimulus
0x01     Offer tone beat ``data``, and wait until it is taken
0x02     APB write of ``data[31:0]`` to address ``argument[11:0]``, and wait until it completes
0x03     Write ``CTRL.COMMIT``, then read ``STATUS`` until ``COMMIT_BUSY`` is low
0x04     Wait ``argument`` ``clk`` cycles with no beat offered
0x05     Start a write of ``CTRL.FLUSH`` ``argument`` ``clk`` cycles from now, and go on at once
0x06     Hold ``rst_n`` low for ``argument`` ``clk`` cycles, then release it and go on
0x07     Wait until ``argument`` reports have been received since the start
0x08     Write ``CTRL.SNAPSHOT``, wait for ``SNAPSHOT_BUSY`` low, read ``argument[11:0]`` and expect ``data[31:0]``
=======  ===================================================================================================

``NAME.expect`` holds 64-bit words: the first is the number of reports, and the reports follow in the order in which they must leave the block. The model places a drain (0x04, at least 64 cycles) before each flush and each APB command that depends on the beats before it, and waits for the reports (0x07) before a core reset, so that each case has exactly one correct outcome.

Saturating error counters (release 1.2)
---------------------------------------

From release 1.2 ``DISCARD_COUNT`` and ``DROP_COUNT`` stop at 0xFFFF and hold that value until a core reset, because software reads them as error counts between snapshots and a wrapped count reads as few errors. ``WINDOW_COUNT`` and ``REPORT_COUNT`` keep wrapping. The two counts of the window-end report are bounded well below their width (the interface document, section Reports), so they are left as they are. The change comes after release 1.1 was signed off, so it is made as a functional ECO on release 1.1's final database, and release 1.1's RTL, testbench and scripts stay as they are.

The RTL change touches two registers, ``u_tone_ingress.discard_count_q`` and ``u_arbiter.drop_count``, which count only while they are below 0xFFFF. It and the matching testbench change are patches under ``eco/eco1``, which ``make eco1-source`` applies to a copy of the sources in ``build/eco1``. The patched RTL is synthesised exactly as release 1.1's, and that netlist is the reference of the ECO's equivalence check.

No tool computes the netlist patch, so the ECO derives it from the difference. The resynthesised netlist differs from release 1.1's only in the next state of the 32 counter flops. For each of them the new next state is the old one ORed with the saturation term, the counter's 16 bits all high while the core is out of reset:

.. math::

   d_{new} = d_{old} \lor (\textstyle\bigwedge_{i} q_i \land \lnot reset)

The old next-state logic already clears the counter in reset and increments it, so this keeps every cell of release 1.1 in use and adds only an all-ones detector, its gate with the core reset, and one OR gate for each bit: about 22 cells for each counter. The core reset is taken from a net of the start database behind the core reset synchronizer. The new cells are placed in free sites beside the counter flops that they serve, with every start cell locked, and only the nets whose pins change are routed again. The clock tree, the pins and the outline are not touched, and no start cell moves, is resized or is removed.

Each counter flop gets one more gate on its D input, and the saturation term is three or four gates from the counter's own outputs, so the counters keep their slack at SS and gain hold. After the reroute the ECO extracts the layout and repairs timing and slew on the touched nets to release 1.1's ECO margins (25 ps of setup, 12 ps of hold and 15% under the slew limit).

ECO 1 has its own sign-off configuration with the block's limits. Its logic checks read the patched RTL and its netlist, and its frozen table starts at release 1.1's final database and keeps the pins, their order, the outline, the placement and the clock tree. Its goals bound the cells added and the nets rerouted, and allow no start cell to move or go away. Release 1.1's locked testbench runs unchanged on the patched RTL. Its registers run drives 65,600 discarded beats and expects the count to wrap, so it fails on release 1.2 by design. The test patch makes the reference models saturate both error counts, so that the registers run of the patched testbench expects 0xFFFF, and adds a run that drives ``DISCARD_COUNT`` past 65,535, reads 0xFFFF after a snapshot and 0 after a core reset. ECO 1's sign-off runs the patched testbench. No simulation reaches 65,535 drops, so ``DROP_COUNT``'s saturation rests on the proofs and on the equivalence of the layout with the patched RTL. Formal proofs from reset show that each counter saturates and otherwise counts as before, and that the patched units equal release 1.1's at every output while neither counter is at 0xFFFF.
