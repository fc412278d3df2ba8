Signoff 7: third attempt at release 1.2; the bank signed off, the top not finished when the session ended
==========================================================================================================

``make signoff`` was started at 14:11:07 in a fresh clone with an empty build folder and home, from commit fa6a016
(signoff 6's bank with its ECO stage repairing hold to 8 ps and slew to 14% under the limit; the top on release
1.1's clock tree and setup margin, with the hold margin of 8 ps, the clock trim in its ECO stage and slew repaired
to 5% under the limit there). At 17:03 the top was in detailed routing, and the work was handed in then; the end
of the session stops the run, so nothing after that point exists. The figures below were read from the run's files at
that time.

Bank
----

``SIGNOFF PASS rmp_bank``: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff 5 (release 1.1)
     - signoff 6
     - signoff 7
   * - setup at SS / hold at FF (sign-off's recorded figures)
     - +57.4 / +7.6 ps
     - +63.5 / +4.1 ps
     - +63.6 / +7.8 ps
   * - workload power at TT
     - 28.44 mW
     - 28.40 mW
     - 28.39 mW
   * - hold buffers at the clock tree / at global route
     - 
     - 260 / not read
     - 260 / 51
   * - ECO stage: changed cells, nets routed again, violations at the end
     - 
     - not read
     - 28 cells, 56 nets, 0 violations; 9 slew violations at its input, 0 at its output

The bank's data slew, port-register skew, clock slew and static drop of this run were not read before hand-in; they
are in the run's report.json (``build/signoff/rmp_bank/report.json``), which is not committed.

Top, as far as it ran
---------------------

- Hold buffers: 448 at the clock tree and 135 at global route (release 1.1: 3,486 placed in all; the trial run 377
  at the clock tree).
- Global route: the setup repair to 15 ps found 59 endpoints and stopped with RSZ-0062 (unable to repair all setup
  violations); the worst slack it left was not read.

Nothing of the top's ECO stage, views, sign-off run or the project's checks exists for this run, so it gives no
release.
