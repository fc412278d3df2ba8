Bank with scan chains, to GDS and the first whole sign-off run
===============================================================

The bank was taken from the floorplan through placement with the scan chains stitched after global placement, the
clock tree with the SRAM clocks on the register trunk, global and detailed routing, filler cells and GDS
(``make bank-final``, six threads), and then through ``signoff run signoff/rmp_bank.toml``.

The first run with chains stopped in the clock-tree stage::

    [INFO RSZ-0032] Inserted 4251 hold buffers.
    Error: cts.tcl, 90 RSZ-0060

The chains had been ordered by place alone, and 2,687 of the 3,656 links joined flops behind different clock
gates. The 16 pending-buffer entries are interleaved across the bank, so nearly every link crossed between gated
branches, whose skew then had to be repaired as hold. The stitching now keeps the flops of each clock gate
together (``scan_by_clock`` in flow/common/scan_stitch.tcl). That left 70 such links and cost scan wire, 19.8 mm
against 5.2 mm.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - value
   * - placement and repair
     - setup WNS at SS, ideal clocks
     - +68.6 ps
   * - clock tree
     - hold endpoints before repair, hold buffers
     - 1,386, 1,792
   * - global route
     - overflow, setup WNS, hold WNS (flow's estimate)
     - 0, +31.2 ps, +20.0 ps, with 103 more hold buffers
   * - detailed route
     - violations after the first pass, at the end
     - 8,934, 2 (after the 64th pass)
   * - sign-off
     - setup WNS at SS, hold WNS at FF, all modes
     - +49.2 ps, +18.7 ps
   * - sign-off
     - clock latency at SS, skew, port-register skew, clock slew at TT
     - 247 ps, 19 ps, 6 ps, 30.8 ps
   * - sign-off
     - placed cells, utilization
     - 21,827, 56.8%
   * - sign-off
     - power at the workload, of which macros
     - 28.5 mW, 22.7 mW
   * - sign-off
     - static IR drop, VDD and VSS
     - 0.61% and 1.01% (bar 0.4%)

The sign-off run passed equivalence, the RTL comparison, structure, crossings, placement, macros, grid, antenna,
power, DRC, LVS (traced; the kit has no deck), corners, parasitics, slack, clocks and the SDC checks. It failed on
four items, each listed in signoff/pending: the two routing markers below, the IR drop, three scan outputs without
a port buffer, and the bank-level mutant draw. Gate-level simulation failed at first in every run, from the
tracker's assertions at the first clock edge from a random start; after the bench change of the same day it passed
on the synthesized and final netlists from three random starts and from all ones, the MBIST run included.

The two routing markers are M4 spacing between the lowest read-data pin of the upper SRAM in each bitmap column
(``u_bitmap1``, ``u_bitmap3``, ``rdata[0]`` at y 44.18 um) and the SRAM below, whose outline starts at y 44.16 um.
The column's macros abut, so the pin has no room for a legal via. The drop peaks at the SRAM clock buffers, which
the legalizer put in the narrow rows beside the tag SRAM at x 62.9 um.

The layout was synthesized from the RTL before the engine's not-recently-filled case was written as one masked
assignment (the same logic). The sign-off run used that synthesized netlist, which was made again from the earlier
text in a work folder of its own, and its RTL comparison against the current RTL passed.

Not done here: an ECO for the two markers, the port buffers and the drop, and the bank views for the top came
from this layout, while the top's clock tree was balanced against the bank's global-route views (insertion delay
37 ps lower at SS).
