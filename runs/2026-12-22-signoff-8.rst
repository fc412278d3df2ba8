Signoff 8: third attempt at release 1.2; both levels signed off, the project's flat timing missed setup by 6.69 ps
==================================================================================================================

``make signoff`` was started at 17:33 in a fresh clone with an empty build folder, from commit 1ae5522, whose flow
inputs are those of commit fa6a016 (the third attempt; 1ae5522 adds only records). A link to the specification's
lock lay beside the clone. Beside it, from 17:35, a second clone of commit 8312f2a ran ``make handoff`` and sign-off's
power check alone, to give release 1.1's power split (section Workload power); both flows shared the 15 cores
until 19:33. ``make signoff`` ended at 20:13 with exit status 2, as the flat timing failed.

Verdicts::

    SIGNOFF PASS rmp_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS linosa_rmp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own scripts, all run inside ``make signoff``:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - flat timing across both levels (``make check-flat-timing``)
     - **failed**: setup -6.69 ps, TNS -12.77 ps (``func`` and ``mbist`` at SS, ``rsp_ready`` to
       ``u_rsp_queue/u_egress/port_data[1]``); hold +4.63 ps at FF; across the partition boundary setup +5.53 ps at
       the least (``u_bank2``'s ``result_cached`` to ``u_tracker/live_count[5]``) and hold +45.14 ps
   * - design counts (``make check-design``)
     - passed: 107,574 cells (bank 20,271 four times, top 26,490), 22 macros, SLVT 10.9%
   * - cells by class (``make check-cells``)
     - passed: 1,937 hold buffers, 605 of them at the top
   * - chain trace on the final databases (``make scan-check-top``)
     - passed: 16 chains of 1,190 and 1,191 flops, each through a lockup latch and one bank chain of 915
   * - scan shift on the joined final netlists (``make scan-shift``)
     - passed, 16 of 16 chains
   * - MBIST on the joined final netlists (``make mbist-joined``)
     - passed, 5 of 5 runs
   * - four-state simulation (``make fourstate``)
     - passed (``FOURSTATE PASS``, 782 edges checked)

The bank came out as in signoff 7 (commit fa6a016): the same ECO report (28 changed cells, 56 nets routed again,
setup +63.6 ps and hold +3.8 ps at FF in the stage's own timing), the same sign-off figures.

Figures against release 1.1
---------------------------

Sign-off's figures, from each level's report.json; release 1.1 is signoff 5 (commit 8312f2a).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - signoff 8
     - within 2 ps of release 1.1, or no worse
   * - bank setup at SS / hold at FF
     - +57.4 / +7.6 ps
     - +63.6 / +7.8 ps
     - yes
   * - bank hold at SS
     - +30.3 ps
     - +21.7 ps
     - no, 8.6 ps lower: the placement's hold margin is 6 ps (12 in release 1.1)
   * - top setup at SS / hold at FF
     - +15.33 / +3.26 ps
     - +13.64 / +4.09 ps
     - yes
   * - top hold at SS
     - +6.48 ps
     - +4.77 ps
     - yes (1.71 ps lower)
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
     - bank no (11.0 ps higher, on ``_32666_/C``); top yes
   * - flat timing setup / hold
     - +9.69 / +5.80 ps
     - -6.69 / +4.63 ps
     - setup no (failed); hold yes
   * - flat timing across the boundary, setup / hold
     - +11.67 / +60.26 ps
     - +5.53 / +45.14 ps
     - no
   * - static drop VDD, bank / top
     - 0.2204% / 1.865%
     - 0.2206% / 1.858%
     - bank 0.0002 points higher (0.0014 mV); top yes
   * - workload power at TT, bank / top with the banks
     - 28.44 / 144.81 mW
     - 28.39 / 144.21 mW
     - yes

The bank's data slew: the ECO stage repairs slew to 14% under the limit against its own extraction of the routed
bank, and its report reads 0 violations before and after, so the 284.4 ps that sign-off reads on ``_32666_/C`` lies
under the 320-ps limit and above the stage's 275-ps aim; why repair_design left that pin was not examined.

Counts against the targets of release 1.2
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - target
     - signoff 8
   * - placed cells, all levels
     - 111,630
     - at most 108,000
     - 107,574
   * - hold buffers, all levels / top
     - 5,974 / 3,486
     - at most 2,500 / 1,000
     - 1,937 / 605
   * - registers' clock latency spread at SS, top / bank (design check)
     - 121.6 / 62.4 ps
     - at most 80 / 50 ps
     - 99.0 / 63.9 ps

Flat timing's setup miss
------------------------

The worst path runs from the input ``rsp_ready`` to ``u_rsp_queue/u_egress/port_data[1]``, whose register hangs on
``clk_tap_south_1``. Its input budget counts from the register nearest the mean clock arrival. Alone, the top's
constraints take the mean of the top's registers, 377.2 ps at SS; the flat timing takes the mean of both levels,
399.9 ps, as the banks' registers sit at 403.1 to 410.2 ps (measured in a session that loaded the flat design as the
script does). The input budget therefore starts 22.7 ps later in the flat run. The top's ECO stage trimmed
``clk_tap_south_1`` from 414.4 to 399.5 ps at SS toward the mean of both levels, which made that band's capture
15 ps earlier, and repaired setup to its 15-ps margin against the top's own budgets only; the path ended -6.69 ps flat.

The ECO stage estimated the mean of both levels at 394.9 ps after its trim (398.0 before it), 5 ps under the flat run's
399.9 ps: it counts each bank's registers at the bank's clk pin plus their mean arrival from the bank's view step,
and in the flat design the banks' registers stood 6.2 to 6.7 ps later than that (bank row groups 397.3 and 403.5 ps
estimated against 403.1 to 410.2 ps flat), the gap between the bank's view and its netlist that the README lists.

The paths from the banks' outputs (``result_cached`` into the tracker's ``live_count``) fell from +11.67 ps to
+5.53 ps flat. The top's global-route and ECO setup repairs both stopped short of their 15-ps margin on
``u_tracker/live_count[2]`` (+12.3 ps at global route, +10.7 ps in the ECO stage, RSZ-0062).

What followed
-------------

Commit 6c16b97 adds a pass to the top's ECO stage: after the setup repair against the top's own budgets, setup is
repaired once more to the same margin with the clk budgets counted from a top register at the stage's estimate of
the mean of both levels plus 5 ps, the gap measured here; the top's own constraints are then read again. Its
outcome is in runs/2026-12-22-signoff-9.rst.

Stages and times
----------------

Bank synthesis 17:34, bank views 18:39 (the bank's route and ECO shared the cores with the second clone), top views
19:39, the top's sign-off report 19:57, the checks 20:06. Top clock tree: 448 hold buffers (401 endpoints, margin 8 ps), top global route: 302 slew buffers, setup repaired from
-54.4 ps to +12.3 ps against the 15-ps margin (59 endpoints, RSZ-0062), 135 hold buffers. Routed top, in the ECO
stage's first extraction: setup -26.2 ps, hold -19.5 ps at SS and -8.6 ps at FF, 2 slew violations. After the
ECO stage (trim of 14 groups, 22 hold buffers, 18 resized and 1 cloned cell for setup, 50 changed cells, 95 nets
routed again, 0 violations): setup +13.6 ps, hold +3.2 ps at SS and +4.6 ps at FF in the stage's timing.
