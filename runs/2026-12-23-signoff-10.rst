Signoffs 10 and 11: the MBIST mends laid out again
===================================================

Two faults of release 1.2 were mended in the RTL and the constraints. An ``rst_n`` soon after ``done`` lost the MBIST
result or read a failing macro as passing, and the paths from the MBIST controller's active register into its six
copies were timed in no at-speed mode. Both mends change the design, so both levels are laid out again from the
mended RTL rather than by an ECO. This record covers the first attempt (signoff 10), which was stopped, and the
second (signoff 11), which had not finished when this record was written.

The mends
---------

The TAP loads its status copy through a two-flop ``tck`` synchronizer, up to three ``tck`` edges (60 ns) after
``done`` rises. Release 1.2 cleared ``done`` one ``clk`` edge after ``rst_n`` and the collars' fail flags two edges
after it, so an ``rst_n`` inside that window ended ``done`` before ``tck`` sampled it or cleared a fail flag first.
The bench's ``reset`` run now asserts ``rst_n`` between edges 0 to 70 cycles after the readies rise with ``done``,
holds it low 2 to 4 cycles and reads ``MBIST_STATUS``: 71 trials with a stuck-at cell in one macro (every macro three
or four times) and 71 without, with one low phase of ``tck`` lengthened per trial so that ``done`` and ``rst_n`` fall
in each of the 20 ``clk`` cycles of a ``tck`` period. With release 1.2's RTL the run failed (the bench of commit
89e4f91, run before the RTL was changed)::

    BENCH FAIL cycle 5273: rst_n 0 cycles after the readies rose with done (done 1.13 ns and rst_n 1.43 ns after a rising tck edge, bank 0 tag): MBIST_STATUS reads 000000, expected 000003
    BENCH FAIL cycle 58004: rst_n 20 cycles after the readies rose with done (done 0.13 ns and rst_n 0.43 ns after a rising tck edge, tracker payload): MBIST_STATUS reads 000001, expected 200001
    rst_n after done, a stuck-at cell in one macro: 48 of 71 delays read a wrong MBIST_STATUS, done in 20 and rst_n in 20 of the 20 clk cycles of tck, failing delays 0 1 2 ... 39 41 42 43 44 45 46 51 52
    rst_n after done, no stuck-at cell: 9 of 71 delays read a wrong MBIST_STATUS, done in 20 and rst_n in 20 of the 20 clk cycles of tck, failing delays 0 1 4 5 6 7 8 13 14

The first mend (d06548e) took the reset off ``done`` and the fail flags, leaving them to the next start. The bench
passed, but the four-state simulation, run by hand on that RTL before the layout had got far, failed, because the
banks' ``bist_fail`` outputs were then unknown after reset::

    XCHECK FAIL cycle 22: unknown output of u_bank0: lkp_result_valid 0 lkp_hit 0 lkp_cached 0 ntc_credit 00 init_done 0 bist_fail xxxxx
    XCHECK FAIL 3048 errors
    FOURSTATE FAIL: unknown outputs or no verdict

The mend that stands (361c81a) brings ``trst_n`` into the ``clk`` domain through the two-flop synchronizer
``u_trst_sync``. The collars' reset ``bist_rst_n`` and the controller's ``done`` follow the synchronized ``rst_n`` only
while that synchronizer reads ``trst_n`` low, so the result is kept through ``rst_n`` whenever the TAP is in use and
cleared by ``rst_n`` at power-up, when ``trst_n`` must be low. The collars are release 1.2's again, so the bank's RTL
equals release 1.2's. On this RTL all twelve bench runs pass, ``reset`` with none of its 142 trials failing, the
four-state simulation passes (782 edges), and coverage and mutants pass at both levels (100% of lines and branches;
30 of 30 and 19 of 20 mutants at each level; survivors 91 at the top and 92 in the bank, which the README explains).

