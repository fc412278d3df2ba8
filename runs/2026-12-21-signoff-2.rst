Second whole sign-off, from a clean checkout
============================================

``make signoff`` was run once in a fresh clone, with an empty build folder and an empty home directory, from
commit f917cbe at 02:36. While the bank was being built, the clone was fast-forwarded five times, last to cef2479
at 05:12. Those commits changed no input of the bank's steps (RTL, flow/bank, flow/common, the bank's SDC,
flow/flow.mk), and no flow file after 90ec2f7, which was in the clone at 04:04, before the top's first step at
04:55. Every step therefore read the files of cef2479, apart from signoff/pending and runs/, which the sign-off runs
read (see below). Threads were those of the Makefile: six for the bank, four for the top to placement and eight
from the clock tree on.

Bank
----

Changes since bank route 1: the RTL of the freeze (the first bank layout had been synthesized from the text just
before it, with the same logic), M5 straps every 2.7 um in place of 5.4, a 2.16-um gap between stacked SRAMs, and a
port buffer on each scan output, placed by the stitch script.

.. list-table::
   :header-rows: 1

   * - figure
     - bank route 1
     - this run
   * - detailed route, violations at the end
     - 2 (M4 spacing where stacked SRAMs abut)
     - 0 (59 after the third iteration)
   * - setup at SS / hold at FF, every mode
     - +49.2 / +18.7 ps
     - +67.0 / +16.9 ps
   * - clock latency, skew, port-register skew at SS
     - 247, 19, 6 ps
     - 250, 23, 10 ps
   * - placed cells, utilization
     - 21,827, 56.8%
     - 21,806, 56.8%
   * - static drop VDD / VSS (bar 0.4%)
     - 0.61% / 1.01%
     - 0.254% / 0.408%
   * - slew over 320 ps, SS / TT / FF
     - 0
     - 34 / 28 / 34 pins (worst 0.363 ns at SS, 0.382 ns at FF)
   * - scan outputs without a port buffer
     - 3
     - 0
   * - mutants, all / control
     - 28 of 30 / 13 of 20
     - 30 of 30 / 19 of 20
   * - workload power
     - 28.5 mW
     - 28.5 mW

The drop on VSS is still at the two SRAM clock buffers of the bitmap macros. The legalizer puts both at the start of
the first row east of the tag macro's halo, one above the other on a shared VSS rail, and the nearest M5 strap is
0.84 um east of them. The new slew misses are on data nets of the new netlist (``place3142``), which the flow
repaired against estimated wires with no margin. Both are left for a bank ECO stage on the routed database (slew
repair with a margin against the extracted parasitics, and the two buffers moved under a strap onto rails of their
own), followed by new views and a new merge at the top.

Top
---

Changes since top route 1: the final bank views and LEF (top route 1 was built on the bank's global-route
abstract), the clock tree by bands (runs/2026-12-21-top-clock-bands.rst), the M8 and M9 mesh and M7 pairs every
2.7 um (runs/2026-12-21-top-grid-probe.rst), a port buffer on each scan output, setup repaired 15 ps past zero, and
slew and load repaired with margins of 25 and 20%.

The trunk and balance gave these groups, on placement parasitics at SS::

    [INFO FLW-0149] clock delay buffers: 48
    [INFO FLW-0151] clock column: mean 415.8 ps at SS, registers 392.1 to 442.8 ps
    [INFO FLW-0151] clock east: mean 413.7 ps at SS, registers 399.3 to 427.0 ps
    [INFO FLW-0151] clock south: mean 425.1 ps at SS, registers 422.9 to 427.4 ps
    [INFO FLW-0151] clock clk_banks_south_out: mean 416.9 ps at SS, registers behind the bank pins

Hold repair after the tree fixed all 2,900 endpoints with 2,379 buffers, and setup repair reached +17.3 ps.
Global routing had no overflow, and its repair left setup at +12.5 ps and hold clean. Detailed routing ended with
0 violations after four iterations.

