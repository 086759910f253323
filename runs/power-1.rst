Drop over the busiest stretch (power-1)
=======================================

Sign-off takes the block's power from the bench's workload run (``+test=workload``) on the final netlist, and the static drop at that power. By default the activity is counted over the whole run, 57,105 cycles of ``clk`` at 0.889 ns that end at 50,767.317 ns. Release 1.0 (run signoff-5, variant ``eco``) read 63.77 mW and a drop of 1.31% on VDD and 1.50% on VSS this way. The run also holds the configuration at its start, the gaps in which the hop buffers take the next window's beats, and an idle tail, and the butterfly lanes do nothing in any of them. This run finds the stretch in which both lanes transform and measures sign-off's power and drop over it, on release 1.0's layout. No stage of the release was rebuilt.

Finding the window
------------------

The unchanged bench was simulated on the RTL of the release (commit 9f1ecf6, whose RTL and testbench equal those of main) with Verilator 5.046 and ``+period_ns=0.889``, as sign-off runs it. A monitor bound into ``fft_sequencer`` printed the clock edges of ``transform_start``, ``transform_done`` and ``running_q``, and the first and last edge at which both bits of ``issue_valid`` were high. The RTL run ends at the same cycle and time as sign-off's gate-level run of signoff-5, and the three "transformed at cycle" lines of the bench agree (19,292, 37,779 and 56,264), so the times carry over to the netlist.

Each of the three windows is transformed in one stretch of 16,174 cycles (14,378.7 ns). The sequencer runs without a stall from the cycle after ``transform_start`` to 21 cycles before ``transform_done``, and both lanes issue in 11,520 of those cycles. To choose among the three, every net of the RTL under ``dut`` was dumped to a VCD and its bit toggles were counted in each stretch. The lanes, the register file and the detector switch only during a transform, while the hop buffers and the tone ingress switch mostly between transforms. The third transform switches most, by 1.2% over the first, and the busiest stretch of the same length found by sliding over the whole run starts at 35,600 ns, within one 100 ns bin of the third transform's start.

=========  ===================  ===================  ============================  ==============
Stretch    transform_start      transform_done       Both lanes issuing            RTL toggles/ns
=========  ===================  ===================  ============================  ==============
Window 0   2,770.569 ns         17,149.255 ns        2,792.794 to 17,115.473 ns    2,652
Window 1   19,205.512 ns        33,584.198 ns        19,227.737 to 33,550.416 ns   2,644
Window 2   35,640.455 ns        50,017.363 ns        35,662.680 to 49,985.359 ns   2,685
Whole run  0 ns                 50,767.317 ns        not counted                   2,543
=========  ===================  ===================  ============================  ==============

The window is the third transform, rounded outward to whole nanoseconds (``from_ns`` = 35640, ``to_ns`` = 50018, 14,378 ns or about 16,173 cycles). Sign-off was also run over the first two transforms, and it confirms the order that the toggle counts gave.

Figures on release 1.0's layout
-------------------------------

Each window was measured with ``signoff run CONFIG --only power,ir -j 2`` from the repository's root, with ``-D flow`` set to release 1.0's flow folder and ``-D variant=eco``. CONFIG was ``signoff/nprach.toml`` with a ``[power]`` table holding the window. Sign-off 1.6d printed, for the window:

::

    PASS  power        4 of 4 items passed, 255 s
            note: activity is counted from 35640 to 50018 ns of the run's 50767.3
    PASS  ir           2 of 2 items passed, 396 s
    drop/VDD  1.3113 % (at most 2), 9.18 mV at sram_clock_buffer_2 (123.606, 131.49)
    drop/VSS  1.5036 % (at most 2), 10.5 mV at sram_clock_buffer_2 (123.606, 131.22)

=====================  ======================  ==================  ==================  ==================
Figure                 Whole run (signoff-5)   Window 0            Window 1            Window 2 (power-1)
=====================  ======================  ==================  ==================  ==================
Counted (ns)           0 to 50,767.317         2,770 to 17,150     19,205 to 33,585    35,640 to 50,018
``power_mw``           63.774                  64.545              64.570              64.661
Internal               30.796                  31.239              31.251              31.296
Switching              8.107                   8.431               8.444               8.490
Leakage                0.871                   0.875               0.875               0.875
Clock                  6.320                   6.444               6.444               6.445
Sequential             6.632                   6.809               6.815               6.816
Combinational          7.861                   8.359               8.378               8.467
Macro                  42.962                  42.933              42.933              42.933
Energy                 3,237.6 nJ              928.2 nJ            928.5 nJ            929.7 nJ
Drop on VDD            1.3091%                 1.3080%             1.3080%             1.3113%
Drop on VSS            1.5009% (10.51 mV)      1.4993%             1.4994%             1.5036% (10.53 mV)
=====================  ======================  ==================  ==================  ==================

