Signoff 12: the copies' paths into the macros, and one make signoff from a clean checkout
=========================================================================================

Release 1.3's ``mbist`` constraints held the collars' copies of the MBIST active register at 1 (``u_payload/active_q``
and ``u_backlog_memory/active_q`` at the top, ``command_active`` in the bank). A constant on a register's output
removes every path from it, so the paths from each copy through its collars' selects to the macro pins were timed
only by the shift mode, at 10 ns, although a copy rises at the same edge as the first write of a test. Commit 41f6fae
sets no constant on any copy in ``mbist`` at either level (``func`` keeps its constant, since the copies never change
in functional use), and the flat timing no longer holds the banks' copies in ``mbist``. scripts/copy_paths.tcl, which
``make check-active-paths`` and ``make check-flat-timing`` call in ``mbist``, reports for each copy and each macro
behind its collars the worst setup and hold path and how many of the pins that the copy reaches (traced through every
arc, constants included) are timed, and fails when a macro is not reached, a reached pin has no path or a slack is
negative.

This record is of one ``make signoff``, run once from a clean checkout, uninterrupted and untouched.

The run
-------

``make signoff`` was started at 19:36:54 in a fresh clone of commit 41f6fae with the lock beside it, at the thread
counts that the makefiles pin, and ended at 22:54:11 with exit status 0: 3 h 17 min. Beside it ran a CI dry run of
commit 9ae0c0c (41f6fae with a document change; a clean clone with an empty HOME and no lock beside it), from about
19:40 for 662 s, which passed, and at about 21:05 four short sessions of the bank's active-path check on the bank's
sign-off netlist (below), which only read the run's files. This machine is faster than that of signoff 11, where the whole
run was estimated at five hours.

- The bank: synthesis at 19:37, global routing ended at 19:47 (no overflow), detailed routing 19:47 to 20:21 with no
  violation at its end, the ECO stage to 20:41, the views at 20:44. The ECO stage read setup +63.3 ps at SS, hold
  +3.8 ps at FF and 9 slew violations on its input, changed 28 cells and 56 nets, routed those nets with no violation
  at the end, and read setup +63.4 ps and no slew violation on its output. The bank's sign-off then ran beside the
  top's flow.
- The top: synthesis at 20:44, placement with repair to 20:51, the clock tree to 20:52, global routing to 20:57,
  detailed routing to 21:15 (no violation). Its first ECO round (21:19 to 22:01) read setup +2.7 ps at SS, hold
  -10.5 ps at SS and -7.3 ps at FF and 13 slew violations, trimmed the clock groups and inserted its buffers; the
  route of its changed nets then stopped on the same pin as in signoff 11::

      [ERROR DRT-1231] Pin u_tracker/u_erd/slot_data\[1\]\[11\]$_DFFE_PP_/SI does not have access point
      ECO: the route of the changed nets stopped: DRT-1231

  and the round routed the whole level again from its guides (71 router violations at its end). The second round
  (22:01 to 22:22) read setup +5.9 ps at SS, hold +0.0 ps at FF and 4 slew violations, split the two router nets
  ``u_router/net5185`` and ``u_router/net5183`` with a BUFx6f each, changed 28 cells and 56 nets, routed them in one
  attempt with no violation at the end, and read setup +14.9 ps at SS, hold +3.3 ps at FF and no slew violation. The
  views followed at 22:27, then the hand-off and the top's sign-off.

Every stage report of both levels that this run wrote reads as signoff 11's did, and the routed pictures that
scripts/layout_picture.py draws from this run's final databases are byte for byte those of signoff 11
(runs/linosa_rmp-routed.png, runs/rmp_bank-routed.png). The layout did not change because the flow times every mode
with the controls left free (``FLOW_ALL_MODES``), so its repair already saw the copies' paths; only the sign-off
modes and the project's checks changed.

Results
-------

::

    SIGNOFF PASS rmp_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS linosa_rmp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