.. list-table::
   :header-rows: 1

   * - figure
     - top route 1
     - this run
   * - setup at SS / hold at FF, func
     - -50.0 / -11.1 ps
     - +8.9 / +9.5 ps (hold +2.0 ps at SS)
   * - register arrivals at SS, mean
     - 342 to 625 ps, 404 ps
     - mean 377 ps, skew 63 ps
   * - port-register skew at SS / FF (bar 50 ps)
     - 112 / 90 ps
     - 29 / 23 ps
   * - clock slew at TT (bar 60 ps)
     - 38.7 ps
     - 130.7 ps, 23 of 4,511 clock pins over
   * - data slew over 320 ps at SS
     - 89 pins, worst 0.461 ns
     - 0, worst 0.312 ns
   * - static drop VDD / VSS (bar 2.0%)
     - 6.10% / 4.79%
     - 1.85% / 1.81%, at the payload register file on the east edge
   * - LVS shorts
     - 3
     - 0
   * - bank LEF against the layout
     - 12 differences
     - 0

The clock slew misses are on one leaf net of the column band: ``clknet_leaf_4_clk_tap_column_out``, 33 sinks from
y = 133.9 to 244.4 um in the 10-um column channel, driven from y = 223 um. The tree builder's clusters in that band
run along the channel, so its leaves need a smaller cluster diameter or the band split in two. The 3 shorts of top
route 1 were on wires that the global-route abstract let into the banks' outlines, and are gone with the final LEF.

Sign-off
--------

The bank's run (``signoff run signoff/rmp_bank.toml --record``) ended OPEN: 24 checks passed, and ir and
electrical failed on the items listed in signoff/pending. Its DRC deck ran 258 rules with no violation, LVS (traced)
found no short or open, and gate-level simulation, equivalence, the RTL comparison and both mutant draws passed.

The top's run ended FAIL: 24 checks passed, clocks and levels are open, and ir and lvs failed only on their pending
rows::

    FAIL  ir           2 of 3 items passed, 899 s
            fail pending/*: nothing fails under the pending row linosa_rmp:ir: remove the row
    FAIL  lvs          7 of 8 items passed, 952 s
            fail pending/*: nothing fails under the pending row linosa_rmp:lvs: remove the row
    SIGNOFF FAIL linosa_rmp (not signed off): 24 passed; failed: ir, lvs; open: clocks, levels

The command reads signoff/pending when a run starts. The rows for the drop and LVS were removed from the clone
after the top's run had started, once separate ``--only`` runs of those checks had passed on the same layout
(drop 1.85% on VDD and 1.81% on VSS, no short). The rows for slack, electrical, macros and record had been removed
before it started, on the same grounds. The top's remaining items:

- clocks: the clock slew of one leaf net of the column band, above;
- levels: the bank's run is OPEN.

The top's whole run was then repeated in the same clone, with the pending file as committed in 4f57e2f and
d316428 (``signoff run signoff/linosa_rmp.toml --record``, 07:19 to 07:50, while the scripts ran). It ended
OPEN::

    SIGNOFF OPEN linosa_rmp (not signed off): 26 passed; open: clocks, levels

runs/signoff.csv holds the bank's figures from the run of ``make signoff`` and the top's from this repeat.

The project's scripts (``make signoff-scripts``) passed apart from the cell count:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - flat timing, every mode at SS and FF
     - setup +1.90 ps (bank output to ``u_config/early_reads_q[9]`` at SS), hold +9.54 ps at FF; inside the banks
       +73.87 / +16.86 ps
   * - cells and macros
     - 116,446 cells (bank 21,806 four times, top 29,222) against about 105,000: outside the script's 10% band;
       22 macros
   * - SLVT share
     - 13.5% in the bank, 0% at the top, 10.1% in all
   * - chains (final databases)
     - 16 chains of 1,190 or 1,191 flops, each through its lockup latch and one bank chain of 915
   * - scan shift, final netlists (Verilator)
     - all 16 chains flushed in 2,422 cycles (runs/2026-12-21-scan-shift.txt)
   * - four-state simulation (Icarus)
     - passed: 782 edges checked, no control output unknown after reset

The first flat run's -67.6 ps inside the banks (on the layouts of bank route 1 and top route 1) is not repeated on
these layouts; its cause was not examined.

``make signoff`` ran for 5 h 04 min and exited with make's status 2, as it must while a level is not signed off
or a script fails: the top's verdict and the cell count.

Next: a bank ECO stage on the routed database (slew repaired with a margin against the extracted parasitics, the
two SRAM clock buffers moved under an M5 strap onto rails of their own, and the same rule for their placement in the
flow), then new bank views and the merge at the top; and in the top's tree, leaves of the column band that stay
short, by a smaller cluster diameter or by two bands in the column channel.
