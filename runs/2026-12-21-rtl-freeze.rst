RTL freeze
==========

The RTL is frozen at commit 6d556f9 ("RTL: three rewrites for event-driven simulators"). From this commit on, a
change to rtl/ needs a reason from a sign-off report, a review finding or a failing test, and the commit message
names it. Coverage is part of CI from the same point (``--only lock,design,bench,coverage,mutants`` at the top,
``lock,design,bench,coverage`` at the bank).

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - line coverage, top
     - 100% (963 of 963) with the MBIST controller's unreachable default arm excluded, 99.79% without
     - signoff ``--only coverage``
   * - branch coverage, top
     - 100% (376 of 376) with the exclusion, 99.73% without
     - signoff ``--only coverage``
   * - line and branch coverage, bank
     - 100% and 100%
     - signoff ``--only coverage``
   * - mutants, top, default draw
     - 30 of 30, 19 of 20 control
     - signoff ``--only mutants``
   * - mutants, top, ``--seed 2``
     - 29 of 30, 18 of 20 control
     - signoff ``--only mutants --seed 2``

The last RTL changes before the freeze were the three rewrites that the four-state simulation called for. They are
equal in logic to the text they replaced. The first whole sign-off runs after the freeze (runs/signoff.csv and
runs/2026-12-20-bank-route-1.rst) called for no RTL change. The one change they did call for, in the bench, holds
the design's assertions off until the power-on reset has reached every register.

Not covered by the freeze: the bank's layout was synthesized from the text before the rewrite of the engine's
not-recently-filled case, so the next rebuild of the bank gives a new netlist of the same logic.
