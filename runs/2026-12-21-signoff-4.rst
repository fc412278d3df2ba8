Fourth whole sign-off, from a clean checkout: both levels SIGNOFF PASS
======================================================================

``make signoff`` was run once in a fresh clone of the repository, with an empty build folder and an empty home
directory, from commit 0433c4b at 17:02. A link to the specification's lock lay beside the clone, so both sign-off
runs compared the locked limits. The clone was fast-forwarded once while it ran, before the first step that reads the
changed file:

.. list-table::
   :header-rows: 1

   * - time
     - commit
     - files changed
     - first step that reads them
   * - 19:08
     - 1739717 (with 23f2ddb)
     - signoff/pending (the top's electrical row removed); runs/ (records of signoff 3)
     - the top's sign-off run, 19:10

The row was removed because the top's ECO stage, which reads the same extraction as sign-off, found no slew or load
violation after its split of ``bist_invert`` (below). In signoff 3 that stage's figure for the one open pin
(343.75 ps) was the one that sign-off then read (0.3438 ns). No other file changed in the clone, so every step read
the files of 1739717. The bank ran on six threads to the clock tree and eight for routing and the ECO, the top on
eight to placement and twelve from the clock tree on.

Verdicts::

    SIGNOFF PASS rmp_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS linosa_rmp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own scripts, run after the top's sign-off run and beside it:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - flat timing across both levels (``make check-flat-timing``)
     - FAIL: setup -4.71 ps in the ``func`` and ``mbist`` modes at SS (TNS -22.26 ps), ``rsp_ready`` to
       ``u_rsp_queue/u_egress/port_data[9]``; hold +9.99 ps; every path across the partition boundary passes
   * - design counts (``make check-design``)
     - not run by ``make signoff``, because ``make checks`` stopped at the first failing check; run by hand on the
       same results: passed, 111,489 cells
   * - cells by class (``make check-cells``)
     - not run by ``make signoff`` (as above). Run by hand, it failed twice on the target's own faults: the target
       gave no synthesized netlist for the top, whose database now lies in the ECO folder, and the script knew no
       class for the ECO's split buffer. With both mended (flow/checks.mk, scripts/cell_classes.py): passed
   * - chain trace on the final databases (``make scan-check-top``)
     - passed: 16 chains of 1,190 and 1,191 flops, each through a lockup latch and one bank chain of 915
   * - scan shift on the joined final netlists (``make scan-shift``)
     - passed, 16 of 16 chains (runs/2026-12-21-scan-shift.txt)
   * - MBIST on the joined final netlists (``make mbist-joined``)
     - passed, 5 of 5 runs: 21,870 cycles, and each stuck-at fault read back as its own fail bit and no other
       (runs/2026-12-21-joined-netlists.rst)
   * - four-state simulation (``make fourstate``)
     - passed (``FOURSTATE PASS``, 782 edges checked)

``make checks`` now runs every check and fails if any failed. Run with the mended target and script on the results of
this run after it ended, it ran all three checks: flat timing failed as above, the design counts and the cells by
class passed, and the target stopped with an error. The commits after 1739717 change only records,
documents, that target and the cell-class script; no input of the flow or of a sign-off run.

Bank
----

The bank was built as in signoff 3 and gave the same figures: synthesis at 17:02, the views at 18:08 (1 h 06 min),
detailed routing 42 minutes on eight threads (10,043 violations after the first iteration, none at the end), no
global-route overflow, 287 hold endpoints and 574 hold buffers at the tree. The ECO stage read the routed bank's own
extraction and found nothing to repair::

    input: slew violations 0, capacitance violations 0
    changed cells 0, nets with changed pins 0, routed again: none, violations at the end 0

.. list-table::
   :header-rows: 1

   * - figure (sign-off, every mode)
     - signoff 4
   * - setup at SS
     - +57.4 ps, ``u_engine.slot_check[1]`` to ``u_engine.g_slot[0].bitmap_q[30]``
   * - hold at FF / SS
     - +7.6 / +30.3 ps, ``notice_fill`` to ``u_pub.g_entry[11].mask_q[55]`` (scan input)
   * - output setup / hold at SS
     - +89.0 ps (``lkp_cached``) / +102.2 ps (``lkp_hit``)
   * - shift mode setup at SS
     - +6.72 ns
   * - mean clock arrival at SS / TT / FF
     - 250.4 / 187.7 / 152.2 ps
   * - port-register skew at SS / TT / FF (bar 50 ps)
     - 10.3 / 9.3 / 8.6 ps, 126 port registers
   * - clock slew at TT (bar 60 ps)
     - 37.0 ps, 0 of 3,660 pins over
   * - data slew, worst pin at SS / FF (bar 320 ps); load
     - 273.4 / 281.8 ps, no pin over; 13.5 fF (bar 23.0)
   * - static drop VDD / VSS (bar 0.4%)
     - 0.220% at ``clkbuf_2_1__f_clk_regs`` / 0.190% at ``clkbuf_2_3__f_clk_regs``
   * - workload power at TT
     - 28.44 mW
   * - placed cells, utilization, die
     - 20,557, 56.1% of the core, 14,293 um2 (goal at most 14,300)
   * - wire, routing, DRC (258 rules), LVS
     - 196,820 um; 0 violations, 0 markers judged on the 36 of 156 windows that the deck ran (19,508 markers in 11
       rules that stock cells break too, not judged), no short or open
   * - mutants all / control, coverage lines / branches
     - 100% / 95%, 100% / 100%
   * - exceptions, excepted endpoints
     - 10, 0

Top
---

The top took from 18:08 (synthesis) to 19:06 (the ECO's database): placement 5 minutes, the clock tree 4 (2,885 hold
endpoints and 2,529 hold buffers), global routing with no overflow (11.7% of the M2 to M7 resources), detailed routing
21 minutes on twelve threads (8,291 violations after the first iteration, none at the end). The ECO stage read the
top's extraction::

    input: slew violations 2 (place3588/A 343.76 ps, u_tap/_559_/A2 333.41 ps at SS)
    slew: place3588/A on bist_invert from u_mbist/_248_ (INVx4_ASAP7_75t_L), 1 loads behind BUFx6f_ASAP7_75t_L at (71.442, 128.440)
    changed cells 2, nets with changed pins 4, routed again: changed nets, violations at the end 0
    output: slew violations 0, capacitance violations 0; setup +15.4 ps at SS, hold +12.1 ps at FF

``repair_design`` mended ``u_tap/_559_/A2`` and left ``bist_invert``, as in signoff 3. The new split step put one
``BUFx6f`` halfway between the driver in the west band (x = 7.6 um, y = 106.7 um) and its far load in the column
channel (x = 135.1 um). The midpoint fell inside ``u_bank0``, so the step moved it to that bank's nearest edge, 1 um
into the channel between the bank rows, where the legalizer placed it at (71.442, 128.520). This was the third attempt
on the top's data slew, and the first that left no pin over the limit.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, every mode)
     - signoff 4
   * - setup at SS
     - +15.4 ps, ``u_bank2/lkp_cached`` to ``u_rsp_queue/u_egress/slot_data[0][12]``
   * - hold at FF / SS
     - +2.85 / +8.26 ps, ``snp_data[2]`` to ``u_snp_ingress/head_data[2]``
   * - output setup / hold at SS
     - +21.5 ps (``rsp_valid``) / +91.9 ps (``erc_data[15]``)
   * - shift mode setup at SS
     - +313.1 ps, ``u_bank2/bist_fail[0]`` to ``u_tap/status_copy[11]``
   * - mean clock arrival of ``clk`` at SS / TT / FF; of ``tck`` at SS
     - 391.7 / 308.9 / 260.6 ps; 73.6 ps
   * - port-register skew on ``clk`` at SS / TT / FF (bar 50 ps)
     - 30.7 / 21.8 / 25.3 ps, 383 port registers; ``tck`` 11.9 ps at SS (bar 1 ns)
   * - clock slew at TT (bar 60 ps)
     - 36.6 ps, 0 of 4,511 pins over
   * - data slew, worst pin at SS (bar 320 ps); load
     - 308.4 ps at ``u_snp_ingress/_090_/A``, no pin over; 14.0 fF
   * - static drop VDD / VSS (bar 2.0%)
     - 1.865% / 1.813%, at ``u_payload/u_macro`` on the east edge
   * - workload power at TT, the four banks included
     - 144.8 mW
   * - placed cells, utilization, die
     - 29,261, 77.6% of the core, 81,266 um2 (goal at most 81,300)
   * - wire, routing, DRC (258 rules), LVS
     - 242,218 um; 0 violations, 0 markers judged on the 168 of 837 windows that the deck ran (447,043 markers in 17
       rules that stock cells break too, not judged), no short or open
   * - mutants all / control, coverage lines / branches
     - 100% / 95%, 100% / 100% (one unreachable arm excluded)
   * - exceptions, excepted endpoints
     - 23, 423
   * - levels
     - PASS: the bank's report says PASS

Flat timing
-----------

The flat timing script reads both final netlists with their extractions and the top's constraints, in which every
port budget counts from the register whose clock arrival lies nearest the mean (the mean of early and late arrival, as
sign-off counts it). In the flat design that mean takes in the banks' 14,640 flops. An OpenSTA session that loaded the
flat design as the script does (``func`` mode, SS) averaged the clock arrival over the registers of each level::

    bank flops 14640 mean 432.7 (413.7 to 451.9); top flops 4406 mean 391.5 (373.7 to 426.4); all mean 423.2
    reference register u_backlog/head_q[5]: early 392.4, late 453.9

The top's ``clk`` flops (the TAP's ``tck`` flops left out) sit 41 ps ahead of the banks' flops, so the flat mean,
423.2 ps, lies 31.5 ps after the mean of the top's sign-off run (391.7 ps, over the top with the banks as views), which
the top's own flops in the flat design match (391.5 ps). An input budget of 650 ps therefore ends about 31 ps later in
the flat run, and ``rsp_ready``, which fans out to the hold muxes of the response egress through an ``AO211x2`` of
fanout 29 (99.9 ps, 163 ps slew), misses by 4.71 ps. Counted from the top's mean it would have about +27 ps, an
estimate from these figures and not a run. The boundary path that earlier runs watched, a bank output into the top,
has +8.3 ps (``u_bank2``'s result to ``u_rsp_queue``). The flat check stays failed and is listed.

The top's tree balances its bands to the midpoint of the bank view's minimum and maximum clock tree paths (156.5 and
229.0 ps at SS). The minimum is set by the bank's five SRAM clocks, which are clocked one buffer stage ahead of its
registers, so the midpoint lies before the bank's registers, and the top's flops end up ahead of the banks'.

Duration
--------

From 17:02 to 19:50 (2 h 48 min), when ``make signoff`` ended with an error (exit status 2) because the flat timing check
failed: the bank to its views 1 h 06 min, the bank's sign-off run 7 minutes beside the top's flow,
the top from synthesis to its hand-off views 1 h 03 min, the top's sign-off run 19 minutes, flat timing 8 minutes,
and the simulations beside them from 19:10 to 19:50: the chain trace, the shift, and five MBIST runs of about 7 minutes each, four of them side by
side, then the four-state run.
