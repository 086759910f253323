Saturating error counters as a functional ECO on release 1.1 (eco-11)
=====================================================================

Release 1.2 makes DISCARD_COUNT (``u_tone_ingress.discard_count_q``, in the netlists
``u_tone_ingress.discard_count``) and DROP_COUNT (``u_arbiter.drop_count``) hold at 0xFFFF
until a core reset. The change is patched into
release 1.1's final database (variant ``eco``, built by run signoff-9) as the variant
``eco1``, with ``eco1_flow.mk``, ``flow/eco1_diff.tcl`` and ``flow/eco1.tcl``. Detailed
routing, fill, extraction and GDS reuse ``flow/eco_route.tcl``, ORFS's final stage and
``flow/eco_report.tcl`` unchanged.

Run eco-11 ran the flow as ``make eco1-run FLOW_DIR=/var/cache/nprach-eco1-trial/flow
ECO1_DIR=/var/cache/nprach-eco1-trial/eco1 NUM_CORES=8`` on the work tree at 89c4c46 with
these files and the ECO's sources (``eco1.mk``, ``eco/eco1``) added. The flow folder held copies of signoff-9's ``eco/6_final.odb``,
``eco/6_final.spef``, ``logs/.../eco/5_eco_route.log`` and the base's ``1_2_yosys.v``. The
run was made three times, and the figures below are the third run's unless a line says
otherwise. Sign-off ran as ``signoff run signoff/nprach_eco1.toml -D
flow=/var/cache/nprach-eco1-trial/flow --only frozen,equiv,rtl -j 4`` and then ``--only
timing``; the absolute ``flow`` was accepted.

Final run
---------

The sections below describe the third run. A fourth run followed with the scripts that were then committed (commit 977ca2b): legalization now also keeps the new cells off every M1 and M2 signal wire, so that only the 112 nets whose pins change are routed again. The same scripts were then run once more through the flow's stamps (``make eco1 FLOW_DIR=... NUM_CORES=8`` on a copy of signoff-9's flow folder and stamps), which went straight from the release 1.1 stamps to the ECO and wrote a ``6_final.def`` equal, byte for byte, to the fourth run's. Sign-off on the fourth run's layout:

========================================  ===============  ===============
Figure                                    Third run        Fourth run
========================================  ===============  ===============
``cells_added``                           46               46
``nets_rerouted``                         197              112
Router violations by iteration            355, 18, 6, 0    107, 0
Setup at SS, functional (sign-off)        +35.5 ps         +28.9 ps
Hold at FF (sign-off)                     +12.1 ps         +12.1 ps
Setup and hold at TT (sign-off)           +172.8, +18.3    +174.1, +19.2
``clk`` port registers from the mean      28.8 ps          29.3 ps
Clock pin slew at TT                      47.5 ps          47.5 ps
========================================  ===============  ===============

The worst setup path of the fourth run ends on ``u_tone_ingress.discard_count[14]`` from ``u_tone_ingress.entry0_q[58]``, through the new OR2x2 of that bit, at +28.9 ps (bit 15 at +30.8 ps), above the 25 ps that the ECO repairs to and the 20 ps that the block keeps. ``frozen``, ``equiv``, ``rtl`` and the timing group passed. Runs own-2 and views-4 were made on the third run's layout, not the fourth's.

The patch is timed before legalization, and the cells' displacement then cost 7.6 ps of setup (+36.5 ps before legalization, +28.9 ps at sign-off) that ``flow/eco1.tcl`` did not see and repaired nothing against. A new cell placed more than 20 µm from its target would make the router take nets across it again, which the goal on ``nets_rerouted`` (at most 135) would then catch.

Resynthesis
-----------

The patched RTL is synthesised with the base's settings and ``SYNTH_DONT_USE`` into
``results/asap7/nprach/eco1/1_2_yosys.v``. The butterfly lanes and the register file come
out identical to the base's. ABC maps the flattened top again as a whole, so its cell mix
moves by tens of cells in many types although the function changes in two counters only.

=====================================  ================  ================
Figure                                 Base (signoff-9)  ``eco1``
=====================================  ================  ================
Cells                                  58,182            58,315
Area, SRAMs included                   15,893.8 µm²      15,898.5 µm²
Registers (DFFHQNx1), clock gates      8,924, 98         8,924, 98
Top module area                        13,007.8 µm²      13,012.5 µm²
=====================================  ================  ================

Every register keeps its name. Only the discard counter's bits change their suffix, from
``$_SDFF_PN0_`` to ``$_SDFFE_PN0P_``, because the increment now has an enable.

Register difference
-------------------

