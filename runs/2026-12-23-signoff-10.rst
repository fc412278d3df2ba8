Signoffs 10 and 11: the MBIST mends laid out again
===================================================

Two faults of release 1.2 were mended in the RTL and the constraints. An ``rst_n`` soon after ``done`` lost the MBIST
result or read a failing macro as passing, and the paths from the MBIST controller's active register into its six
copies were timed in no at-speed mode. Both mends change the design, so both levels are laid out again from the
mended RTL rather than by an ECO. This record covers the first attempt (signoff 10), which was stopped, and the
second (signoff 11), which signed off both levels after a second closure round was added to the top's ECO stage.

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
passed, but the four-state simulation, run on its own on that RTL before the layout had got far, failed, because the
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

``make signoff`` was started at 09:19 in a fresh clone of commit 361c81a, with the lock beside it, at the thread counts
that the makefiles pin. A CI dry run of 361c81a ran
beside it from 09:27.

The bank
~~~~~~~~

The bank's flow reached detailed routing at 09:40, which ended at 10:56 with no violation (10,073 after the first
pass). Its base netlist is release 1.2's bank RTL synthesized again. Its ECO stage (11:00 to 11:47) read setup
+63.3 ps at SS, hold +3.8 ps at FF and 9 slew violations on its input's extraction, changed 28 cells and the pins of
56 nets, routed those nets with no violation at the end, and read setup +63.4 ps, hold +7.7 ps at FF and no slew
violation on its output. The views followed at 11:48.

Sign-off of the bank, run twice on the same layout (at about 12:40 and again at about 15:50, when ``make signoff``
was resumed)::

    SIGNOFF PASS rmp_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +63.4 ps at SS and hold +7.9 ps at FF (+21.3 ps at SS) in every mode, 20,271 placed cells as in release 1.2,
port-register skew 11.2 ps, clock slew 35.7 ps, static drop 0.221%, 28.39 mW, 8 exceptions and no excepted endpoint.

The top, first closure round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's flow started at 11:48 and was in detailed routing when the previous session stopped at about 12:19, which
ended the run. In this session ``make signoff`` was started again at 12:39 in the same clone; make kept every stage
that had ended and ran the top's detailed routing again, 12:40 to 13:21 (2,227 s on twelve threads, no violation,
246,775 um). Its global route had no overflow, and its repair stopped at -3.8 ps against its 15-ps setup margin.

The top's ECO stage (flow/common/eco.tcl, 13:27 to 14:46) read setup +2.7 ps at SS, hold -10.5 ps at SS and -7.3 ps
at FF and 13 slew violations on its input's extraction. It trimmed the clock groups, inserted 12 slew buffers and 46
hold buffers and resized one cell. The route of its changed nets then stopped::

    [ERROR DRT-1231] Pin u_tracker/u_erd/slot_data\[1\]\[11\]$_DFFE_PP_/SI does not have access point
    ECO: the route of the changed nets stopped: DRT-1231

As written, the stage then cleared every signal wire and routed the whole level again from its guides. That route
ended with 71 violations after 64 iterations (69 metal spacing, one cut spacing, one short), nearly all between clock
nets, which carry a double-spacing rule, and the supply rails at M1 and M2 pins. It also moved the wires that the
repairs had been judged on: the stage's own extraction of its output read setup +5.9 ps, hold +0.0 ps at FF and 4
slew violations.

