Fifth whole sign-off, from a clean checkout: both levels SIGNOFF PASS and every project script passes
=====================================================================================================

``make signoff`` was run once in a fresh clone of the repository, with an empty build folder and an empty home
directory, from commit 8312f2a at 22:36:57. A link to the specification's lock lay beside the clone, so both sign-off
runs compared the locked limits. The clone was not fast-forwarded while it ran: every step read the files of
8312f2a. The bank ran on six threads to the clock tree and eight for routing and the ECO, the top on eight to
placement and twelve from the clock tree on. ``make signoff`` ended with exit status 0 at 00:38 on the next day.

The run follows the trial in runs/2026-12-21-balance-trial.rst. Against signoff 4 (runs/2026-12-21-signoff-4.rst)
three flow inputs changed:

- flow/top/clock_balance.tcl: the top balances its registers against the banks' registers, counted as the bank
  pin's arrival plus the mean clock arrival of the bank's registers from ``clk``, and every group at the slow corner
  midway between early and late, as the port budgets count it. The register files' clock buffers go on before the
  balance.
- flow/bank/views.tcl: the bank's view step writes that mean arrival beside each view
  (``rmp_bank_<corner>_insertion.txt``, which ``make handoff`` copies).
- flow/common/eco.tcl with flow/top.mk and flow/flow.mk: the ECO stage repairs setup to a margin of the level's own,
  15 ps at the top and 0 in the bank as before; a comment corrected.

Verdicts::

    SIGNOFF PASS rmp_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS linosa_rmp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own scripts, all run inside ``make signoff``:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - flat timing across both levels (``make check-flat-timing``)
     - passed: setup +9.69 ps (``func`` and ``mbist`` at SS, ``rsp_ready`` to ``u_rsp_queue/u_egress/port_data[0]``),
       hold +5.80 ps (``shift`` at FF); across the partition boundary setup +11.67 ps at the least (``u_bank3``'s
       ``result_cached`` to ``u_payload/u_macro/wen_in``) and hold +60.26 ps
   * - design counts (``make check-design``)
     - passed: 111,630 cells (bank 20,557 four times, top 29,402), 22 macros, SLVT 10.5%
   * - cells by class (``make check-cells``)
     - passed (table below)
   * - chain trace on the final databases (``make scan-check-top``)
     - passed: 16 chains of 1,190 and 1,191 flops, each through a lockup latch and one bank chain of 915
   * - scan shift on the joined final netlists (``make scan-shift``)
     - passed, 16 of 16 chains (runs/2026-12-21-scan-shift.txt)
   * - MBIST on the joined final netlists (``make mbist-joined``)
     - passed, 5 of 5 runs: 21,870 cycles, and each stuck-at fault read back as its own fail bit and no other
       (runs/2026-12-21-joined-netlists.rst)
   * - four-state simulation (``make fourstate``)
     - passed (``FOURSTATE PASS``, 782 edges checked)

Bank
----

Apart from the view step and the ECO stage's setup margin, which stays 0 in the bank, the bank's inputs were those of
signoff 4, and it came out the same: the same ECO netlist
and the same slow view, byte for byte, and the same sign-off figures. The ECO stage found nothing to repair
(``changed cells 0``). Synthesis at 22:36, the views at 23:25 (48 minutes), detailed routing 31 minutes on eight
threads while the machine also ran the end of the trial, no global-route overflow. The view step wrote the registers'
clock arrival at SS: 3,660 registers, mean 210.39 ps, 198.85 to 221.92 ps.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, every mode)
     - signoff 5
   * - setup at SS
     - +57.4 ps
   * - hold at FF / SS
     - +7.6 / +30.3 ps
   * - port-register skew at SS (bar 50 ps)
     - 10.3 ps
   * - clock slew at TT (bar 60 ps)
     - 37.0 ps
   * - static drop VDD / VSS (bar 0.4%)
     - 0.220% / 0.190%
   * - workload power at TT
     - 28.44 mW
   * - placed cells, utilization, die
     - 20,557, 56.1% of the core, 14,293 um2
   * - DRC (258 rules), LVS
     - 0 violations and 0 markers judged on the 36 of 156 windows that the deck ran (19,508 markers in 11 rules that
       stock cells break too, not judged); no short or open

Top
---

The top took from 23:25 (synthesis) to 00:13 (its views, 48 minutes): placement 5 minutes; the clock tree 3 minutes,
with 108 delay buffers in the balance and 2,831 hold buffers for 2,888 endpoints; global routing with no overflow
(11.71% of the M2 to M7 resources); detailed routing 16 minutes on twelve threads (8,467 violations after the first
iteration, none at the end). The clock tree step's balance, on placement parasitics at SS::

    bank register clock arrival at SS from its clk port, mean: 210.4 ps
    clock east: mean 406.8 ps, column_0 423.8 ps, north_0 425.1 ps, row_east_1 406.0 ps (12 bands, 406.0 to 425.1 ps)
    clock clk_banks_south_out: mean 411.1 ps; clk_banks_north_out: mean 416.1 ps (registers behind the bank pins)

The ECO stage read the top's extraction::

    input: slew violations 2 (place3588/A 344.11 ps, u_tap/_559_/A2 328.76 ps); setup +3.4 ps at SS, hold +7.6 ps at FF
    slew: place3588/A on bist_invert from u_mbist/_248_ (INVx4_ASAP7_75t_L), 1 loads behind BUFx6f_ASAP7_75t_L at (71.442, 128.440)
    changed cells 8, nets with changed pins 21, routed again: changed nets, violations at the end 0
    output: slew violations 0, capacitance violations 0; setup +15.3 ps at SS, hold +8.9 ps at SS and +9.5 ps at FF

