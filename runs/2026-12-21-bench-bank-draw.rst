Bank-level mutant draw
======================

The bank's own draw (``signoff run signoff/rmp_bank.toml --only mutants``) caught 28 of 30 mutants in all and 13 of
20 in control (65%, bar 70%) at the first whole sign-off run. Seven of the nine survivors were in the pending update
buffer: six in its age matrix (``older``, each the pair of one row and column: 14 and 10, 12 and 4, 12 and 10, 11
and 1, 1 and 11, 6 and 0) and one in its busy mask (``taken[11]``). Each age mutant makes the engine take two
entries at once, so neither region reaches the table; the bench never built those age pairs, because notices into
an empty buffer fill its entries in order and drain them in the same order. The other two were the lookup's edge
compare (``notice_index == lookup_index``) and the engine's port-free term (``init_done``).

Three checks were added to the ``credits`` run (tb/linosa_rmp_tb_tests.svh), since both designs list twelve runs:

- ``pub_plan`` and ``pub_age_plans``: in each bank, lookups hold the port while notices arrive, and the engine is
  then given the port for exactly the planned number of updates. Six plans leave the six entry pairs above next to
  each other in age, and every noticed line is looked up once the notices have settled. The line of each planned
  update is also looked up just before its read and twice before its write, which catches ``taken[11]``.
- ``test_notice_edge``: a fill and then an eviction of one line meet lookups of that line in every cycle, so that one
  lookup sits at the edge between the two lookup stages. Once a lookup reflects a notice, every later one must.

The ``credits`` run grows from 32,432 to 38,470 cycles (2.55 s on Verilator).

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control
   * - ``rmp_bank``, before
     - 28 of 30 (93%)
     - 13 of 20 (65%)
   * - ``rmp_bank``, with the new checks
     - 30 of 30 (100%)
     - 19 of 20 (95%)
   * - ``linosa_rmp``, with the new checks
     - 30 of 30 (100%)
     - 19 of 20 (95%)

The survivor left in the bank's draw is ``init_done`` stuck at 1 in ``port_free`` (rtl/rmp_bank_engine.sv:95). It
changes the bank only while the bank sweeps its tags with an update in its buffer. From the top that never occurs:
reset clears the buffer and starts the sweep together, and ``ntc_ready`` rises only after every bank has swept, so
no notice reaches a bank during its sweep. A check would need a bench that drives the bank's own ports; the bank is
tested only where it stands in the top, so the mutant stays listed. The top's draw keeps its one survivor (the MBIST
element compare, rtl/rmp_mbist.sv:78, in runs/2026-12-20-bench.rst). The new checks also rely on the buffer taking
its lowest free entry and on lookups winning the port: if that allocation changed, they would still pass but no
longer build these age pairs.
