Signoff 9: release 1.2, both levels SIGNOFF PASS and every project script passes
================================================================================

``make signoff`` was started at 20:34 in a fresh clone with an empty build folder, from commit 6c16b97. A link to the
specification's lock lay beside the clone, so both sign-off runs compared the locked limits. The clone was not
fast-forwarded while it ran: every step read the files of 6c16b97. The bank ran on six threads to the clock tree and
eight for routing and the ECO stage, the top on eight to placement and twelve from the clock tree on. Beside it, until
21:13, the top's ECO stage of 6c16b97 ran on a copy of signoff 8's routed databases with sign-off's slack check and the
flat timing on its result, and from 21:17 a CI dry run of 6c16b97 ran at the lowest priority. ``make signoff`` ended
at 23:00:46 with every step passed; it ran in the background and its exit status was not captured, but its log
holds no failed make step, and each verdict and script result below was read from it.

Against signoff 8 (commit 1ae5522, runs/2026-12-22-signoff-8.rst) one flow input changed: the top's ECO stage repairs
setup once more with the clk input budgets counted from the mean clock arrival of both levels, as the flat timing
counts them (flow/common/eco.tcl, flow/top.mk, flow/top/clock_trim.tcl). Everything before the top's ECO stage came
out as in signoff 8.

Verdicts::

    SIGNOFF PASS rmp_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS linosa_rmp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own scripts, all run inside ``make signoff``:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - flat timing across both levels (``make check-flat-timing``)
     - passed: setup +5.53 ps (``func`` and ``mbist`` at SS, ``u_bank2``'s ``result_cached`` to
       ``u_tracker/live_count[5]``), hold +4.63 ps (``func`` and ``mbist`` at FF); across the partition boundary
       setup +5.53 ps and hold +45.14 ps at the least. ``rsp_ready`` into the response egress, -6.69 ps in signoff 8,
       is no longer among the worst paths
   * - design counts (``make check-design``)
     - passed: 107,574 cells (bank 20,271 four times, top 26,490), 22 macros, SLVT 10.9%; clock latency spread at SS
       99.0 ps at the top (332.5 to 431.5 ps) and 63.9 ps in the bank (221.1 to 285.0 ps)
   * - cells by class (``make check-cells``)
     - passed (tables below)
   * - chain trace on the final databases (``make scan-check-top``)
     - passed: 16 chains of 1,190 and 1,191 flops, each through a lockup latch and one bank chain of 915
   * - scan shift on the joined final netlists (``make scan-shift``)
     - passed, 16 of 16 chains
   * - MBIST on the joined final netlists (``make mbist-joined``)
     - passed, 5 of 5 runs: 21,870 cycles, and each stuck-at fault read back as its own fail bit
   * - four-state simulation (``make fourstate``)
     - passed (``FOURSTATE PASS``, 782 edges checked)

Changes of release 1.2
----------------------

Against release 1.1 (commit 8312f2a), with the trials and runs that decided each:

- Hold repair margins from the measured error of the placement estimate against the extraction of signoff 5, at 99%
  of the endpoints of each kind: 6 ps in the bank (12 before) and 8 ps at the top (20 before). The nets into the
  banks, whose estimate read up to 36 ps high, are left to the ECO stages, which repair against the extraction: the
  bank's to 8 ps, the top's to 5 ps (runs/2026-12-22-repair-trials.rst, section Hold estimate error by kind of
  endpoint).
- The bank's minimum input budgets at 10 ps on every input but ``scan_in``, from the earliest change that the top
  can make at a bank pin, with the sign-off port entry to match (Linosa-RMP specification, section Timing budgets;
  runs/2026-12-22-repair-trials.rst, section Bank boundary).
- The bank's ECO stage repairs slew to 14% under the limit (0 before), so that the data slew stays near release 1.1's
  (signoff 6 read 289.1 ps with the repair to the limit).
- The top's ECO stage trims its clock groups by sizing toward the mean arrival of both levels on the extraction,
  reads the constraints again after each extraction and the trim, repairs slew to 5% under the limit and once more
  after the timing repairs, and repairs setup once more against the flat timing's input budgets (signoff 8).