By the stage's log, the setup repair to 15 ps found 36 endpoints under the margin and upsized five cells; the other
changed cells are the split buffer, one buffer of ``repair_design`` and one hold buffer.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, every mode)
     - signoff 4
     - signoff 5
   * - setup at SS
     - +15.4 ps
     - +15.33 ps, ``u_snp_ingress/head_data[0]`` to ``u_tracker/queue_match[18]``
   * - hold at FF / SS
     - +2.85 / +8.26 ps
     - +3.26 / +6.48 ps, ``snp_data[14]`` to ``u_snp_ingress/head_data[6]``
   * - output setup / hold at SS
     - +21.5 / +91.9 ps
     - +16.7 ps (``rsp_valid``) / +89.8 ps (``erc_data[15]``)
   * - shift mode setup at SS
     - +313.1 ps
     - +312.6 ps, ``u_bank2/bist_fail[3]`` to ``u_tap/status_copy[14]``
   * - mean clock arrival of ``clk`` at SS / TT / FF
     - 391.7 / 308.9 / 260.6 ps
     - 384.9 / 302.1 / 253.9 ps
   * - port-register skew on ``clk`` at SS / TT / FF (bar 50 ps)
     - 30.7 / 21.8 / 25.3 ps
     - 43.4 / 18.2 / 17.3 ps, 383 port registers; worst ``u_req_ingress/spare_q[45]`` at 428.3 ps at SS
   * - clock slew at TT (bar 60 ps)
     - 36.6 ps
     - 36.3 ps, 0 of 4,511 pins over
   * - data slew, worst pin at SS (bar 320 ps); load
     - 308.4 ps; 14.0 fF
     - 311.7 ps at ``u_router/_336_/A``, no pin over; 14.3 fF
   * - static drop VDD / VSS (bar 2.0%)
     - 1.865% / 1.813%
     - 1.865% / 1.813%, at ``u_payload/u_macro`` on the east edge
   * - workload power at TT, the four banks included
     - 144.8 mW
     - 144.8 mW
   * - placed cells, utilization, die
     - 29,261, 77.6%, 81,266 um2
     - 29,402, 77.6% of the core, 81,266 um2 (goal at most 81,300)
   * - wire, routing, DRC (258 rules), LVS
     - 242,218 um; clean
     - 242,227 um; 0 violations, 0 markers judged on the 168 of 837 windows that the deck ran (447,907 markers in 17
       rules that stock cells break too, not judged), no short or open
   * - exceptions, excepted endpoints
     - 23, 423
     - 23, 423
   * - levels
     - PASS
     - PASS: the bank's report says PASS

The top's port-register skew at SS rose from 30.7 to 43.4 ps, against a bar of 50 ps. The bands now end the balance
19 ps apart on placement parasitics (406.0 to 425.1 ps), where the balance's rounds stop once a band is within half a
buffer of the target; the latest port register is in the request ingress.

Flat timing
-----------

An OpenSTA session that loaded the flat design as the flat timing script does (``func`` mode, SS) averaged the clock
arrival, midway between early and late, over the registers of each level:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff 4
     - trial
     - signoff 5
   * - banks' flops / top's flops / all (14,640 and 4,406 flops)
     - 432.7 / 391.5 / 423.2 ps
     - 408.8 / 384.7 / 403.2 ps
     - 408.8 / 384.7 / 403.2 ps
   * - flat reference after the top's sign-off mean
     - 31.5 ps
     - 18.3 ps
     - 18.3 ps (403.2 against 384.9 ps)
   * - flat setup at SS
     - -4.71 ps (``rsp_ready``)
     - -3.24 ps (``u_bank3`` to ``u_tracker/live_count[5]``)
     - +9.69 ps (``rsp_ready``)

The top's flops sit 24 ps ahead of the banks' in the routed design, though the clock tree step balanced them to
within a few ps on placement parasitics: routing makes the top's long trunk and band wires about 21 ps faster,
relative to the banks' pins, than the estimate. That residual is not corrected; with it the input budget of
``rsp_ready`` passes by 9.69 ps. The bank output path that failed in the trial passes; the least setup slack across
the partition boundary is now +11.67 ps, from ``u_bank3``'s ``result_cached`` to the payload register file's write
enable.

Duration
--------

From 22:36:57 to 00:38 (2 h 01 min): the bank to its views 48 minutes, the bank's sign-off run 5 minutes beside the
top's flow, the top from synthesis to its hand-off views 48 minutes, the top's sign-off run 13 minutes, the flat timing
6 minutes and the design and cell checks 2 minutes; beside them from 00:13 to 00:37 the chain trace, the shift, five
MBIST runs of 3 to 4 minutes after an 11-minute build, and the four-state run.

Cells by class
--------------

From ``make check-cells`` in this run:

.. list-table::
   :header-rows: 1

   * - class
     - ``rmp_bank``
     - ``linosa_rmp``
     - all levels
   * - flops and clock gates
     - 3,678
     - 4,495
     - 19,207
   * - logic
     - 14,360
     - 18,493
     - 75,933
   * - clock tree
     - 673
     - 638
     - 3,330
   * - hold buffers
     - 622
     - 3,486
     - 5,974
   * - setup repair
     - 0
     - 11
     - 11
   * - slew and load repair
     - 1,098
     - 1,754
     - 6,146
   * - port buffers
     - 122
     - 253
     - 741
   * - scan port buffers
     - 4
     - 16
     - 32
   * - lockup latches
     - 0
     - 16
     - 16
   * - ties
     - 0
     - 240
     - 240
   * - placed cells
     - 20,557
     - 29,402
     - 111,630
