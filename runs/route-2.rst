Detailed route of the frozen block with the router's 64 iterations (route-2)
============================================================================

This run restarted the detailed route of route-1 from the same global-routed database (commit 7c7dc6b's flow, the RTL frozen at 07304d3), with ``make final NUM_CORES=8`` at commit 8d69455. The detailed router had ``-droute_end_iter 64`` from ``flow/route.mk``. The run was stopped by hand 3 h 33 min in, during iteration 14, because the violations had stopped falling and the session had to land. It left no routed database, GDS or sign-off run.

Iterations
----------

From the router's log (``[INFO DRT-0199] Number of violations`` and the ``DRT-0267`` time line after each iteration):

=========  ========================  ==========  =========  =========
Iteration  Kind                      Violations  Elapsed    CPU time
=========  ========================  ==========  =========  =========
0          optimization              25,686      20 min 5   2 h 32
1          optimization              5,258       28 min 40  3 h 38
2          optimization              4,446       20 min 50  2 h 37
3          optimization              679         18 min 38  1 h 49
4          optimization              224         13 min 3   41 min
5          optimization              122         9 min 41   15 min
6          optimization              108         10 min 1   12 min
7          optimization              92          9 min 37   10 min
8          guide tiles               49          23 min 23  23 min
9          guide tiles               30          14 min 52  15 min
10         guide tiles               3           10 min 30  10 min
11         guide tiles               3           3 min 26   3 min
12         stubborn tiles            2           21 min 29  2 h 30
13         guide tiles               2           1 min 16   1 min
=========  ========================  ==========  =========  =========

The counts up to iteration 8 equal route-1's, so the router repeats exactly at 8 threads. From iteration 5 on, CPU time about equals elapsed time: the work lies in a few tiles, and the other seven threads wait. Iterations 0 to 11 took 3 h 3 min.

The violations left
-------------------

The router's report after iteration 10 (``5_route_drc.rpt-10.rpt``):

::

    violation type: Metal Spacing
            srcs: net:VSS net:u_regfile/g_entry\[27\].gated_clk
            bbox = (99.5970, 31.8430) - (99.6120, 31.8770) on Layer M3
    violation type: Metal Spacing
            srcs: net:VSS net:u_regfile/_00838_
            bbox = (99.5970, 32.9230) - (99.6120, 32.9570) on Layer M3
    violation type: Metal Spacing
            srcs: net:VSS net:u_regfile/g_entry\[20\].gated_clk
            bbox = (104.8860, 34.5430) - (104.9070, 34.5770) on Layer M3

Route-1, whose router kept running after its record was written, had left reports after iterations 15, 20, 25 and 30 in the same build folder. Each holds one or two of the same markers; after iterations 25 and 30 only this one is left:

::

    violation type: Metal Spacing
            srcs: net:VSS net:u_regfile/g_entry\[20\].gated_clk
            bbox = (104.8860, 34.5430) - (104.9070, 34.5770) on Layer M3

Diagnosis
---------

A scratch session on the global-routed database listed the supply shapes at the markers. Each marker lies on the M3 landing pad (90 by 34 nm, shape DRCFILL) of a VSS via stack from the M2 rail to an M5 strap (``VIA23_1_3_36_36``, ``VIA34_1_2_58_52``, ``VIA45_1_2_58_58``). The grid has such a stack at every rail under every M5 strap, each 0.54 µm in y along the straps, which stand 5.4 µm apart for each net as in the platform's own grid. At the markers the stacks stand over the register file's clock gates (``g_entry[15]``, ``[25]``, ``[27]`` and ``[29]`` within 2 µm of the first), whose gated clocks leave on M2 and M3, and the router finds no track for their wires that keeps the spacing to the pads.

Change
------

* The Makefile now stops the detailed router after 12 iterations (``ROUTE_END_ITERATION``, with a key of its own, so that the global route stays valid). At 8 threads that is about 3 h 3 min, with 3 violations left.
* The timing ECO (``make eco``) now also takes the nets named in the base's final violation report, removes their wires and routes them again along with the nets that its repairs change.

Neither has run on a routed database yet. The ECO's steps up to legalization ran on the global-routed database (run eco-1). Not tried: an M5 strap pitch of 10.8 µm, which would halve the via stacks but raise the drop along the M2 rails, whose figure is not known; and placement padding around the register file's clock gates.
