Design review
=============

The plan was reviewed before design work began, by reading the requirements and the plan alone and working concrete
cases through it. A second reading of the plan added findings 14 to 17. Each finding below is fixed in the
specification and the interface document. The last column names the bench run (``+test=NAME`` of the top
testbench), model or report that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With ``rsp_ready`` only registered, a response shown as ready rises transfers at that edge but is held and
       sent again; ready falling the other way loses one. ``erd`` and ``erc`` fail alike.
     - serious
     - The incoming ready drives the output register's hold mux in the same cycle, with the next items pre-staged.
       Queue pops use the registered handshake.
     - ``egress`` run; ``rsp_ready`` paths in the port timing report
   * - 2
     - A merge freed the entry while its read still waited on ``erd``, and a cancel in the transfer cycle dropped a
       read that had already gone out and sent no cancel.
     - serious
     - Entry states queued, presented and accepted follow the observed handshake. Cancel drops only a queued read.
       Merge never drops a read. An entry frees only after its read and any cancel are accepted.
     - protocol model; ``outcomes`` run
   * - 3
     - With 15 entries held, the top sees the pending-update buffer full two or three cycles late, and notices in
       transit overflow it.
     - serious
     - 16 credits per bank at the top, spent on each notice sent and returned by the bank.
     - ``credits`` run; bank pipeline model
   * - 4
     - Two sources could carry one ``txn_id``, so a cancel named two early reads.
     - serious
     - ``txn_id`` is unique among the home agent's live transactions. The tracker asserts it.
     - tracker assertion; ``outcomes`` run checks that every cancel names a transferred read
   * - 5
     - A ready from a synchronously reset flop stays high at the first edge after ``rst_n`` falls, so a request is
       taken and lost.
     - serious
     - Every ready and egress valid is gated by the asynchronously asserted reset.
     - ``reset`` run
   * - 6
     - Starting MBIST in mid-traffic overwrote the payload SRAM under live entries and left test patterns in tag
       words with valid bits set.
     - serious
     - A test is a functional reset of the ``clk`` domain outside the controller, collars and status, and ends with
       the tag sweep.
     - ``mbist`` run, started in mid-traffic
   * - 7
     - ``rst_n`` relaunched MBIST when the start bit was still set, and ``trst_n`` aborted a test.
     - serious
     - Start on a synchronized rising edge with the detector reset to 1. A test ends only at done or ``rst_n``.
     - ``mbist`` run
   * - 8
     - Tag SRAM contents after reset were random, so the first lookups and gate-level runs from random starts could
       not be checked.
     - serious
     - A 256-cycle tag sweep after every reset release, with readies low until it ends.
     - gate-level runs from random and all-ones starts; ``reset`` run
   * - 9
     - SRAM read, tag compare and a 16-entry compare with a 64:1 select came to about 1,086 ps in B1 against 1,000.
     - serious
     - Buffer compares and selects run in B0 and are registered. B1 corrects only for the notices at the B0/B1 edge
       and in B1.
     - placed timing report at SS; bank pipeline model
   * - 10
     - A line was called busy because of an older in-flight request that did not allocate.
     - minor
     - An in-flight match counts only if that request allocated.
     - ``credits`` run (full tracker for the first of two requests to one line)
   * - 11
     - The MBIST status read raced ``rst_n``, which cleared done and the fail bits under a Capture-DR.
     - minor
     - The status is copied into a ``tck``-side register at the synchronized done and cleared only by a new start or
       ``trst_n``. While ``trst_n`` is high, ``done`` and the collars' fail flags are kept through ``rst_n`` until the
       next start, so the copy loads them however soon ``rst_n`` follows ``done``.
     - ``mbist`` run with ``rst_n`` after done; ``reset`` run with ``rst_n`` 0 to 70 cycles after done, with and
       without a stuck-at cell
   * - 12
     - ``scan_en`` registered at the partition boundary lagged the top by a cycle and could join a chain.
     - minor
     - ``clk`` and the scan pins are exempt from boundary registers.
     - scan shift simulation through every chain (not yet built)
   * - 13
     - The top's 2.0% drop share holds only up to about 80 mW with checkerboard bumps.
     - minor
     - Feed points spread over each bump's pad, M8 and M9 straps under every bump, the drop shared 2.0% top and 0.4%
       partition, power checked at the first routed run.
     - ``signoff`` ir at both levels (not yet run)
   * - 14
     - A cancel held on ``erc`` for ``txn_id`` T can reach the memory controller after the home agent has reused T
       for a new early read, which the memory controller then drops.
     - serious
     - A request whose ``txn_id`` matches an entry with a cancel owed or queued, or the outcome being taken, answers
       busy and issues no early read.
     - ``outcomes`` run (reuse right after the cancel outcome); protocol model
   * - 15
     - A read pre-staged behind the ``erd`` output register still counted as queued, so a cancel dropped it in the
       cycle in which the raw ready moved it into the output register, and it went out with no cancel after it.
     - serious
     - A read is presented from the cycle it is selected for the staging register or its payload read.
     - ``outcomes`` run; protocol model with both egress registers
   * - 16
     - A merge and a retirement in one cycle returned two credits on one pulse, so the top lost a credit each time
       and the bank finally hung with an empty buffer.
     - serious
     - Credits return as a two-bit count each cycle.
     - ``credits`` run; bank pipeline model; credit assertion
   * - 17
     - The prediction for a region that is not in the table was not defined, so bank, tracker, model and home agent
       could disagree on the block's main function.
     - serious
     - A table miss with no pending bit predicts a miss and issues an early read, as the clear bits of a newly
       entered region do.
     - ``vectors`` run (after reset and after replacement)
