Bank clock tree and global route, stock trial
=============================================

A trial of the stock ORFS clock-tree and global-route stages on the placed bank (``do-4_1_cts do-cts do-5_1_grt``,
four threads), with no project hooks yet: the SDC is not read again after the tree, the SRAM clock pins share the
macro tree, and the clock wires use the platform's estimate. It was run to see what the next stages must handle.

::

    [INFO CTS-0011]  Clock net "clk" for macros has 23 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 594 sinks.
    cts final report_wns            wns max -216.90
    cts final report_clock_skew     215.46 setup skew
    global route report_worst_slack worst slack max -237.66   (lkp_result_valid)
    Total          1410446        322463           22.86%             0 /  0 /  0

Global routing has no overflow, with 22.9% of the M1 to M6 resources used. Setup misses by 217 to 238 ps, and every
failing endpoint is an output port (``lkp_hit``, ``lkp_result_valid``): the port budgets still count from the clock's
source, so the tree's insertion delay (up to 352 ps) falls on the output paths. The specification's budgets count
from the mean clock arrival, which ``at_mean_arrival`` gives only when the SDC is read again after the tree. The 215
ps of skew comes from the 16 pending-buffer clock gates, each with 167 sinks, balanced coarsely against the free
branch.

For the clock-tree stage: ``SKIP_CTS_REPAIR_TIMING`` with the SDC read again in ``POST_CTS_TCL``, the SRAM clock pins
moved to the register tree, ``set_wire_rc -clock`` on M5, and a look at the gated branches' balance. Detailed
routing was not run.
