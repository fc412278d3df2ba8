Bank SRAM clocks on the register tree
=====================================

The tree builder puts the five SRAM clock pins of the bank on its macro tree, together with the 18 clock gates,
and balances that tree only coarsely against the register tree. The SRAMs need 50 ps of hold on every input, so
where they are clocked decides most of the hold buffers. The SRAM clock pins were taken off the net before the tree
(flow/common/pre_cts.tcl) and connected again afterwards in four ways. Each probe started from the same tree,
built on the placed bank of the previous runs, and was timed before any repair with the budgets read again, both
corners loaded. Arrivals are at SS, with the SDC's 5% derate.

.. list-table::
   :header-rows: 1

   * - SRAM clock taken from
     - SRAM arrival (ps)
     - register arrival (ps)
     - setup WNS (ps)
     - hold WNS (ps)
     - hold endpoints
     - of them SRAM inputs
   * - nearest register leaf, all five on one net (first trial)
     - 446 to 549
     - up to 286
     - -176
     - -288
     - not counted
     - most
   * - own buffer on the register tree's root net
     - 272 to 287
     - up to 286
     - +54.6
     - -53.1
     - 378
     - 159
   * - own buffer on the register trunk ``clk_regs``
     - 231 to 246
     - up to 286
     - +54.7
     - -49.8
     - 219
     - 1
   * - own buffer on the clock root, ahead of the trunk's delay buffers
     - 142 to 158
     - up to 286
     - +55.2
     - -17.5
     - 136
     - 0

Hanging the SRAMs directly on a leaf put five 25 fF pins and about 100 um of wire on one net, and the estimated
wire delay alone was 390 ps. Every later variant gives each SRAM a BUFx12f beside its clock pin. Clocked with the
registers, the SRAM inputs made up 159 of the 378 hold endpoints. One buffer stage earlier, on the trunk of the
register tree, they made up one, and setup did not move, since the SRAM read paths gain what the write and
address paths lose. The earliest tap also removes that one, but it leaves the register tree for the root, which
the plan does not want. The trunk was chosen. The remaining hold endpoints are input-port registers and the scan
inputs, which the flow repairs.

In the full clock-tree stage that followed (same placed bank, hook as chosen), repair inserted 739 hold buffers
after the tree and 102 after global route, against 860 and 99 for the stock macro tree and 1,372 for the leaf
variant. Global route had no overflow.

Not checked here: the probes were timed with placement parasitics and the scan inputs still tied to their flops'
data nets, so the chain links' hold is not in these figures.
