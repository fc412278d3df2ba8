Runs
====

Each row is a flow run that decided something. Timing is setup at SS and hold at FF in the func mode, from the
flow's per-mode reports (``make bank-timing``, ``make top-timing``), with ideal clocks before the clock tree.
Overflow and DRC count are those of global and detailed routing. From the first routed runs on, timing is sign-off's
(extracted parasitics, every mode, setup at SS and hold at FF). Area is the die.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um)
     - record
   * - bank-place-1
     - ``rmp_bank``
     - global placement and repair
     - +68.6
     - 0
     - +0.78
     - not routed
     - not routed
     - 124.85 x 114.48
     - 2026-12-20-bank-place-1.rst
   * - top-place-1
     - ``linosa_rmp``
     - global placement and repair
     - +1.6 (-110 before repair)
     - 0 (-194 before repair)
     - +0.9
     - not routed
     - not routed
     - 306.5 x 265.1
     - 2026-12-20-top-place-1.rst
   * - top-place-2
     - ``linosa_rmp``
     - global placement and repair, scan flops in
     - +1.02
     - 0
     - +0.54
     - not routed
     - not routed
     - 306.5 x 265.1
     - 2026-12-20-top-place-2.rst
   * - bank-cts-trial
     - ``rmp_bank``
     - clock tree and global route, stock settings
     - -237.7
     - -1,491
     - not read
     - 0
     - not routed
     - 124.85 x 114.48
     - 2026-12-20-bank-cts-trial.rst
   * - bank-cts-2
     - ``rmp_bank``
     - clock tree, SDC read again, global route
     - +11.8
     - 0
     - repaired, 20 ps margin
     - 0
     - not routed
     - 124.85 x 114.48
     - 2026-12-20-bank-cts-2.rst
   * - bank-route-1
     - ``rmp_bank``
     - GDS, whole sign-off (OPEN)
     - +49.2
     - 0
     - +18.7
     - 0
     - 2
     - 124.85 x 114.48
     - 2026-12-20-bank-route-1.rst
   * - top-route-1
     - ``linosa_rmp``
     - GDS, whole sign-off (FAIL)
     - -50.0
     - -894
     - -11.1
     - 0
     - 3 shorts
     - 306.5 x 265.1
     - 2026-12-21-top-route-1.rst
   * - top-clock-bands-1
     - ``linosa_rmp``
     - clock tree by bands and global route, from top route 1's placement
     - +0.09 (-73.4 before repair)
     - 0 (-3,990 before repair)
     - +20.0 (margin)
     - 0
     - not routed
     - 306.5 x 265.1
     - 2026-12-21-top-clock-bands.rst
   * - top-grid-probe
     - ``linosa_rmp``
     - floorplan, static drop of four grids on a model load
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 306.5 x 265.1
     - 2026-12-21-top-grid-probe.rst
   * - signoff-2 (bank)
     - ``rmp_bank``
     - GDS from a clean checkout, whole sign-off (OPEN)
     - +67.0
     - 0
     - +16.9
     - 0
     - 0
     - 124.85 x 114.48
     - 2026-12-21-signoff-2.rst
   * - signoff-2 (top)
     - ``linosa_rmp``
     - GDS from a clean checkout, whole sign-off (FAIL on two stale pending rows)
     - +8.9
     - 0
     - +9.5
     - 0
     - 0
     - 306.5 x 265.1
     - 2026-12-21-signoff-2.rst
   * - closure-1 (bank)
     - ``rmp_bank``
     - rebuilt from the tree in the working build, ECO routed again, whole sign-off (FAIL: routing, drc, lvs)
     - +45.4
     - 0
     - +6.3
     - 0
     - 0 (11,653 markers in the written database)
     - 124.85 x 114.48
     - 2026-12-21-closure-1.rst
   * - closure-1 (top)
     - ``linosa_rmp``
     - rebuilt from synthesis in the working build, whole sign-off (FAIL: electrical, macros, drc)
     - +2.7
     - 0
     - +13.4
     - 0
     - 0
     - 306.5 x 265.1
     - 2026-12-21-closure-1.rst
   * - signoff-3 (bank)
     - ``rmp_bank``
     - GDS from a clean checkout, ECO, whole sign-off (PASS)
     - +57.4
     - 0
     - +7.6
     - 0
     - 0
     - 124.85 x 114.48
     - 2026-12-21-signoff-3.rst
   * - signoff-3 (top)
     - ``linosa_rmp``
     - GDS from a clean checkout, ECO, whole sign-off cut off by the machine's replacement (electrical OPEN, the rest partly seen)
     - +15.4 (the ECO stage's figure)
     - 0
     - +12.4 (the ECO stage's figure)
     - 0
     - 0
     - 306.5 x 265.1
     - 2026-12-21-signoff-3.rst
   * - signoff-4 (bank)
     - ``rmp_bank``
     - GDS from a clean checkout, ECO, whole sign-off (PASS)
     - +57.4
     - 0
     - +7.6
     - 0
     - 0
     - 124.85 x 114.48
     - 2026-12-21-signoff-4.rst
   * - signoff-4 (top)
     - ``linosa_rmp``
     - GDS from a clean checkout, ECO with a slew split, whole sign-off (PASS); flat timing -4.71 ps
     - +15.4
     - 0
     - +2.85
     - 0
     - 0
     - 306.5 x 265.1
     - 2026-12-21-signoff-4.rst
   * - balance-trial (top)
     - ``linosa_rmp``
     - GDS from a clean checkout with the top's tree balanced to the banks' registers, whole sign-off (PASS), stopped during the simulations; flat timing -3.24 ps
     - +3.49
     - 0
     - +2.40
     - 0
     - 0
     - 306.5 x 265.1
     - 2026-12-21-balance-trial.rst
   * - signoff-5 (bank)
     - ``rmp_bank``
     - GDS from a clean checkout, ECO, whole sign-off (PASS)
     - +57.4
     - 0
     - +7.6
     - 0
     - 0
     - 124.85 x 114.48
     - 2026-12-21-signoff-5.rst
   * - signoff-5 (top)
     - ``linosa_rmp``
     - GDS from a clean checkout, ECO with setup repaired to 15 ps, whole sign-off (PASS); every project script passes, flat timing +9.69 ps
     - +15.33
     - 0
     - +3.26
     - 0
     - 0
     - 306.5 x 265.1
     - 2026-12-21-signoff-5.rst
   * - repair-trials (both)
     - ``rmp_bank``, ``linosa_rmp``
     - clock tree step on signoff 5's placement, hold margins, bank budgets and the top's clock estimate; no route
     - not routed
     - not routed
     - not routed
     - not routed
     - not routed
     - as signoff 5
     - 2026-12-22-repair-trials.rst
   * - repair-trial-run (bank)
     - ``rmp_bank``
     - GDS from a clean checkout, ECO, whole sign-off (FAIL: sdc on the minimum input budget, electrical on scan_in)
     - +68.6
     - 0
     - +5.9
     - 0
     - 0
     - 124.85 x 114.48
     - 2026-12-22-repair-trial-run.rst
   * - repair-trial-run (top)
     - ``linosa_rmp``
     - GDS from a clean checkout, ECO, sign-off stopped in DRC after slack failed (hold -2.97 ps at FF)
     - +6.4
     - 0
     - -3.0
     - 0
     - not run
     - 306.5 x 265.1
     - 2026-12-22-repair-trial-run.rst
   * - signoff-6 (bank)
     - ``rmp_bank``
     - GDS from a clean checkout, ECO, whole sign-off (PASS); hold and data slew more than 2 ps worse than signoff 5
     - +63.5
     - 0
     - +4.1
     - 0
     - 0
     - 124.85 x 114.48
     - 2026-12-22-signoff-6.rst
   * - signoff-6 (top)
     - ``linosa_rmp``
     - GDS from a clean checkout through the ECO stage, which ended with setup missed; views, sign-off and checks not read (build folder lost with the machine)
     - -8.5 or -12.2
     - not read
     - +2.4
     - 0
     - not read
     - 306.5 x 265.1
     - 2026-12-22-signoff-6.rst
   * - signoff-7 (bank)
     - ``rmp_bank``
     - GDS from a clean checkout, ECO with hold to 8 ps and slew to 14% under the limit, whole sign-off (PASS)
     - +63.6
     - 0
     - +7.8
     - 0
     - 0
     - 124.85 x 114.48
     - 2026-12-22-signoff-7.rst
   * - signoff-7 (top)
     - ``linosa_rmp``
     - in detailed routing at hand-in; no figures after global route
     - not read
     - not read
     - not read
     - 0
     - not run
     - 306.5 x 265.1
     - 2026-12-22-signoff-7.rst
   * - signoff-8 (bank)
     - ``rmp_bank``
     - GDS from a clean checkout of 1ae5522 (the flow inputs of fa6a016), whole sign-off (PASS)
     - +63.6
     - 0
     - +7.8
     - 0
     - 0
     - 124.85 x 114.48
     - 2026-12-22-signoff-8.rst
   * - signoff-8 (top)
     - ``linosa_rmp``
     - GDS, ECO with the clock trim, whole sign-off (PASS); the project's flat timing failed setup by 6.69 ps
     - +13.64
     - 0
     - +4.09
     - 0
     - 0
     - 306.5 x 265.1
     - 2026-12-22-signoff-8.rst
   * - signoff-9 (bank)
     - ``rmp_bank``
     - GDS from a clean checkout of 6c16b97, whole sign-off (PASS); release 1.2
     - +63.6
     - 0
     - +7.8
     - 0
     - 0
     - 124.85 x 114.48
     - 2026-12-22-signoff-9.rst
   * - signoff-9 (top)
     - ``linosa_rmp``
     - GDS, ECO with setup also repaired against the flat timing's input budgets, whole sign-off (PASS); release 1.2
     - +13.64
     - 0
     - +4.10
     - 0
     - 0
     - 306.5 x 265.1
     - 2026-12-22-signoff-9.rst
   * - signoff-10 (bank)
     - ``rmp_bank``
     - detailed routing from a clean checkout of 8b797a2; the ECO stage stopped in its last slew repair (RSZ-0074),
       then went on after 19212ef; stopped before sign-off, as 361c81a replaced its RTL; timing is the ECO stage's
       reading of its input
     - +60.4
     - 0
     - +3.2
     - 0
     - 0
     - 124.85 x 114.48
     - 2026-12-23-signoff-10.rst
   * - signoff-11 (bank)
     - ``rmp_bank``
     - from a fresh clone of 361c81a, resumed in a second session: routed (no violation), ECO stage, views,
       ``SIGNOFF PASS rmp_bank``
     - +63.4
     - 0
     - +7.9
     - 0
     - 0
     - 124.85 x 114.48
     - 2026-12-23-signoff-10.rst
   * - signoff-11 (top, first round)
     - ``linosa_rmp``
     - routed (no violation); the ECO stage's route stopped on DRT-1231 and routed the whole level again (71 router
       markers); ``SIGNOFF FAIL linosa_rmp`` on slack and electrical
     - +5.9
     - 0
     - -1.74
     - 0
     - 71
     - 306.56 x 265.14
     - 2026-12-23-signoff-10.rst
   * - signoff-11 (top, second round)
     - ``linosa_rmp``
     - second closure round (5a6ef31 to 61a87db): slew and hold repaired, 56 changed nets routed, no violation;
       ``SIGNOFF PASS linosa_rmp``, every project script passed; release 1.3
     - +14.94
     - 0
     - +1.55
     - 0
     - 0
     - 306.56 x 265.14
     - 2026-12-23-signoff-10.rst
   * - signoff-12 (bank)
     - ``rmp_bank``
     - one ``make signoff`` from a clean checkout of 41f6fae, uninterrupted: routed (no violation), ECO stage, views,
       ``SIGNOFF PASS rmp_bank``
     - +63.4
     - 0
     - +7.9
     - 0
     - 0
     - 124.85 x 114.48
     - 2026-12-23-signoff-12.rst
   * - signoff-12 (top)
     - ``linosa_rmp``
     - the same run: routed (no violation); the first ECO round's route stopped on DRT-1231 and routed the whole level
       again (71 router markers); the second round routed its 56 changed nets clean; ``SIGNOFF PASS linosa_rmp``,
       every project script passed; release 1.4
     - +14.94
     - 0
     - +1.55
     - 0
     - 0
     - 306.56 x 265.14
     - 2026-12-23-signoff-12.rst

The layout pictures (``rmp_bank-placed.png``, ``linosa_rmp-placed.png``, and the ``-routed`` ones of the final
databases of signoff 11, which signoff 12's final databases draw byte for byte the same) are drawn by
scripts/layout_picture.py. signoff.csv holds the figures that the sign-off runs of signoff 12 recorded
(``signoff run --record``). The first synthesis and the choice of ``TRACKER_DEPTH`` are in 2026-12-20-cell-count.rst,
the function checks in 2026-12-20-bench.rst, and the bank-level mutant draw in 2026-12-21-bench-bank-draw.rst.
