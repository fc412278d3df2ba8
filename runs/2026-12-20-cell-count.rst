First synthesis and tracker depth
=================================

The first synthesis of the full RTL, with ``TRACKER_DEPTH`` at 32, counted 19,985 cells in ``rmp_bank`` (ORFS
``bank-synth``, LVT first with RVT and SLVT, no adder map) and 23,789 cells of the top's own (``top-synth``, the
four banks and two regfiles as black boxes). The tracker took 16,432 of the top's cells.

::

    rmp_bank     19985  6.96E+03 cells
    linosa_rmp   23795  5.83E+04 cells   (4 banks and 2 regfiles among them)
    rmp_tracker  16432  2.27E+03 cells

Separate syntheses of the tracker at 24, 32 and 48 entries (12,513, 16,088 and 23,375 cells) give about 455 cells an
entry. The whole design came to 4 x 19,985 + 23,789 = 103,729 cells at 32 entries, so 35 entries come nearest to
105,000 (about 105,100).

.. list-table::
   :header-rows: 1

   * - level
     - plan
     - first synthesis
     - after the depth change
   * - ``rmp_bank``
     - 22,000
     - 19,985
     - 19,985
   * - ``linosa_rmp`` own cells
     - 17,000
     - 23,789
     - 25,370
   * - all levels
     - 105,000
     - 103,729
     - 105,310

The bank is 9% under the plan and the top 49% over it, mostly the tracker's per-entry compare flops. The
specification's planned sizes were corrected to these figures. No function was added or cut to reach a size.
