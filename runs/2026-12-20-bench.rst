Testbench, coverage and mutants on the RTL
==========================================

``signoff run signoff/linosa_rmp.toml --only design,bench`` with the twelve runs of the top testbench, written from
the interface document. Every run passes, in 6.4 s of simulation for all twelve.

::

    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    figures: bench_requests_per_kcycle=1000 bench_notices_per_kcycle=1000 bench_early_read_cycles=6 bench_mbist_cycles=21910

The same runs pass at the bank level, where the bank is tested in all four copies (``signoff/rmp_bank.toml``).
Coverage, run on its own: 99.1% of lines and 95.5% of branches (3 of 3 items pass).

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

.. list-table::
   :header-rows: 1

   * - survivor
     - status
   * - ``rmp_backlog`` spare-register flag stuck at 1 (default draw)
     - a notice is sent again straight after itself; repeats keep per-line order and change no bitmap bit,
       not-recently-filled bit or victim, so no port result differs; the RTL's ``head_room`` assertion catches it,
       but assertions are left out of mutant runs
   * - ``rmp_mbist`` element compare constant (default draw)
     - equivalent: element 0 always writes, so the operation sequence is unchanged; the proof timed out
   * - second draw: ``rmp_bank_engine`` way register of bank 3, ``rmp_bank_pub`` claim bit 11 of bank 3
     - not answered yet; each needs a directed same-set case in that bank
   * - second draw: a clock gate's clock inverted
     - not answered; zero-delay simulation shows no difference
   * - second draw: reset released one cycle early
     - not answered; the interface gives the readies' rise only as within 270 cycles
   * - second draw: payload collar in its first cycles after power-up; a constant held at 0
     - not answered; the second changes nothing