The constraints of both levels held the controller's register ``u_mbist/bist_active`` and the bank's ``bist_active``
pin at a constant in ``func`` and ``mbist``, which removes every path out of them. The constants now sit on the
copies that the collars read, ``u_payload/active_q`` and ``u_backlog_memory/active_q`` at the top and
``command_active`` in the bank (f667525). The flat timing holds each bank's copy as the bank's constraints do, and it
and the new ``make check-active-paths`` report setup and hold from the active register to each copy in ``func`` and
``mbist`` at both corners, and fail when a path is missing or negative. Both were run on the synthesized netlists of
this RTL (without parasitics, so the slacks there mean nothing) and found every path; with the constraints of release
1.2 both failed::

    active paths linosa_rmp mbist slow: a path from the active register to a copy is not timed or misses its slack
    linosa_rmp mbist  slow  setup      none  u_payload/active_q$_SDFF_PN0_/D
    active paths rmp_bank mbist slow: 1 start points and 0 copies found, 1 and 1 expected
    flat timing mbist slow: 0 registers behind u_bank0/bist_active, 1 expected (mbist_slow.log)

The early sign-off runs of a CI dry run of 361c81a (a clean clone with an empty HOME, 16 min 14 s, every step passed)
count 25 exceptions and 426 excepted endpoints at the top on its synthesized netlist (23 and 423 in release 1.2) and 8
and 0 in the bank (10 and 0). The top holds two copies where it held one register, the bank no longer holds its pin,
and the three more endpoints are the data pin of ``u_trst_sync`` in each mode, bounded from ``trst_n`` by the reset
ports' ``set_max_delay``. Sign-off's crossings check, run on that synthesized top netlist (before scan stitching, with
the bank's placed views, from a scratch copy of the configuration that was not committed), passed 13 of 13 items and
took ``u_trst_sync.stage`` as ``synchroniser/trst_n`` in every mode; on the final netlist it has not run.

Signoff 10
----------

``make signoff`` was started at 07:01 in a fresh clone of commit 8b797a2 (the first RTL mend, the constraint mend and
the bench test), with the lock beside it. This machine is about half as fast as the one of signoff 9: the bank took
20 minutes from synthesis to global routing (no overflow) and 74 minutes of detailed routing on eight threads
(9,789 violations after the first pass, then 1,873, 1,540, 43, 3 and 0), where signoff 9's bank reached its views in
69 minutes in all.

The bank's ECO stage read setup +60.4 ps at SS and hold +3.2 ps at FF on the extraction, inserted 13 hold buffers
(``notice_set[3]`` the worst endpoint) and then stopped in its last slew and load repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place2674/Y' and net 'net2673' at grid (101175, 34485): found route to 1 pins, expected 4
    Error: eco.tcl, 302 RSZ-0074

Commit 19212ef closes and reopens the incremental global route before that repair and lets the stage go on, with a
line in its report, if the repair still stops. The clone was fast-forwarded to it and ``make signoff`` started again
at 08:45; it reran only the bank's ECO stage. The repair stopped on the same net again (``final slew repair stopped:
RSZ-0074`` in the stage's report), so reopening the route did not cure it, and the stage went on to route its changed
nets (150 and 136 violations after the first two passes, about 11 minutes each). Sign-off's electrical check is what
judges the slew that the skipped repair leaves.

At 09:17 signoff 10 was stopped, because the four-state failure above had replaced its RTL. No level of it reached
sign-off.

Signoff 11
----------

``make signoff`` was started at 09:19 in a fresh clone of commit 361c81a, with the lock beside it. Every later commit
of this session changes only records and documents. A CI dry run of 361c81a ran beside it from 09:27.

What follows was read at hand-in, when the run was still going:

- The bank's flow reached detailed routing at 09:40, which ended at 10:56 with no violation (10,073 after the first
  pass), and its final report at about 11:00. Its base netlist is release 1.2's bank RTL synthesized again.
- The bank's ECO stage read setup +63.3 ps at SS and hold +3.8 ps at FF on the extraction, with 9 slew violations at
  its input, and at 11:40 was routing its changed nets again (407, 160 and 143 violations after its first three
  passes).
- No level had reached its views or sign-off, and the top's flow had not started.

Not yet run on this RTL, and therefore not claimed: either level's layout and sign-off, the flat timing and the
active-path slacks on extracted parasitics, the gate-level, joined MBIST and scan shift simulations, the cell counts
and the power.
