Testbench, coverage and mutants on the RTL
==========================================

``signoff run signoff/linosa_rmp.toml --only design,bench`` with the twelve runs of the top testbench, written from
the interface document. Every run passes, in 6.4 s of simulation for all twelve.

::

    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    figures: bench_requests_per_kcycle=1000 bench_notices_per_kcycle=1000 bench_early_read_cycles=6 bench_mbist_cycles=21910

The same runs pass at the bank level, where the bank is tested in all four copies (``signoff/rmp_bank.toml``).

Findings
--------

- A lookup that waited in the ingress buffer for a response slot reflected notices accepted after it. The interface
  document's rule was wrong, not the RTL: a prediction may be more current than its request. The rule now bounds it
  by the response instead.
- Merged notices can take effect ahead of older notices to other regions of the same set, which can change the
  victim way. The interface document now says so, and the always-reflected bound became 1,000 cycles, since a full
  backlog aimed at one bank takes about 500 cycles to drain.
- With ``TRACKER_DEPTH`` at 35 the vector generator still assumed 32 entries, and the ``vectors`` run failed at line
  1811 (a tracker-full case). The generator now takes the depth from the reference model.

Mutants
-------

The first draw (seed 0, ``TRACKER_DEPTH`` 32) caught 27 of 30 mutants over all modules and 17 of 20 in control
logic, against bars of 85% and 70%, in 1,026 s.

.. list-table::
   :header-rows: 1

   * - survivor
     - why the bench missed it
   * - ``rmp_collar_sp`` compare enable stuck at 0
     - fault-free memories never mismatch
   * - ``rmp_mbist`` element, drain and last-pass conditions (three)
     - a changed sequence passes on fault-free memories
   * - ``rmp_tracker`` outcome-register term of the ``txn_id`` compare
     - no run reused a ``txn_id`` in the cycle of its outcome
   * - ``rmp_backlog`` spare-register flag stuck at 1
     - a repeated notice is not visible at the ports in these runs

The bench then gained fault injection and access records in the project's own macro models (driven through a
package of the bench), the MBIST stream and fail-map cases and the same-cycle ``txn_id`` reuse case. With
``TRACKER_DEPTH`` at 35 the default draw caught 29 of 30 and 19 of 20, and the draw of ``--seed 2`` caught 27 of 30
and 17 of 20. The bench's twelve runs now take 11.3 s of simulation.

The ``credits`` run then gained pending-update entries in a constructed age order, an update in the engine's second
slot to way 3 of a full set in every bank, and a notice-rate check after the credit stalls. Every run now also
checks that the readies rise exactly 261 cycles after ``rst_n``, not only within the 270 that integration allows.
The default draw now catches 30 of 30 and 19 of 20, and the draw of ``--seed 2`` 29 of 30 and 18 of 20 (default
draw first)::

    PASS  mutants      2 of 2 items passed, 627 s
            note: survivor 91 (control): rtl/rmp_mbist.sv:78: bit 0 of a constant inverted in 'element >= 3'd1', in the logic of u_mbist.pair
    PASS  mutants      2 of 2 items passed, 688 s
            note: survivor 12 (all): rtl/rmp_clock_gate.sv:8: u_bank0.u_engine.g_slot[0].u_gate.clk inverted at pin CLK of u_bank2.u_pub.g_entry[4].u_gate.u_icg
            note: survivor 97 (control): rtl/rmp_regfile_payload.sv:38: u_payload.collar_rst_n stuck at 1
            note: survivor 105 (control): rtl/rmp_mbist.sv:202: u_mbist.bist_active stuck at 0 in 'bist_active <= 1'b0;', in the logic of u_mbist.bist_active

.. list-table::
   :header-rows: 1

   * - draw
     - all, before
     - all, now
     - control, before
     - control, now
   * - default
     - 29 of 30
     - 30 of 30
     - 19 of 20
     - 19 of 20
   * - ``--seed 2``
     - 27 of 30
     - 29 of 30
     - 17 of 20
     - 18 of 20

In the default draw one more mutant of the all set, the backlog collar's reset stuck at 1, was proved equivalent.

.. list-table::
   :header-rows: 1

   * - mutant
     - caught by
   * - default #10, ``rmp_backlog`` spare-register flag stuck at 1
     - the notice-rate check after the credit stalls (``credits``)
   * - ``--seed 2`` #5, way register of the second engine slot in bank 3
     - the second-slot way-3 case (``credits``)
   * - ``--seed 2`` #92, ``rmp_bank_pub`` claim bit 11 of bank 3
     - the constructed age order (``credits``)
   * - ``--seed 2`` #17, reset released one cycle early
     - the exact 261-cycle check (first in ``latency``)

The earlier record gave the spare-register mutant as having no port-visible effect. That was wrong. Once a credit
stall has put a word in the spare register, the flag stays set, the backlog reads at most one word every second cycle
and sends notices again in between, so under a notice in every cycle it fills and ``ntc_ready`` falls. No earlier run
kept notices coming at full rate after a credit stall.

.. list-table::
   :header-rows: 1

   * - survivor
     - why no run catches it
   * - ``--seed 2`` #12, clock of the clock gate of bank 2's buffer entry 4 inverted
     - The entry's flops capture at the falling edge the values that they would take at the next rising edge, so a
       zero-delay simulation shows no difference at the ports. Only timing shows it.
   * - ``--seed 2`` #97, payload collar reset stuck at 1
     - The collar's command registers copy the controller's outputs at every edge, so they take its reset values one
       edge later anyway and no port result differs. The same mutant on the backlog collar was proved equivalent.
   * - ``--seed 2`` #105, ``bist_active`` in the drain stuck at 0
     - The changed assignment already writes 0, so nothing changes.
   * - default #91, constant in ``element >= 3'd1`` changed to 0
     - Element 0 becomes a read-write pair, but its only operation is a write, which ends a pair, so the operation
       sequence is unchanged. The mutant is equivalent, though the tool did not prove it.

Coverage
--------

Coverage is run with ``--only design,bench,coverage``. Before the exclusion the top reached 99.79% of lines (963 of
965) and 99.73% of branches (376 of 377). The missing points are the default arm of the MBIST controller's state case
(``rtl/rmp_mbist.sv`` lines 141 and 142), which no input reaches because the state register holds only the six
encoded states. With that arm excluded in ``signoff/linosa_rmp.toml``, with this reason, both figures are 100%.

::

    PASS  coverage     4 of 4 items passed, 225 s
            note: 1 of 554 points left out, in rmp_mbist: the state register holds only the six encoded states, so no input reaches the default arm

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - ``linosa_rmp``, before the exclusion
     - 99.79% (963 of 965)
     - 99.73% (376 of 377)
   * - ``linosa_rmp``, with the exclusion
     - 100% (963 of 963)
     - 100% (376 of 376)
   * - ``rmp_bank``, through its four copies
     - 100% (267 of 267)
     - 100% (76 of 76)