- The bank: setup +63.4 ps at SS and hold +7.9 ps at FF (+21.3 ps at SS) in every mode, shift setup +6.72 ns;
  20,271 placed cells; port-register skew 11.2 ps at SS; clock slew 35.7 ps; worst data slew 284.4 ps at SS on
  ``_32666_/C``; static drop 0.221% on VDD and 0.193% on VSS; 28.39 mW; 7 exceptions and no excepted endpoint
  (8 in release 1.3); 23,359 timed endpoints.
- The top: setup +14.94 ps at SS and hold +1.55 ps at FF (+7.26 ps at SS) in func and mbist, shift setup +304.7 ps;
  worst data slew 299.3 ps at SS on ``u_router/_359_/A``; clock slew 30.5 ps; port-register skew 23.3 ps at SS
  (28.9 ps at FF); static drop 1.845% on VDD and 1.804% on VSS; 144.49 mW with the banks (leakage 0.29 mW at the top
  alone); 23 exceptions and 426 excepted endpoints (25 and 426 in release 1.3); 29,196 timed endpoints; die
  81,280.8 um2 (306.56 x 265.14 um); no router violation; the DRC deck clean on 168 of 837 windows (the bank's on 36
  of 156); LVS traced clean.
- Flat timing passed: setup +6.69 ps at SS in func and mbist (``u_bank2/u_lookup.result_cached`` to
  ``u_tracker/sent_select[28]``), hold +5.03 ps at FF in func and mbist and +4.08 ps in shift; across the partition
  boundary +6.69 ps setup and +37.22 ps hold.
- ``make check-active-paths`` passed, and so did the design counts (107,553 placed cells: bank 20,271 four times, top
  26,469; 22 macros; SLVT 10.9%; the registers' clock latency spread at SS 96.6 ps at the top and 63.9 ps in the
  bank) and the cells by class (1,924 hold buffers, 592 at the top).
- The chain trace (16 chains of 1,190 and 1,191 flops), the scan shift (16 of 16 chains), the joined MBIST on the final
  netlists (5 of 5 runs, 21,870 cycles each, each stuck-at cell read back as its own fail bit) and the four-state
  simulation passed.

The copies' paths into the macros
---------------------------------