All figures are in mW unless a unit is given. The third transform draws 0.89 mW (1.4%) more than the whole run. The register file and the two lanes add 1.0 mW, and the hop buffers and the tree draw a little less. Its drop is higher by 0.003 points on both nets. The worst node is the same in every run, ``sram_clock_buffer_2`` on the top row at x = 123.6 µm. The first two transforms draw more power than the whole run and still read a slightly lower drop, so the drop at that node does not follow the total power. The cause was not traced. The SRAMs draw the same 7.2 mW each in every run (3.2 mW from their view and 4.0 mW from the limits), so the window moves only the standard cells' third of the power.

Hold buffers and clock tree
---------------------------

``scripts/power_shares.py`` sums ``power/instances.tsv`` by group. The table leaves out the 4.0 mW that sign-off adds to each SRAM, so you give it with ``--macro-mw``, and the total then equals ``power_mw``:

::

    python3 scripts/power_shares.py --macro-mw fakeram_256x128=4.0 build/signoff/nprach/power/instances.tsv

Hold buffers are the instances named ``hold`` and a number, which is how ``repair_timing`` names them: 6,201 at the top level, 67 in the lanes and one in the register file. The tree is every ``clkbuf_*``, ``clkload*``, ``delaybuf_*`` and ``sram_clock_buffer_*`` instance, and the 98 ICGs are counted apart. Each group's power includes the switching of the nets it drives. The timer's clock group (``clock_power_mw``) is a different set of pins and is not comparable.

===========================  =========  ========================  ========================
Group                        Instances  Whole run (signoff-5)     Window 2 (power-1)
===========================  =========  ========================  ========================
Total                        166,243    63.774 mW                 64.661 mW
Hold buffers                 6,269      0.699 mW (1.10%)          0.718 mW (1.11%)
Tree buffers                 1,627      5.083 mW (7.97%)          5.001 mW (7.73%)
ICG clock gates              98         0.073 mW (0.11%)          0.075 mW (0.12%)
Tree with the ICGs                      5.156 mW (8.08%)          5.076 mW (7.85%)
===========================  =========  ========================  ========================

The tree draws a little less during a transform, because the hop buffers' gated clocks run mostly between transforms. In the first two transforms the hold buffers draw 0.657 and 0.659 mW. About half of the 0.12 mW by which the third transform exceeds the first is in these buffers, spread thinly over many of them. The script stops with a message and exit status 1 on a missing file, a bad header or a line that does not parse. On a copy of the release table cut after 2,000,000 bytes it printed ``line 18118 has 2 fields, expected 6`` and exited with 1.

Setting
-------

The window's drop is higher than the whole run's, so ``signoff/nprach.toml`` now holds a ``[power]`` table with ``workload = "test=workload"``, ``from_ns = 35640`` and ``to_ns = 50018``, and sign-off runs on the higher of the two. The power rises 1.4%, within the 2% that the record check allows against ``runs/signoff.csv``. The times belong to this bench and this RTL, and they must be found again after any change to the workload or to the transform's cycle count. To measure the whole run's figures in the same release run, take the window out of a copy of the configuration and run its power and drop from the repository's root, on the same build folder:

::

    grep -v '^from_ns\|^to_ns' signoff/nprach.toml > /tmp/nprach.toml
    signoff run /tmp/nprach.toml -D variant=eco --only power,ir --out build/signoff/nprach-whole

Not checked
-----------

* Glitch power, which sign-off leaves out because its activity comes from a run without cell delays.
* Any workload other than ``+test=workload`` with seed 1, and stretches other than the three transforms. The stretches between transforms, where the hop buffers and their gated clocks are busiest, were not measured on their own.
* Why 6,269 instances carry a hold buffer's name while the flow's logs report 5,331, 911 and 12 inserted (6,254). The difference of 15 was not traced.
* The changed ``signoff/nprach.toml`` in a whole sign-off run. Only ``power`` and ``ir`` were run, each with a copy of the configuration.
* Current density, which sign-off does not judge. ``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` of the runs were not read.
