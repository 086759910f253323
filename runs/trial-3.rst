Sign-off trial of the frozen RTL on the global-routed database (trial-3)
=========================================================================

The logic and layout-independent groups of the sign-off were run on the global-routed database of the frozen RTL (commit 7c7dc6b, outline 263.304 by 133.92 µm), through a copy of the configuration whose ``files.odb`` named ``5_1_grt.odb``:

::

    PASS  size         2 of 2 items passed, 23 s
    PASS  structure    7 of 7 items passed, 24 s
    FAIL  grid         6 of 7 items passed, 31 s
          fail pins: 2176 supply pins are on no net of their kind (global_connect ties cells that were added late):
          wire13663/VDD, wire13663/VSS, wire13664/VDD, wire13664/VSS, wire13665/VDD and 2171 more
    PASS  macros       7 of 7 items passed, 32 s
    PASS  equiv        6 of 6 items passed, 54 s
    PASS  crossings    5 of 5 items passed, 68 s
    PASS  rtl          7 of 7 items passed, 734 s
          note: not a full proof: 4 of 28309 compare points rest on 20000 random cycles
    PASS  gatesim      20 of 20 items passed, 1099 s
    figures: synth_cells=58809

Gatesim, which failed on the earlier RTL from a random start (trial-2), passes every run on the synthesized and the global-routed netlist from three random starts and from all ones. The RTL is frozen at commit 07304d3.

The supply pins that the grid check found loose belong to the buffers that timing repair adds during global routing. The flow's final stage runs ``global_connect`` before it writes ``6_final.odb``, so the check is repeated there, and a timing ECO on the routed block must connect its new cells too.
