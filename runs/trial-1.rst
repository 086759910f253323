Sign-off trial on the clock-tree database (trial-1)
===================================================

No routed database existed yet, so the layout-independent groups of the sign-off were tried on the database after the clock tree of run cts-2 (commit 5f0454b), through a copy of the configuration whose ``files.odb`` named that database. The first try:

::

    FAIL  structure    6 of 7 items passed
          fail constant_output: 21 constant outputs not listed under [[allow]] what = "constant_output": apb_rdata[25] ...
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    FAIL  crossings    5 of 6 items passed
          fail other/rst_n: rst_n, presetn: matches no crossing that an earlier entry has not taken
          note: mode shift only shifts scan chains, and was not searched

The constant outputs are ``apb_rdata[31:25]``, above the widest register, and ``report_data[62:49]``, which both report formats define as zero. They are now listed with that reason. The shift-mode entry for the resets matched nothing, because the sign-off does not search shift mode for crossings, and was removed. The second try passed structure (7 of 7) and crossings (5 of 5). ``size`` passed on the synthesized netlist with 63,648 cells, and ``--early`` on the same database passed lock, placement, constrained, exceptions and sdc.

Not run here: every check that needs the routed layout, its parasitics or the GDS (timing, routing, antenna, power, ir, drc, lvs, gatesim, equiv, rtl).