``flow/eco1_diff.tcl`` runs in Yosys. It reads both netlists flat with the Liberty
functions of the logic cells, cuts every register, clock gate and SRAM into an input and
an output, and builds a miter with one compare output for each cut pin and port. ABC's
``fraig`` (1,000,000 conflicts) proved 18,149 compare outputs equal and left 32 open; SAT on
the reduced miter found a difference on each of the 32. These are exactly the D inputs of
``u_tone_ingress.discard_count[15:0]`` and ``u_arbiter.drop_count[15:0]``, which the script
requires. The check took 60 s and 1.7 GB.

It failed on two bad inputs, as it must. ``make eco1-diff-fail`` compares the base's
netlist with itself and stops with "extra {}, unchanged {u_arbiter.drop_count[0] ...}". A
copy of the ``eco1`` netlist with the D input of ``u_arbiter.window_count[0]`` tied to
``rst_n`` stopped with "extra {u_arbiter.window_count[0]}, unchanged {}".

The patch
---------

In the layout each counter bit is an SDFHx1 whose QN holds the inverse of D. For every
bit, the D net holds the next state: with the core reset held by case analysis on the
second stage of ``u_core_reset_sync`` (QN at 1), every D reads 0. The new next state is
therefore the old D ORed with "all bits one and no reset", which keeps every start cell in
its function:

- four OR4x1 give "some bit low" for four bits each, from the QN nets,
- two NOR2x1 and one AND3x1 give ``hold``, with the counter's own reset net, active low,
- an OR2x2 for each bit drives the flop's D from the old D net and ``hold``.

The reset net is the net of the reset tree (traced from the synchronizer's QN through
its repair buffers and inverter) that lies nearest to most of the counter's D inputs:
``net8759`` for the discard counter and ``net8760`` for the drop counter, both one cell
from the D inputs. Constant propagation then checked each counter before timing: with
every bit one and the reset released every D reads 1, and in reset every D reads 0.

Placement
---------

Every filler was taken out and every start cell locked, the new cells were placed at the
centroid of the pins they serve and legalized with ``detailed_placement``, and the 94,925
fillers that no new cell covered were put back under their own names. Placement
blockages over the clock nets' M1 and M2 wires within 20 µm of the patch (6,689 of them,
for the legalization only) keep the new cells off the clock wires. Legalization moved no
cell more than 1.1 µm.

==================  =====  ==============================================================
Master              Cells  Place
==================  =====  ==============================================================
OR2x2_ASAP7_75t_L   32     one beside each counter bit, 0.35 to 1.22 µm from its register
OR4x1_ASAP7_75t_L   8      four for each counter, listed below
NOR2x1_ASAP7_75t_L  4      two for each counter
AND3x1_ASAP7_75t_L  2      one for each counter
==================  =====  ==============================================================

The shared cells (lower left corner, and the nearest changed register centre to centre):

============================  ======  ==================  ============================  ========
Cell                          Master  At (µm)             Nearest register              Distance
============================  ======  ==================  ============================  ========
``eco1_discard_count_low0``   OR4x1   (169.776, 108.540)  ``discard_count[3]``          0.65 µm
``eco1_discard_count_low1``   OR4x1   (168.102, 108.540)  ``discard_count[0]``          0.43 µm
``eco1_discard_count_low2``   OR4x1   (166.536, 106.920)  ``discard_count[10]``         0.92 µm
``eco1_discard_count_low3``   OR4x1   (165.564, 105.570)  ``discard_count[11]``         0.97 µm
``eco1_discard_count_full0``  NOR2x1  (169.236, 109.080)  ``discard_count[3]``          1.00 µm
``eco1_discard_count_full1``  NOR2x1  (165.672, 106.110)  ``discard_count[11]``         0.35 µm
``eco1_discard_count_hold``   AND3x1  (167.184, 106.920)  ``discard_count[5]``          1.05 µm
``eco1_drop_count_low0``      OR4x1   (170.856, 101.790)  ``drop_count[2]``             1.30 µm
``eco1_drop_count_low1``      OR4x1   (171.126, 105.840)  ``drop_count[6]``             0.92 µm
``eco1_drop_count_low2``      OR4x1   (172.638, 106.380)  ``drop_count[10]``            0.86 µm
``eco1_drop_count_low3``      OR4x1   (171.720, 77.490)   ``drop_count[13]``            10.31 µm
``eco1_drop_count_full0``     NOR2x1  (170.262, 103.950)  ``drop_count[3]``             0.62 µm
``eco1_drop_count_full1``     NOR2x1  (171.990, 92.070)   ``drop_count[0]``             11.75 µm
``eco1_drop_count_hold``      AND3x1  (171.450, 97.740)   ``drop_count[0]``             5.54 µm
============================  ======  ==================  ============================  ========

