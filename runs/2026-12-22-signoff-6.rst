Signoff 6: second attempt at release 1.2; the bank signed off, the top missed setup after its ECO stage
=======================================================================================================

``make signoff`` was started at 06:03:26 in a fresh clone with an empty build folder and home, from commit 7d5e01f.
Against the trial run (runs/2026-12-22-repair-trial-run.rst) it changed:

- the bank's minimum input budgets: 10 ps on every input but ``scan_in``, with the sign-off configuration's port
  entry raised to allow it (``input_ns = [0.01, 0.6]``, ``input_pct = [0.1, 30]`` in the shift mode), and 0 ps on
  ``scan_in``, whose hold buffers are also its port buffer;
- the top's setup repair margin before routing: 25 ps in place of 15 ps;
- the top's ECO stage: a clock trim by sizing against the extraction (flow/top/clock_trim.tcl), and the constraints
  read again after each extraction and after the trim.

The hold margins (bank 6 ps, top 8 ps) and the top's clock estimate with the correlated capacitance stayed as in the
trial run. The bank's flow, its sign-off run and the top's flow through its ECO stage were read while the run went on.
The machine that ran it was then replaced, and its build folder was lost before the top's views, its sign-off run and
the project's checks were read, so those parts of the run have no figures here.

Bank
----

``SIGNOFF PASS rmp_bank``, 28 checks passed.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff 5 (release 1.1)
     - signoff 6
   * - setup at SS / hold at FF, every mode
     - +57.4 / +7.6 ps
     - +63.5 / +4.1 ps
   * - port-register skew at SS
     - 10.3 ps
     - 11.2 ps
   * - clock slew at TT
     - 37.0 ps
     - 35.7 ps
   * - worst data slew at SS
     - 273.4 ps
     - 289.1 ps
   * - static drop VDD
     - 0.220% (0.2204%)
     - 0.2206%
   * - workload power at TT
     - 28.44 mW
     - 28.40 mW
   * - placed cells
     - 20,557
     - 20,245
   * - hold buffers at the clock tree
     - 574 (trial of the step on signoff 5's placement)
     - 260

The hold at FF (+4.1 ps) and the data slew (289.1 ps) are more than 2 ps worse than release 1.1's, against the
targets of release 1.2. The ECO stage repaired hold to its 5-ps margin against its own extraction and slew to the
limit; with the placement's margin at 6 ps (12 ps in release 1.1) the ECO's margin sets the figure.

Top
---

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
   * - global route, after repair to the 25-ps margin
     - +8.8 ps (the repair did not reach its margin)
   * - routed, the flow's extraction
     - -26.3 ps, on ``u_bank3/lkp_cached`` to ``u_rsp_queue/u_egress/slot_data[0][4]``, then on paths into
       ``u_tracker/live_count[5]``
   * - after the ECO stage (clock trim toward 385.4 ps, hold and setup repair, routed again)
     - failed: -8.5 ps in the notes taken from the stage's report, -12.2 ps in the note behind the commit that
       followed; the run's files are lost, so which report gave which can't be read again
   * - after the ECO stage, hold at FF
     - +2.4 ps, with 3 pins over the slew limit

A setup miss of that size fails the top's sign-off, so the rest of the run could not have given release 1.2, and
commit f5f8453 put the flow back to release 1.1's inputs.

Cause
-----

The top's tree was balanced on a clock estimate with the platform's correlated capacitance, which matched the
extraction of signoff 5 within 12 ps on every band (runs/2026-12-22-repair-trials.rst, section Top clock estimate).
The repairs after the tree and at global route read the clock with the M5 layer's values, which put the east band
about 30 ps later than the extraction. Paths into the east band (the tracker, the response queue) therefore passed
at global route on a capture clock that routing then made earlier, and they failed routed. The trim in the ECO stage
did not improve the worst path. A larger setup
margin before routing does not cure a capture clock read 30 ps late; the repairs and the balance must read the same
clock.

What followed
-------------

The third attempt (commit fa6a016) keeps the bank of this run, with its ECO stage repairing hold to 8 ps and slew to
14% under the limit, so that its figures stay within 2 ps of release 1.1's, and puts the top back on release 1.1's
clock tree and setup margin, where the balance and the repairs read the same estimate, with the hold margin of 8 ps,
the clock trim in the ECO stage and slew repaired to 5% under the limit there, once more after the timing repairs.