Sign-off of that top (about 14:47 to 15:20)::

    SIGNOFF FAIL linosa_rmp (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

- slack: hold -1.74 ps at FF in all three modes, from the input ``ntc_data[12]`` to
  ``u_ntc_ingress/head_data[12]``; setup +5.9 ps at SS.
- electrical: 4 pins over the 320-ps slew limit in every mode and corner, the worst ``u_router/_319_/A`` at 436.6 ps
  at SS, an INVx3 fed by a BUFx4f through 128 um of wire; the other two in the router are the same kind, and
  ``u_tap/_538_/A2`` is fed from 129 um away.
- drc passed (3 of 3) and routing passed (6 of 6), with the note that nets with a non-default rule were held to the
  LEF's spacing and not to the rule's; sign-off counted no router violation, so the 71 markers above are of the
  double-spacing rule and not of the deck.

The top, second closure round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 5a6ef31 adds a second round to the top's ECO stage (flow/common/eco_round.tcl): it reads the first round's
procedures from flow/common/eco.tcl, repairs slew and hold once more against a new extraction, routes only the nets
that it changed, clears the nets of a cell whose pin the router finds without an access point and routes again, and
fails rather than route the whole level or end with more router violations than the first round left. Its results
are the top's final layout for the views, hand-off, checks, scan and sign-off. Two further commits followed:
89ed21e's top-final target, because ORFS's finish target merges the GDS again on every call (its check-klayout
prerequisite is phony), and 61a87db's fix of the round's route call, whose first trial stopped on Tcl quoting before
it routed.

How the run was resumed, since it is not one uninterrupted ``make signoff``:

- The clone was fast-forwarded to each of these commits and ``make signoff`` started again. None of them changes an
  input of a stage that make kept: the bank's flow, its ECO stage and the top's flow up to the first round are those
  of 361c81a.
- At the first restart, ORFS's finish target merged the top's base GDS again from the same inputs, which made the
  first round start over. It was stopped within a minute, before it wrote a database; the dates of the base GDS and
  its merged copy were set back with touch, outside make, to 13:26, when they had first been written, so that make kept the first
  round; and the first round's report, which the restarted stage had emptied, was restored from the run's log.
  The next commit makes the top's final GDS a file target, as the bank's already was.

The second round ran from 15:50 to about 16:40 on twelve threads. On the first round's layout it read setup +5.9 ps
at SS, hold +0.0 ps at FF and 4 slew violations. It split the two worst router nets with a BUFx6f each (placed at
y = 128.4 um, on the nearest edge of the bank that the midpoint fell in), inserted 4 slew buffers and 21 hold
buffers (``ntc_data[12]`` the worst endpoint, -0.034 ps on its own extraction) and resized one cell for setup, then
routed its 56 changed nets in one attempt, with no pin without an access point. That route also cleared the first
round's 71 markers: 584 violations after its first pass, none at the end. Its extraction of its output read setup
+14.9 ps at SS, hold +5.9 ps at SS and +3.3 ps at FF, and no slew violation.

The rest of ``make signoff`` then ran to its end with every step passing (16:40 to 17:36):

- ``SIGNOFF PASS linosa_rmp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``, and
  ``SIGNOFF PASS rmp_bank`` as above. The top: setup +14.94 ps at SS and hold +1.55 ps at FF (+7.26 ps at SS) in
  func and mbist, shift setup +304.7 ps; worst data slew 299.3 ps at SS on ``u_router/_359_/A``; clock slew 30.5 ps
  at TT; port-register skew 23.3 ps at SS (28.9 ps at FF); static drop 1.845% on VDD and 1.804% on VSS; 144.49 mW at
  TT with the banks (leakage 0.29 mW at the top alone); 25 exceptions and 426 excepted endpoints; die 81,280.8 um2;
  no router violation; the DRC deck clean on 168 of 837 windows (the bank's on 36 of 156); LVS traced clean.
- Flat timing passed: setup +6.69 ps at SS (func and mbist, ``u_bank2/u_lookup.result_cached`` to
  ``u_tracker/sent_select[28]``), hold +5.03 ps at FF in func and mbist and +4.08 ps in shift; across the partition
  boundary +6.69 ps setup and +37.22 ps hold.
- The design counts passed: 107,553 placed cells (bank 20,271 four times, top 26,469), 22 macros, SLVT 10.9%; the
  registers' clock latency spread at SS is 96.6 ps at the top and 63.9 ps in the bank. The cells by class passed:
  1,924 hold buffers, 592 of them at the top.
- The chain trace (16 chains of 1,190 and 1,191 flops), the scan shift (16 of 16 chains), the joined MBIST (5 of 5
  runs, 21,870 cycles each, each stuck-at cell read back as its own fail bit) and the four-state simulation passed.

The paths from the MBIST active register into its copies, as ``make check-active-paths`` reported them on each
level's sign-off netlist and extraction (slack in ps; func reads the same)::

    level      mode   corner check     slack  path
    linosa_rmp mbist  slow  setup    412.06  u_mbist/bist_active$_SDFFE_PN0P_/QN -> u_payload/active_q$_SDFF_PN0_/D
    linosa_rmp mbist  slow  hold     386.28  u_mbist/bist_active$_SDFFE_PN0P_/QN -> u_payload/active_q$_SDFF_PN0_/D
    linosa_rmp mbist  slow  setup    375.75  u_mbist/bist_active$_SDFFE_PN0P_/QN -> u_backlog_memory/active_q$_SDFF_PN0_/D
    linosa_rmp mbist  slow  hold     421.87  u_mbist/bist_active$_SDFFE_PN0P_/QN -> u_backlog_memory/active_q$_SDFF_PN0_/D
    linosa_rmp mbist  slow  setup    521.49  u_mbist/bist_active$_SDFFE_PN0P_/QN -> u_bank2/bist_active
    linosa_rmp mbist  fast  hold     145.54  u_mbist/bist_active$_SDFFE_PN0P_/QN -> u_bank3/bist_active
    rmp_bank   mbist  slow  setup    219.75  bist_active -> command_active$_SDFF_PN0_/D
    rmp_bank   mbist  fast  hold      12.99  bist_active -> command_active$_SDFF_PN0_/D

(the worst of each kind; all 48 top rows and 8 bank rows are in build/checks/active_paths/active_paths.txt of the
run). The flat timing times the whole path into each bank's copy::

    mbist  slow  setup    375.76  u_mbist/bist_active$_SDFFE_PN0P_/QN -> u_backlog_memory/active_q$_SDFF_PN0_/D
    mbist  slow  setup    483.53  u_mbist/bist_active$_SDFFE_PN0P_/QN -> u_bank2/command_active$_SDFF_PN0_/D
    mbist  fast  hold     143.42  u_mbist/bist_active$_SDFFE_PN0P_/QN -> u_bank3/command_active$_SDFF_PN0_/D
    mbist  fast  hold     231.34  u_mbist/bist_active$_SDFFE_PN0P_/QN -> u_payload/active_q$_SDFF_PN0_/D

All six copies are reached in one cycle with at least 375 ps of setup and 143 ps of hold flat, in both at-speed
modes.

Not run, and therefore not claimed: one uninterrupted ``make signoff`` from a clean checkout of commit 61a87db or
later (about five hours on this machine). The run above is a fresh clone whose stages before the second round were
built by the same scripts at 361c81a and kept by make; the one step outside make is the date reset of the top's base GDS
described above.
