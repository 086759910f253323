Trial placement (place-1)
=========================

The first placement of the whole block ran on the RTL of commit fba2b0f, with LANES = 2, the mission clock of 889 ps from the start, scan flops swapped in at the floorplan and 16 chains stitched after global placement. It ran on 8 threads: synthesis 154 s, floorplan 216 s, global placement 765 s, resizing and detailed placement 293 s.

Synthesis gave 61,183 cells: 33,351 at the top level, 16,647 in the register file and 5,548 and 5,637 in the two lanes. Cell area was 16,103 µm², of which 8,260 µm² is the six SRAMs in Yosys's count.

Placed timing at the slow corner, with ideal clocks, placement parasitics, 5% derates (10% on the SRAMs) and 30 ps of uncertainty:

::

    Cells 59888 (SLVT 98), cell area 8398.8 um2, SRAM area 8426.9 um2, core 33830.6 um2, utilization 49.7%
    Setup WNS -99.8 ps, TNS -19477.1 ps
    SRAM write   g_cell[2].u_hop_buffer.write_high_q -> g_cell[2].u_hop_buffer.u_sram.u_ram/wd_in[114]

Diagnosis
---------

Every one of the worst endpoints was the write data of a hop-buffer SRAM. The write word was formed in the write cycle itself: the tone select, a 17-bit saturating add on the captured bin and the slot merge, then the port multiplexer, all ahead of the SRAM's setup of 50 ps, derated by 10%. The SRAM pins sit on the macro's west edge, across the channel from the controller, so the wire added to it. The register file read, the arbiter loop and the lanes had positive slack. The report script printed slacks scaled by 10^12, so only the WNS and TNS lines and the path names were read from it.

Fix
---

Commit 9d7fc68 forms the merged word from the SRAM output in the cycle after the tone's read and holds it in a register, so the write data leaves a flop through one AND gate. The beat still takes four cycles. All 15 model cases still pass on the top, and the ingress harness still passes.

============  ===========  ===========
Figure        place-1      after fix
============  ===========  ===========
WNS           −99.8 ps     see place-2
TNS           −19.5 ns     see place-2
Worst group   SRAM write   see place-2
============  ===========  ===========
