Third whole sign-off, from a clean checkout (cut off)
=====================================================

``make signoff`` was run once in a fresh clone of the repository, with an empty build folder and an
empty home directory, from commit bcf098c at 13:29. The clone was fast-forwarded four times while it ran, each time
before the first step that reads the changed files:

.. list-table::
   :header-rows: 1

   * - time
     - commit
     - files changed
     - first step that reads them
   * - 13:42
     - 9d46a37
     - flow/common/eco.tcl (the ECO stage routes only the nets whose pins changed)
     - the bank's ECO stage, 14:50
   * - 13:43
     - 30eae7d
     - signoff/pending (the bank's rows removed)
     - the bank's sign-off run, 14:56
   * - 14:30
     - ddeae03
     - flow/top.mk (the top's threads)
     - the top's synthesis, 14:56
   * - 15:08
     - 8957db1
     - signoff/pending (three of the top's rows removed)
     - the top's sign-off run, about 16:33

The pending file that the top's run read held one row, the top's electrical check (three pins at closure 1).

No other file changed in the clone, so every step read the files of 8957db1. The bank ran on six threads to the
clock tree and eight for routing and the ECO, the top on eight to placement and twelve from the clock tree on. The
bank's sign-off run went on beside the top's flow, and the chain trace, shift, MBIST and four-state simulations
beside the top's sign-off run.

The clone lay outside the project's folder, where the command finds no lock to compare, so the bank's run reports
the lock check as not applicable. For the top's run a link to the lock was laid beside the clone, so that run
compared it.

The machine was replaced while the top's sign-off run went on, about 16:40. Its build folder was lost with it: the
figures below are those read from the run's log and reports before then, and the run's verdict, the project's
scripts and the simulations beside the run were never seen.

Bank
----

::

    SIGNOFF PASS rmp_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The bank took 1 h 26 min from synthesis to its views: detailed routing 58 minutes on eight threads (10,043
violations after the first iteration, none after the eighth), no global-route overflow. The ECO stage read the
routed bank's own extraction and found nothing to repair, so it changed no cell and routed nothing::

    input: slew violations 0, capacitance violations 0
    changed cells 0, nets with changed pins 0, routed again: none, violations at the end 0

.. list-table::
   :header-rows: 1

   * - figure
     - closure 1 (working build)
     - signoff 3
   * - setup at SS / hold at FF, every mode
     - +45.4 / +6.3 ps
     - +57.4 / +7.6 ps (hold +30.3 ps at SS)
   * - worst setup path at SS
     -
     - ``u_engine.slot_check[1]`` to ``u_engine.g_slot[0].bitmap_q[30]``
   * - clock latency, skew, port-register skew at SS
     - 250, 22, 10 ps
     - 250.4, 22.4, 10.3 ps
   * - clock slew at TT (bar 60 ps)
     - 36.2 ps
     - 37.0 ps
   * - data slew, worst pin at SS / FF (bar 320 ps)
     - no pin over
     - 273.4 / 281.8 ps, no pin over
   * - placed cells, utilization
     - 20,571, 56.1%
     - 20,557, 56.1%
   * - static drop VDD / VSS (bar 0.4%)
     - 0.184% / 0.197%
     - 0.220% / 0.190%
   * - worst drop place
     -
     - VDD at ``clkbuf_2_1__f_clk_regs``, VSS at ``clkbuf_2_3__f_clk_regs``
   * - routing, DRC (258 rules), LVS
     - failed (reordered wires of the ECO database)
     - 0 violations, 0 markers, no short or open
   * - workload power
     - 28.4 mW
     - 28.4 mW
   * - mutants, all / control
     - 
     - 100% / 95%

The SRAM clock buffers stand under their strap pairs as the rule places them (FLW-0115), and the worst drop is now at
two register clock buffers of the tree, not at the SRAM clocks.

Top
---

The top took from 14:56 (synthesis) to about 16:33 (its sign-off run), on the bank of this run: synthesis 2 minutes,
placement 7, the clock tree 5 (2,885 hold endpoints and 2,529 hold buffers), global routing with no overflow, and
detailed routing 39 minutes on twelve threads (8,291 violations after the first iteration, none at the end). The
ECO stage read the top's extraction::

    input: slew violations 2 (place3588/A 343.8 ps, u_tap/_559_/A2 333.4 ps at SS)
    repair_design: 1 buffer; the nets with changed pins (2) routed again, 204 violations after the first iteration, 0 at the end
    output: slew violations 1 (place3588/A 343.75 ps); setup +15.4 ps at SS, hold +12.4 ps at FF

The checks of the top's run seen before the machine was replaced:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, size, structure, crossings, grid, design, equiv, parasitics, corners, bench, gatesim, macros,
       coverage, power
     - PASS
   * - slack
     - PASS, 63 of 63 items
   * - electrical
     - OPEN, listed: one pin over the 320-ps slew limit at SS, ``place3588/A`` 0.3438 ns on ``bist_invert``
   * - ir, drc, lvs, clocks, levels and the rest
     - not seen

``bist_invert`` leaves ``u_mbist`` in the west band (an INVx4 at x = 7.6 um) and runs 165 um on M2 and M3 around
``u_bank0`` to its one far load in the column channel (x = 135 um). The ECO's ``repair_design`` judges its buffering
with estimated wires (EST-0027), which put this net under the limit, and left it. This was the second attempt on the
top's data slew (the first, a slew margin of 25% in the flow at closure 1, left three pins). The third, a buffer
halfway along each net that the extraction still reads over the limit, is in the ECO stage from 0433c4b.

Scripts
-------

The flat timing, cell count and design checks after the top's run, and the chain trace, shift, MBIST and four-state
simulations beside it, had not ended when the machine was replaced; their results were lost.

Duration
--------

From 13:29 to the machine's replacement at about 16:40: the bank 1 h 26 min, the top about 1 h 37 min to its
sign-off run. The runs of the last closure took about 45 minutes more for the top's sign-off run and the scripts.