In ``mbist``, each copy reaches the macros behind its collars as below, on each level's sign-off netlist and
extraction, from ``make check-active-paths`` (build/checks/active_paths/active_paths.txt of the run; slack in ps, the
worst path over the macro's pins, and how many of the pins that the copy reaches are timed)::

    level      mode   corner check     slack  path
    linosa_rmp mbist  slow  setup    283.77  u_payload/active_q$_SDFF_PN0_ -> u_payload/u_macro (78 of 78 pins timed)
    linosa_rmp mbist  slow  hold     227.46  u_payload/active_q$_SDFF_PN0_ -> u_payload/u_macro (78 of 78 pins timed)
    linosa_rmp mbist  slow  setup    376.88  u_backlog_memory/active_q$_SDFF_PN0_ -> u_backlog_memory/u_macro (80 of 80 pins timed)
    linosa_rmp mbist  slow  hold     201.09  u_backlog_memory/active_q$_SDFF_PN0_ -> u_backlog_memory/u_macro (80 of 80 pins timed)
    linosa_rmp mbist  fast  setup    542.77  u_payload/active_q$_SDFF_PN0_ -> u_payload/u_macro (78 of 78 pins timed)
    linosa_rmp mbist  fast  hold     111.32  u_payload/active_q$_SDFF_PN0_ -> u_payload/u_macro (78 of 78 pins timed)
    linosa_rmp mbist  fast  setup    606.52  u_backlog_memory/active_q$_SDFF_PN0_ -> u_backlog_memory/u_macro (80 of 80 pins timed)
    linosa_rmp mbist  fast  hold      87.73  u_backlog_memory/active_q$_SDFF_PN0_ -> u_backlog_memory/u_macro (80 of 80 pins timed)
    rmp_bank   mbist  slow  setup    205.19  command_active$_SDFF_PN0_ -> u_bitmap0.u_sram (74 of 74 pins timed)
    rmp_bank   mbist  slow  hold     232.33  command_active$_SDFF_PN0_ -> u_bitmap0.u_sram (74 of 74 pins timed)
    rmp_bank   mbist  slow  setup    231.75  command_active$_SDFF_PN0_ -> u_bitmap1.u_sram (74 of 74 pins timed)
    rmp_bank   mbist  slow  hold     230.02  command_active$_SDFF_PN0_ -> u_bitmap1.u_sram (74 of 74 pins timed)
    rmp_bank   mbist  slow  setup    210.82  command_active$_SDFF_PN0_ -> u_bitmap2.u_sram (74 of 74 pins timed)
    rmp_bank   mbist  slow  hold     225.26  command_active$_SDFF_PN0_ -> u_bitmap2.u_sram (74 of 74 pins timed)
    rmp_bank   mbist  slow  setup    230.96  command_active$_SDFF_PN0_ -> u_bitmap3.u_sram (74 of 74 pins timed)
    rmp_bank   mbist  slow  hold     230.44  command_active$_SDFF_PN0_ -> u_bitmap3.u_sram (74 of 74 pins timed)
    rmp_bank   mbist  slow  setup    281.32  command_active$_SDFF_PN0_ -> u_tag.u_sram (138 of 138 pins timed)
    rmp_bank   mbist  slow  hold     235.49  command_active$_SDFF_PN0_ -> u_tag.u_sram (138 of 138 pins timed)
    rmp_bank   mbist  fast  setup    524.17  command_active$_SDFF_PN0_ -> u_bitmap0.u_sram (74 of 74 pins timed)
    rmp_bank   mbist  fast  hold      94.07  command_active$_SDFF_PN0_ -> u_bitmap0.u_sram (74 of 74 pins timed)
    rmp_bank   mbist  fast  setup    547.73  command_active$_SDFF_PN0_ -> u_bitmap1.u_sram (74 of 74 pins timed)
    rmp_bank   mbist  fast  hold      87.81  command_active$_SDFF_PN0_ -> u_bitmap1.u_sram (74 of 74 pins timed)
    rmp_bank   mbist  fast  setup    530.81  command_active$_SDFF_PN0_ -> u_bitmap2.u_sram (74 of 74 pins timed)
    rmp_bank   mbist  fast  hold      86.02  command_active$_SDFF_PN0_ -> u_bitmap2.u_sram (74 of 74 pins timed)
    rmp_bank   mbist  fast  setup    546.71  command_active$_SDFF_PN0_ -> u_bitmap3.u_sram (74 of 74 pins timed)
    rmp_bank   mbist  fast  hold      88.21  command_active$_SDFF_PN0_ -> u_bitmap3.u_sram (74 of 74 pins timed)
    rmp_bank   mbist  fast  setup    570.02  command_active$_SDFF_PN0_ -> u_tag.u_sram (138 of 138 pins timed)
    rmp_bank   mbist  fast  hold      87.16  command_active$_SDFF_PN0_ -> u_tag.u_sram (138 of 138 pins timed)

The flat timing (build/checks/flat_timing/flat_timing.txt) reports the same rows for all six copies and 22 macros
(88 rows); the two top copies read as above, and the worst over the banks is +205.19 ps setup at SS
(``u_bank0/command_active`` to ``u_bank0/u_bitmap0.u_sram``) and +86.02 ps hold at FF (``u_bank0`` to
``u_bitmap2.u_sram``). An excerpt::

    mbist  slow  setup    283.77  u_payload/active_q$_SDFF_PN0_ -> u_payload/u_macro (78 of 78 pins timed)
    mbist  slow  hold     201.09  u_backlog_memory/active_q$_SDFF_PN0_ -> u_backlog_memory/u_macro (80 of 80 pins timed)
    mbist  slow  setup    205.19  u_bank0/command_active$_SDFF_PN0_ -> u_bank0/u_bitmap0.u_sram (74 of 74 pins timed)
    mbist  slow  setup    281.32  u_bank0/command_active$_SDFF_PN0_ -> u_bank0/u_tag.u_sram (138 of 138 pins timed)
    mbist  fast  hold      87.73  u_backlog_memory/active_q$_SDFF_PN0_ -> u_backlog_memory/u_macro (80 of 80 pins timed)
    mbist  fast  hold      94.07  u_bank0/command_active$_SDFF_PN0_ -> u_bank0/u_bitmap0.u_sram (74 of 74 pins timed)
    mbist  fast  hold      87.16  u_bank0/command_active$_SDFF_PN0_ -> u_bank0/u_tag.u_sram (138 of 138 pins timed)

Every pin that a copy reaches is timed in both checks and both corners: 434 in each bank, 78
and 80 at the top.

The paths from the controller's register into the copies read as in signoff 11: flat at least +375.76 ps setup and
+143.42 ps hold in func and mbist; at the bank alone +219.75 ps setup at SS and +12.99 ps hold at FF.

The checks on release 1.3's constraints
---------------------------------------

With release 1.3's six SDC files (commit 91895de) in place of the project's, on this run's sign-off netlists and
extractions, ``make check-active-paths`` and ``make check-flat-timing`` (``ACTIVE_CONSTRAINTS`` and
``FLAT_CONSTRAINTS`` pointing to them, run after ``make signoff`` had ended, with their own output folder) both
failed. From ``make check-active-paths``::

    linosa_rmp mbist  slow  setup      none  u_payload/active_q$_SDFF_PN0_ -> u_payload/u_macro (0 of 78 pins timed)
    linosa_rmp mbist  slow  setup      none  u_backlog_memory/active_q$_SDFF_PN0_ -> u_backlog_memory/u_macro (0 of 80 pins timed)
    rmp_bank   mbist  slow  setup      none  command_active$_SDFF_PN0_ -> u_tag.u_sram (0 of 138 pins timed)
    active paths linosa_rmp mbist slow: a path from the active register to a copy, or from a copy to a macro pin, is not timed or misses its slack (linosa_rmp_mbist_slow.log)
    active paths failed

From ``make check-flat-timing``::

    mbist  fast  hold       none  u_backlog_memory/active_q$_SDFF_PN0_ -> u_backlog_memory/u_macro (0 of 80 pins timed)
    flat timing mbist slow: a pin that a copy of the MBIST active register steers is not timed or misses its slack (mbist_slow.log)
    flat timing failed

The active-path check read 0 pins timed in all 28 of its copy rows (8 at the top, 20 in the bank, both corners), the
flat timing in the 8 rows of the top's two copies; it times the banks' copies in ``mbist`` whatever the bank's
constraints say, since it reads the top's constraints alone. The same check on the bank alone, run during the run at
about 21:05 on the bank's sign-off netlist, failed in the same way with release 1.3's constraints and passed with
41f6fae's.

Before the run, both scripts were also run in a copy without the parasitics reads on netlists of the same RTL
synthesized at 91895de: with release 1.3's constraints the same rows read 0 of 74, 78 and 80 pins timed, and with 41f6fae's every
reached pin was timed (those slacks, without a clock tree or wires, mean nothing). ``signoff run --early`` on the
bank placed at 91895de, with 41f6fae's constraints, counted 7 exceptions and 0 excepted endpoints.

Not changed by this run
-----------------------

The first ECO round's fallback, which routes the whole level again when the route of its changed nets stops, ran
again here, and the second round repaired what it left, as in signoff 11. The top's hold at FF stays +1.55 ps. The
targets of release 1.2 that release 1.3 missed are missed by the same figures (signoff/pending).