The drop counter's bits 13 to 15 sit at y = 67 µm, 34 µm below its other bits, so the
cells that join them to the rest lie between the two groups. The OR2x2 of bit *n* is
``eco1_<counter>_next<n>``, and ``reports/asap7/nprach/eco1/5_eco.rpt`` lists each new cell
with its place.

Routing
-------

The 112 nets that the patch created or changed and the 86 nets whose M1 or M2 wires
crossed a new cell were routed again (198 nets, 152 of them with wires). No clock net was
among them. ``flow/eco_route.tcl`` routed them in one attempt, with no DRT-1231:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 355.
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   Detailed routing in attempt 1: 0 violations, the base 0

Fill then placed 97 fillers in the gaps beside the new cells. Against signoff-9's DEF,
151 of the start's nets have other wires, and no clock net is among them.

Timing
------

Setup and hold WNS in ps, from ``flow/eco1.tcl`` on the start's extraction and from
``flow/eco_report.tcl`` on the ``eco1`` extraction. The repairs in both modes found
nothing to mend (RSZ-0098, RSZ-0033), so the patch added no buffer.

==========  ======  ======  =================  =====================  ================
Mode        Corner  Check   Start (signoff-9)  Patched, before route  ``eco1`` extracted
==========  ======  ======  =================  =====================  ================
func        SS      setup   +41.0              +36.5                  +35.5
func        SS      hold    +23.9              +23.9                  +22.4
func        FF      setup   +214.6             +214.6                 +213.2
func        FF      hold    +12.1              +12.1                  +11.4
shift       SS      setup   +557.6             +557.6                 +557.7
shift       SS      hold    +33.3              +33.3                  +33.3
shift       FF      setup   +701.1             +701.1                 +701.2
shift       FF      hold    +12.1              +12.1                  +12.2
==========  ======  ======  =================  =====================  ================

The worst setup path now ends on ``u_tone_ingress.discard_count[15]``, through the new
OR2x2 (about 22 ps at SS), and had 58.7 ps before the patch. No pin is over the slew
limit. The worst slew stays at 268.0 ps at SS and 249.3 ps at FF, under the 272 ps that the 15%
margin allows, and the worst pin of a new cell reads 199.4 ps
(``eco1_drop_count_next11/B``, on the 40 µm ``hold`` net of the drop counter).

Hold at FF in functional mode fell from +12.1 to +11.4 ps on the flow's extraction, on
``fh_in_data[220]`` to ``u_fh_stage_0.out_data[220]``, a path that the ECO did not change.
The SDC counts each ``clk`` port budget from the register whose clock arrival lies nearest
to the mean (``at_mean_arrival``). On the flow's extraction that choice moved from
``u_hop_pattern.g_cell[2].x2_q[0]`` to ``g_lane[0].u_lane/rotated_imag_q[8]``, whose
arrival at FF is 0.68 ps earlier, so every ``clk`` input budget starts 0.68 ps earlier.
The choice jumps between registers on a small change of the arrivals, which the rerouted
nets' coupling to clock wires can give; the arrivals were not compared register by
register. Sign-off's own extraction does not show the loss: its worst hold at FF is
+12.09 ps on the lane path that release 1.1 had.

Sign-off's timing, in ps, against run signoff-9 on the start:

=====  ======  ===============  ===============  =================
Mode   Corner  Setup            Hold             ``clk`` port skew
=====  ======  ===============  ===============  =================
func   SS      +41.0 → +35.5    +23.9 → +23.9    29.3 → 28.8
func   TT      +174.1 → +172.8  +19.1 → +18.3    22.0 → 21.7
func   FF      +214.5 → +214.4  +12.1 → +12.1    18.1 → 17.9
shift  SS      +557.6 → +557.7  +23.9 → +23.9
shift  TT      +648.0 → +648.1  +19.1 → +18.3
shift  FF      +701.1 → +701.2  +12.1 → +12.1
=====  ======  ===============  ===============  =================

The port skew of the ``clk`` port registers, at most 44.45 ps, fell by up to 0.5 ps. The
worst slew is unchanged at 268.0 ps (SS), 241.6 ps (TT) and 249.3 ps (FF).

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 95 s
   PASS  frozen       5 of 5 items passed, 140 s
   PASS  rtl          7 of 7 items passed, 322 s
           note: not a full proof: 4 of 28305 compare points rest on 20000 random cycles
   SIGNOFF PARTIAL nprach_eco1 (not signed off): 3 passed; ...

   PASS  parasitics   3 of 3 items passed, 224 s
   PASS  electrical   13 of 13 items passed, 224 s
   PASS  slack        36 of 36 items passed, 225 s
   PASS  corners      11 of 11 items passed, 225 s
   PASS  exceptions   3 of 3 items passed, 572 s
   PASS  constrained  19 of 19 items passed, 572 s
   PASS  clocks       16 of 16 items passed, 572 s
   PASS  sdc          21 of 21 items passed, 572 s
   figures: period_ns=0.889 setup_slack_ns=0.035498 hold_slack_ns=0.01209 ...
   SIGNOFF PARTIAL nprach_eco1 (not signed off): 8 passed; ...

