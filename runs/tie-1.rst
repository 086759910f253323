Mended sources against release 1.2's layout (tie-1)
===================================================

Release 1.3 changes only the top's register file tie, which at two lanes is proved equal to release 1.1's (runs formal-1 and formal-3). This run asks sign-off whether ECO 1's routed layout from run signoff-10 already stands for the mended sources, before any layout flow runs on them. It is not release 1.3's sign-off: neither ECO 1's layout flow nor the whole ``signoff run`` ran on the mended sources.

A fresh clone of commit 6dbe904 had ``build/flow`` linked to signoff-10's flow folder, so that ``files.synth``, ``files.odb`` and the frozen start are signoff-10's, while ``make eco1-source`` wrote the mended copy that ``design.json`` names. The run was ``signoff run signoff/nprach_eco1.toml --only design,bench,coverage,mutants,equiv,rtl,frozen -j 4`` at priority 10, beside CI run ci-20, in 457 s:

::

    PASS  design       14 of 14 items passed, 55 s
    PASS  equiv        6 of 6 items passed, 147 s
    PASS  bench        15 of 15 items passed, 175 s
    PASS  frozen       5 of 5 items passed, 216 s
    PASS  coverage     3 of 3 items passed, 224 s
    PASS  mutants      2 of 2 items passed, 413 s
    PASS  rtl          7 of 7 items passed, 442 s
    SIGNOFF PARTIAL nprach_eco1 (not signed off): 7 passed; not run: lock, gatesim, size, ...

The ``rtl`` check compared the mended RTL with signoff-10's routed netlist and passed, with the same 4 of 28,305 points left to 20,000 random cycles as in signoff-10. Coverage (99.5% of lines, 99.3% of branches), mutants (28 of 30 and 19 of 20) and the frozen figures (46 cells added, 112 nets rerouted) equal signoff-10's.

Not run: gatesim, timing, power and the layout checks, which read the same layout and netlists as signoff-10 but were not repeated here, and ECO 1's layout flow on the mended sources, whose synthesis and register difference check would show whether the patch comes out the same.
