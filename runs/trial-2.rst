Sign-off trial of the logic on the global-routed database (trial-2)
====================================================================

The logic groups of the sign-off (structure, equiv, crossings, rtl, gatesim) were run on the global-routed database of run cts-2 (commit 5f0454b), through a copy of the configuration whose ``files.odb`` named ``5_1_grt.odb``. Four groups passed:

::

    PASS  structure    7 of 7 items passed, 27 s
    PASS  equiv        6 of 6 items passed, 59 s
    PASS  crossings    5 of 5 items passed, 97 s
    PASS  rtl          7 of 7 items passed, 1254 s
          note: not a full proof: 11 of 28318 compare points rest on 20000 random cycles
    FAIL  gatesim      19 of 20 items passed, 1657 s
          fail synth/test=registers,pclk_ns=10.7: fails from seed2: BENCH FAIL registers at 221.597 ns,
          cycle 249: after reset: register 004 reads 00000008, expected 00000000

``STATUS.CORE_CONFIGURED`` read 1 after the first reset of a run that started from random register values. The testbench asserts both resets together, the core's for 8 ``clk`` cycles and the APB side's for 8 ``pclk`` cycles. The core left its reset about 80 ns before the ``pclk`` side had cleared its random commit request, captured that request with the random held copy, and applied a random configuration. The commit acknowledge was reset in the core, so any request still high after a core reset was captured again. The RTL bench never saw it, because Verilator starts every register at zero.

Fix
---

The commit acknowledge now follows its request during a core reset, as the flush and snapshot acknowledges already did, so a request that is high when the core reset ends is never captured. A commit in flight at a core reset is lost, and ``STATUS.CORE_CONFIGURED`` shows it. The interface (sections APB and Resets), the specification (Clocks, resets and crossings) and the design review (row 18) say so. The testbench checks handshakes started in a core reset, a commit written in a core reset, and a core reset swept over every cycle of a commit.

.. list-table::
   :header-rows: 1

   * - Check
     - Earlier RTL
     - New RTL
   * - bench, 14 runs
     - 12 of 14 (registers: "configuration write waited for the end of the core reset"; crossings: "core reset 18 cycles into a commit, after its request rose: the core captured it after the reset")
     - 14 of 14
   * - coverage, lines and branches
     - 99.5%, 99.3%
     - 99.5% (810 of 814), 99.3% (407 of 410)
   * - mutants
     - 28 of 30, 17 of 20
     - 28 of 30, 18 of 20
   * - four-state reset check
     - passed
     - passed

Not run here: gatesim on a netlist of the new RTL, which comes with the next whole sign-off run. Synthesis of the new RTL (with constants pushed across the kept hierarchy) gave 58,815 cells.