- The top keeps release 1.1's clock tree and its 15-ps setup margin: the tree balanced on the correlated clock
  estimate failed setup after routing in signoff 6 (runs/2026-12-22-signoff-6.rst).

Figures against release 1.1
---------------------------

Sign-off's figures, from each level's report.json, and the flat timing's; release 1.1 is signoff 5.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - signoff 9
     - within 2 ps of release 1.1, or no worse
   * - bank setup at SS / hold at FF
     - +57.4 / +7.6 ps
     - +63.6 / +7.8 ps
     - yes
   * - bank hold at SS
     - +30.3 ps
     - +21.7 ps
     - no, 8.6 ps lower
   * - top setup at SS / hold at FF
     - +15.33 / +3.26 ps
     - +13.64 / +4.10 ps
     - yes (setup 1.69 ps lower)
   * - top hold at SS
     - +6.48 ps
     - +4.88 ps
     - yes (1.60 ps lower)
   * - port-register skew at SS, bank / top
     - 10.3 / 43.4 ps
     - 11.2 / 24.9 ps
     - yes
   * - clock slew at TT, bank / top
     - 37.0 / 36.3 ps
     - 35.7 / 31.3 ps
     - yes
   * - data slew at SS, bank / top
     - 273.4 / 311.7 ps
     - 284.4 / 309.1 ps
     - bank no (11.0 ps higher); top yes
   * - flat timing setup / hold
     - +9.69 / +5.80 ps
     - +5.53 / +4.63 ps
     - setup no (4.16 ps lower); hold yes
   * - flat timing across the boundary, setup / hold
     - +11.67 / +60.26 ps
     - +5.53 / +45.14 ps
     - no
   * - static drop VDD / VSS, bank
     - 0.2204% / 0.190%
     - 0.2206% / 0.193%
     - no, by 0.0002 and 0.003 points
   * - static drop VDD / VSS, top
     - 1.865% / 1.813%
     - 1.858% / 1.809%
     - yes
   * - workload power at TT, bank / top with the banks
     - 28.44 / 144.81 mW
     - 28.39 / 144.21 mW
     - yes

Counts against the targets of release 1.2
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - target
     - signoff 9
   * - placed cells, all levels
     - 111,630
     - at most 108,000
     - 107,574: met
   * - hold buffers, all levels
     - 5,974
     - at most 2,500
     - 1,937: met
   * - hold buffers, top
     - 3,486
     - at most 1,000
     - 605: met
   * - registers' clock latency spread at SS (design check), top / bank
     - 121.6 / 62.4 ps
     - at most 80 / 50 ps
     - 99.0 / 63.9 ps: missed
   * - every timing figure of the README table
     - as listed
     - no worse than 2 ps past release 1.1's
     - missed on the bank's hold at SS and data slew and on flat setup (table above); met on the rest
   * - static IR drop, workload power
     - as listed
     - no worse than release 1.1's
     - power met; the bank's drop missed by 0.0002 points on VDD and 0.003 on VSS; the top's met (1.858% against 1.865% on VDD)

Cells by class and hold buffers by group
----------------------------------------

From ``make check-cells`` (scripts/cell_classes.py) on the final databases; a bank counts four times in the all-levels
columns. Release 1.1's columns are signoff 5's (Linosa-RMP specification, section Size, as it stood at release 1.1).

.. list-table::
   :header-rows: 1

   * - class
     - bank
     - top
     - all levels
     - all levels, release 1.1
   * - flops and clock gates
     - 3,678
     - 4,495
     - 19,207
     - 19,207
   * - logic
     - 14,360
     - 18,493
     - 75,933
     - 75,933
   * - clock tree
     - 673
     - 604
     - 3,296
     - 3,330
   * - hold buffers
     - 333
     - 605
     - 1,937
     - 5,974
   * - setup repair
     - 0
     - 14
     - 14
     - 11
   * - slew and load repair
     - 1,101
     - 1,754
     - 6,158
     - 6,146
   * - port buffers
     - 122
     - 253
     - 741
     - 741
   * - scan port buffers
     - 4
     - 16
     - 32
     - 32
   * - lockup latches
     - 0
     - 16
     - 16
     - 16
   * - ties
     - 0
     - 240
     - 240
     - 240
   * - placed cells
     - 20,271
     - 26,490
     - 107,574
     - 111,630
   * - synthesized standard cells
     - 19,980
     - 25,319
     - 105,239
     - 105,239
   * - removed since synthesis
     - 1,942
     - 2,331
     - 10,099
     - 10,099
   * - resized since synthesis
     - 3,790
     - 4,677
     - 19,837
     - 19,833