The four sampled points of ``rtl`` lie in the butterfly lanes
(``g_lane[0].u_lane.g_part[0].real_digits[4]`` and three more), which the ECO does not
touch. ``equiv`` proved all 8,924 registers' next states, clocks and resets and all 357
outputs equal to the ``eco1`` synthesis.

==================  =====
Frozen figure       eco-11
==================  =====
``cells_added``     46
``cells_removed``   0
``cells_moved``     0
``cells_resized``   0
``nets_rerouted``   197
==================  =====

Fillers do not count. A copy of the start with one DECAPx10 taken out
(``FILLER_479_4751``) passed ``frozen`` with ``cells_removed`` at 0, and the 97 fillers that
fill placed are not in ``cells_added``.

Goals for the frozen figures
----------------------------

The patch needs 46 cells, and a rerun whose repairs add hold or slew buffers needs a
few more. ``cells_added`` at most 64 leaves room for 18 buffers and still fails a patch
that copies whole fan-in cones from the synthesis. The 197 rerouted nets are the patch's
112 nets and those whose low wires cross its cells; ``nets_rerouted`` at most 300 leaves
half as much again for the router's neighbours, and fails a third routing attempt after
DRT-1231, which routes every signal net again. ``cells_removed``, ``cells_moved`` and
``cells_resized`` stay at 0, which ``placement`` under ``[frozen]`` already requires.

Times and memory
----------------

On 8 threads, the machine otherwise idle at the start.

============================================  ========  ===========
Step                                          Time      Peak memory
============================================  ========  ===========
Synthesis                                     125 s     0.4 GB
Register difference (``eco1_diff.tcl``)       64 s      1.7 GB
Patch, repair, global route (``eco1.tcl``)    312 s     3.1 GB
Detailed route and fill                       1,072 s   26.1 GB
Final stage and GDS                           73 s      2.0 GB
Timing report (``eco_report.tcl``)            102 s     1.9 GB
Whole ``make eco1-run``                       29 min    26.3 GB
Sign-off: frozen, equiv and rtl               5.6 min   5.3 GB
Sign-off: timing                              9.6 min   1.8 GB
============================================  ========  ===========

Problems met
------------

A structural comparison of the two netlists cannot find the changed registers, because
ABC maps the whole top again. Yosys's ``equiv_simple`` on the two netlists was still running
after 35 minutes of CPU time and was stopped; the miter with cut registers and ABC's
``fraig`` takes about a minute.

The first patch was made after the estimator had been set up, and the first repair
stopped with EST-0104 (inconsistent parasitics state). ``flow/eco1.tcl`` now times the
start on its extraction alone, patches, and only then estimates from placement, reads the
extraction again and estimates each patched net (``est::estimate_parasitic_net``). The
extraction names the counters' D pins on their old nets, and the warnings that this gives
(STA-1651) are suppressed for that read.

The first complete run gave each new net the name of its cell. OpenROAD accepts that, but
Verilog does not, and ``frozen``, ``equiv`` and ``rtl`` stopped in Yosys ("Cannot add cell
``\eco1_discard_count_full0`` because a signal with the same name was already created").
New nets now end in ``_net``.

The second run passed the logic and timing checks, but nine clock nets were routed again
(``clknet_leaf_113_clk_regs`` and eight more), because their M1 or M2 wires crossed new
cells and the flow reroutes every such net. The clock wires are now covered by placement
blockages during legalization, the flow stops if a clock net would still be routed
again, and the third run rerouted no clock net. On the flow's extraction its timing is
within 0.2 ps of the second run's. Sign-off read +11.23 ps of hold at FF for the second
run, on ``fh_in_data[220]``, and reads +12.09 ps for the third, on the lane path that
release 1.1 had.

Not checked
-----------

Sign-off ran only ``frozen``, ``equiv``, ``rtl`` and the timing group. The bench, the
routing, antenna, DRC, LVS, power and drop checks were not run on ``eco1``. ``make eco1``
(with the flow's stamps) was not run end to end: on a build folder without ``eco.done`` it
builds the whole flow first, and its start is then a rebuild of release 1.1, not
signoff-9's database.