.. list-table::
   :header-rows: 1

   * - hold group
     - bank buffers
     - bank endpoints
     - top buffers
     - top endpoints
     - all levels, buffers
     - all levels, release 1.1
   * - scan hop
     - 66
     - 64
     - 241
     - 219
     - 505
     - 3,534
   * - SRAM or register file input
     - 4
     - 5
     - 0
     - 0
     - 16
     - 184
   * - bank boundary
     - 263
     - 110
     - 0
     - 0
     - 1,052
     - 1,612
   * - top ports
     - 0
     - 0
     - 324
     - 362
     - 324
     - 413
   * - functional
     - 0
     - 0
     - 40
     - 25
     - 40
     - 196
   * - more than one group
     - 0
     -
     - 0
     -
     - 0
     - 35
   * - all
     - 333
     - 179
     - 605
     - 606
     - 1,937
     - 5,974

Workload power, leakage and switching
-------------------------------------

Sign-off's power check at TT on the workload test, split as its report gives it: the standard cells' and Liberty
macros' internal, switching and leakage power, and the macro power that the power settings state for the SRAMs and
register files beyond their Liberty views. Release 1.1's figures come from a rebuild of commit 8312f2a in signoff 8's
session (``make handoff``, then ``signoff run --only power`` on each level), whose totals equal signoff 5's (28.438
and 144.806 mW); the top's own figures there leave the banks out, and each bank counts four times in the top's total.

.. list-table::
   :header-rows: 1

   * - mW at TT
     - bank, release 1.1
     - bank, release 1.2
     - top's own, release 1.1
     - top's own, release 1.2
     - whole design, release 1.1
     - whole design, release 1.2
   * - leakage
     - 0.702
     - 0.701
     - 0.297
     - 0.294
     - 3.103
     - 3.100
   * - switching
     - 2.413
     - 2.405
     - 5.952
     - 5.872
     - 15.606
     - 15.492
   * - internal
     - 16.823
     - 16.787
     - 22.805
     - 22.465
     - 90.097
     - 89.613
   * - macros as the power settings state them
     - 8.500
     - 8.494
     - 2.000
     - 2.000
     - 36.000
     - 36.000
   * - total
     - 28.438
     - 28.393
     - 31.054
     - 30.632
     - 144.806
     - 144.206

Release 1.1's figures are from the rebuild of commit 8312f2a described above; release 1.2's from signoff 9's
report.json of each level. The whole design counts the bank four times. The last row but one is the total less the
three rows above it: the power that the power settings give the SRAMs and register files beyond their Liberty views.
Leakage is 2% of the whole and changed by -0.003 mW; switching and internal power fell with the hold buffers and
repair cells removed.

Causes, and what was tried and rejected
---------------------------------------

The causes of release 1.1's repair cells were found in signoff 5's databases (runs/2026-12-22-repair-trials.rst):
hold margins set for the worst kind of endpoint and applied to every one (the top's 20 ps for the long nets into the
banks gave nearly every scan hop a buffer), the bank's minimum input budgets of 0 ps against boundary registers
clocked 21 to 24 ps after the mean, and a top clock tree balanced on placement parasitics whose bands spread once
routed. The changes above answer the first two in full; the third is answered only in part by the ECO stage's trim.

Tried and rejected, each with its record:

- The top's tree balanced on the platform's correlated clock capacitance, which matched the extraction within 12 ps
  per band: the repairs after the tree read the clock with the M5 layer's values, and paths into the east band passed
  at global route and failed routed (trial run, runs/2026-12-22-repair-trial-run.rst; signoff 6,
  runs/2026-12-22-signoff-6.rst).
- The bank's ECO stage repairing hold to 5 ps and slew to the limit: sign-off read hold +4.1 ps at FF and data slew
  289.1 ps (signoff 6).
- ``scan_in`` with a minimum budget of half a period less 100 ps: its hold buffers had been its only port buffer, and
  sign-off failed its port-buffer and port-entry checks (trial run).
- Chains reordered by clock leaf, leaf buffers sized toward the latest leaf, sink clusters of 30 and 40, one buffer
  ahead of each early leaf, a list of buffer strengths for the tree builder, and lower slew and load margins
  (runs/2026-12-22-repair-trials.rst, section Tried and rejected).

Missed targets
--------------

Each stays open in signoff/pending with its cause, and the release goes out with them. The latency spread had three
attempts (the trial run, signoff 6, and the trim of signoff 7 to 9). The bank's data slew had two (the ECO stage's
repair to the limit in signoff 6, to 14% under it from signoff 7 on), and the bank's hold at SS, its drop and the
flat setup none aimed at them: the first two follow from the lower hold margin, and the flat setup miss was found in
signoff 8 and only its input paths were answered in signoff 9.

- Latency spread, 99.0 ps at the top and 63.9 ps in the bank. The top's best, 86.3 ps in the trial run, came from
  the tree balanced on the correlated clock estimate, which failed setup once routed. The ECO stage's trim can only
  bring late groups forward, since at these loads a smaller buffer is faster; the east band's own tree spreads its
  registers over about 31 ps, and the 5% derates over 250 to 400 ps of latency add 40 to 55 ps to any spread. The
  bank keeps release 1.1's tree.
- Flat setup, +5.53 ps on ``u_bank2``'s ``result_cached`` to ``u_tracker/live_count[5]``. The top's setup repairs
  stop short of their 15-ps margin on the tracker's ``live_count`` (RSZ-0062; +12.3 ps at global route, +10.7 ps in
  the ECO stage), and a path from a bank's output times about 7 ps worse flat than against the bank's view, a gap
  whose cause is not found. The input paths that failed flat in signoff 8 now pass: the worst flat path is this one.
- The bank's hold at SS, +21.7 ps: the placement's hold margin fell from 12 to 6 ps, and hold binds at FF (+7.8 ps),
  so nothing repairs toward SS.
- The bank's data slew, 284.4 ps on ``_32666_/C``: its ECO stage repairs to 275 ps against its own extraction and
  reads no pin over that, so the 9 ps between the stage's reading and sign-off's on that pin is not explained.
- The bank's static drop, 0.2206% on VDD and 0.193% on VSS against 0.2204% and 0.190%.

Stages and times
----------------

Bank synthesis 20:35, bank views 21:44; top synthesis 21:45, clock tree 21:52 (448 hold buffers), views 22:33;
the top's sign-off report 22:48, the checks 22:56, the simulations 23:00: 2 h 27 min from a clean checkout, with the
experiments named at the top of this record sharing the cores until 21:27. The bank's ECO netlist and slow view are
byte for byte signoff 8's, and the top's ECO report equals the stage's run on signoff 8's databases: setup +13.6 ps,
hold +3.2 ps at SS and +4.6 ps at FF in the stage's timing; the flat-budget pass found -5.0 ps against its budgets
(the stage's estimate of the mean of both levels 394.9 ps, budgets from a register at 399.9 ps), resized two cells,
and left +10.7 ps, the tracker's ``live_count``; 51 changed cells, 97 nets routed again, no violation.

Release 1.1 stays buildable: ``make handoff`` from a clean checkout of commit 8312f2a, run in signoff 8's session,
and sign-off's power check on its result gave 28.438 mW for the bank and 144.806 mW for the top with the banks,
signoff 5's figures.

The routed pictures runs/rmp_bank-routed.png and runs/linosa_rmp-routed.png are of this run's ECO databases (the
bank's drawn from signoff 8's identical database).
