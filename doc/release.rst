Linosa-RMP releases
===================

Release 1.4
-----------

Release 1.4 is the design as built by one ``make signoff`` from a clean checkout of commit 41f6fae, uninterrupted,
with the lock beside it, in the run recorded in runs/2026-12-23-signoff-12.rst (signoff 12). The commits after it
change only records and documents. The release is named by these commits; the repository holds no tag.

.. list-table::
   :header-rows: 1

   * - level
     - result in signoff 12
     - open items
   * - ``rmp_bank``
     - ``SIGNOFF PASS rmp_bank``: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     - none of the sign-off checks
   * - ``linosa_rmp``
     - ``SIGNOFF PASS linosa_rmp``: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     - none of the sign-off checks
   * - project's own scripts (flat timing, active-register and copy paths, cell and macro counts, cells by class,
       chain trace, shift, joined MBIST, four-state)
     - all passed inside ``make signoff``: flat timing setup +6.69 ps and hold +4.08 ps; 107,553 cells
     - none

Changes from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

- The ``mbist`` constraints of both levels set no constant on the collars' copies of the MBIST active register, so
  the paths from each copy through its collars' selects to the macros' enables, addresses and write data are timed
  at 1.0 GHz in ``mbist`` at each level and in the flat timing. In release 1.3 only the shift mode timed them. The
  ``func`` constraints still hold the copies at 0, for the reason that the specification's exception table gives.
  Sign-off counts 23 exceptions at the top and 7 in the bank (25 and 8).
- ``make check-active-paths`` and the flat timing report these paths for each copy and macro and fail when a reached
  pin is not timed or a slack is negative. In signoff 12 every reached pin is timed, the worst with +205.19 ps of
  setup at SS and +86.02 ps of hold at FF.
- The layout, the RTL and every sign-off figure other than the exception and timed-endpoint counts are release 1.3's:
  the flow already timed every mode at once, and the stage reports and routed pictures of signoff 12 match those of
  signoff 11.

Weaknesses of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 1.3, below, all still stand; the first ECO round's whole-level route ran again in signoff 12.

Release 1.3
-----------

Release 1.3 was the design as built in signoff 11 (runs/2026-12-23-signoff-10.rst): a fresh clone of commit 361c81a,
whose ``make signoff`` was resumed at commits 5a6ef31 to 61a87db after they added a second closure round to the top's
ECO stage. make kept the bank and the top's stages before that round, which those commits do not change, and the
dates of the top's base GDS were once set back (touch, outside make) so that make kept the first round, as the record explains. One
uninterrupted ``make signoff`` from a clean checkout of 61a87db or later has not been run. The commits after 61a87db
change only records and documents. The release is named by these commits; the repository holds no tag.

.. list-table::
   :header-rows: 1

   * - level
     - result in signoff 11
     - open items
   * - ``rmp_bank``
     - ``SIGNOFF PASS rmp_bank``: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     - none of the sign-off checks
   * - ``linosa_rmp``
     - ``SIGNOFF PASS linosa_rmp``: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     - none of the sign-off checks
   * - project's own scripts (flat timing, active-register paths, cell and macro counts, cells by class, chain
       trace, shift, joined MBIST, four-state)
     - all passed inside ``make signoff``: flat timing setup +6.69 ps and hold +4.08 ps; 107,553 cells
     - none

Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

- While ``trst_n`` is high, ``rst_n`` no longer clears the MBIST ``done`` flag or the collars' fail flags, so
  ``MBIST_STATUS`` shows the result however soon ``rst_n`` follows ``done``. With ``trst_n`` low, as at power-up,
  ``rst_n`` clears them. In release 1.2 an ``rst_n`` within about three ``tck`` cycles of ``done`` lost the result or
  read a failing macro as passing. ``trst_n`` reaches the ``clk`` domain through the new synchronizer
  ``u_trst_sync``.
- The paths from the MBIST controller's active register into its six copies are timed at 1.0 GHz in the ``func`` and
  ``mbist`` modes of both levels and in the flat timing (worst flat +375.8 ps setup, +143.4 ps hold). In release 1.2
  only the shift mode timed them. ``make check-active-paths`` reports them at each level alone.
- The top's ECO stage has a second round that repairs slew and hold once more and routes only the nets that it
  changes (flow/common/eco_round.tcl). The first round's last slew repair goes on, with a line in its report, when it
  stops on RSZ-0074.

Against release 1.2 and its targets:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
     - target of release 1.2
   * - placed cells, all levels
     - 107,574
     - 107,553
     - at most 108,000: met
   * - hold buffers, all levels / top
     - 1,937 / 605
     - 1,924 / 592
     - at most 2,500 / 1,000: met
   * - registers' clock latency spread at SS, top / bank
     - 99.0 / 63.9 ps
     - 96.6 / 63.9 ps
     - at most 80 / 50 ps: missed
   * - setup at SS / hold at FF, bank
     - +63.6 / +7.8 ps
     - +63.4 / +7.9 ps
     - within 2 ps of release 1.1: met
   * - setup at SS / hold at FF, top
     - +13.64 / +4.10 ps
     - +14.94 / +1.55 ps
     - within 2 ps of release 1.1 (+15.33 / +3.26): met
   * - flat timing setup / hold
     - +5.53 / +4.63 ps
     - +6.69 / +4.08 ps
     - within 2 ps of release 1.1 (+9.69 / +5.80): setup missed, hold met
   * - port-register skew at SS, bank / top
     - 11.2 / 24.9 ps
     - 11.2 / 23.3 ps
     - met
   * - data slew at SS, bank / top
     - 284.4 / 309.1 ps
     - 284.4 / 299.3 ps
     - within 2 ps of release 1.1 (273.4 / 311.7): bank missed, top met
   * - static drop VDD, bank / top
     - 0.2206% / 1.858%
     - 0.2206% / 1.845%
     - no worse than release 1.1 (0.2204% / 1.865%): bank missed by 0.0002 points, top met
   * - workload power at TT, bank / top with the banks
     - 28.39 / 144.21 mW
     - 28.39 / 144.49 mW
     - no worse than release 1.1 (28.44 / 144.81): met

Weaknesses of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

- The top's hold at FF is +1.55 ps, below release 1.1's +3.26 ps.
- The first round of the top's ECO stage routes the whole level again when the route of its changed nets stops, as
  in signoff 11; the second round then repairs behind it.
- Flat timing setup is +6.69 ps, on a path from a bank's output into the tracker; the gap of about 7 ps between the
  bank's timing view and its netlist on such paths is still not explained.
- The top's registers' clock latency spreads over 96.6 ps at SS, and the bank's over 63.9 ps.
- The sign-off command times the top with the banks as Liberty views. Timing across the partition boundary with the
  banks' own netlists and extractions is the project's flat script alone.

Release 1.2
-----------

Release 1.2 is the design as built by ``make signoff`` from a clean checkout of commit 6c16b97, in the run recorded
in runs/2026-12-22-signoff-9.rst (signoff 9). Its records were added by the commits after it, which change no input
of the flow or of a sign-off run, only records and documents. The release is named by these commits; the repository
holds no tag. It recovers most of the cells that timing repair added in release 1.1, with the RTL unchanged.

.. list-table::
   :header-rows: 1

   * - level
     - result in signoff 9
     - open items
   * - ``rmp_bank``
     - ``SIGNOFF PASS rmp_bank``: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     - none of the sign-off checks
   * - ``linosa_rmp``
     - ``SIGNOFF PASS linosa_rmp``: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     - none of the sign-off checks
   * - project's own scripts (flat timing, cell and macro counts, cells by class, chain trace, shift, joined MBIST,
       four-state)
     - all passed inside ``make signoff``: flat timing setup +5.53 ps and hold +4.63 ps; 107,574 cells
     - none

Against release 1.1 and the targets of release 1.2:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
     - target
   * - placed cells, all levels
     - 111,630
     - 107,574
     - at most 108,000: met
   * - hold buffers, all levels / top
     - 5,974 / 3,486
     - 1,937 / 605
     - at most 2,500 / 1,000: met
   * - registers' clock latency spread at SS, top / bank
     - 121.6 / 62.4 ps
     - 99.0 / 63.9 ps
     - at most 80 / 50 ps: missed
   * - setup at SS / hold at FF, bank
     - +57.4 / +7.6 ps
     - +63.6 / +7.8 ps
     - within 2 ps: met
   * - setup at SS / hold at FF, top
     - +15.33 / +3.26 ps
     - +13.64 / +4.10 ps
     - within 2 ps: met
   * - hold at SS, bank / top
     - +30.3 / +6.48 ps
     - +21.7 / +4.88 ps
     - within 2 ps: bank missed, top met
   * - flat timing setup / hold
     - +9.69 / +5.80 ps
     - +5.53 / +4.63 ps
     - within 2 ps: setup missed, hold met
   * - flat timing across the partition boundary, setup / hold
     - +11.67 / +60.26 ps
     - +5.53 / +45.14 ps
     - within 2 ps: missed
   * - port-register skew at SS, bank / top
     - 10.3 / 43.4 ps
     - 11.2 / 24.9 ps
     - within 2 ps: met
   * - clock slew at TT, bank / top
     - 37.0 / 36.3 ps
     - 35.7 / 31.3 ps
     - within 2 ps: met
   * - data slew at SS, bank / top
     - 273.4 / 311.7 ps
     - 284.4 / 309.1 ps
     - within 2 ps: bank missed, top met
   * - static drop VDD, bank / top
     - 0.2204% / 1.865%
     - 0.2206% / 1.858% / 1.809%
     - no worse: bank missed by 0.0002 points, top met
   * - workload power at TT, bank / top with the banks
     - 28.44 / 144.81 mW
     - 28.39 / 144.21 mW
     - no worse: met

The missed targets stay open in signoff/pending with their causes. The changes, the power split into leakage and
switching, the cells by class and the hold buffers by group are in runs/2026-12-22-signoff-9.rst.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

- Hold repair margins from the measured error of the placement estimate: 6 ps in the bank (12 ps) and 8 ps at the
  top (20 ps); the ECO stages repair the rest against the extraction, the bank's to 8 ps and the top's to 5 ps.
- The bank's minimum input budgets are 10 ps on every input but ``scan_in`` (0 ps), from the earliest change that
  the top can make at a bank pin (Linosa-RMP specification, section Timing budgets), with the sign-off port entry to
  match.
- The bank's ECO stage repairs slew to 14% under the limit.
- The top's ECO stage trims its clock groups by sizing toward the mean clock arrival of both levels, reads the
  constraints again after each extraction and after the trim, repairs slew to 5% under the limit and again after the
  timing repairs, and repairs setup once more with the input budgets counted as the flat timing counts them.

Weaknesses of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

- Flat timing setup is +5.53 ps, on a path from a bank's output into the tracker's ``live_count``; the top's setup
  repairs stop short of their 15-ps margin there, and the gap of about 7 ps between the bank's timing view and its
  netlist on paths from the bank's outputs is still not explained.
- The top's registers' clock latency spreads over 99.0 ps at SS, and the bank's over 63.9 ps.
- After routing the top's registers sit ahead of the banks' (mean 377.2 against 403.1 to 410.2 ps at SS in the flat
  design of signoff 8), which the top's ECO stage allows for in its input budgets but does not remove.
- The bank's data slew is 284.4 ps against 320 ps, and its hold at SS +21.7 ps.
- The sign-off command times the top with the banks as Liberty views. Timing across the partition boundary with the
  banks' own netlists and extractions is the project's flat script alone.

Release 1.1
-----------


Release 1.1 is the design as built by ``make signoff`` from a clean checkout of commit 8312f2a, in the run recorded
in runs/2026-12-21-signoff-5.rst (signoff 5). Its records were added by the commits up to 6632fd4, which change no
input of the flow or of a sign-off run, only records and documents. The release is named by these commits; the
repository holds no tag. Every figure of the README's table of targets names its run and commit.

Verdicts of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - result in signoff 5
     - open items
   * - ``rmp_bank``
     - ``SIGNOFF PASS rmp_bank``: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     - none
   * - ``linosa_rmp``
     - ``SIGNOFF PASS linosa_rmp``: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     - none
   * - project's own scripts (flat timing, cell and macro counts, cells by class, chain trace, shift, joined MBIST,
       four-state)
     - all passed inside ``make signoff``: flat timing setup +9.69 ps and hold +5.80 ps; 111,630 cells
     - none

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

- The top's clock tree balances its registers against the banks' registers: a bank counts from its ``clk`` pin plus
  the mean clock arrival of its registers from that pin, which the bank's view step now writes beside each view, and
  every group is counted at SS midway between early and late, as the port budgets count it. Release 1.0 balanced to
  the midpoint of the bank view's clock tree paths, which the bank's SRAM clocks pull early, and its flat timing
  failed by 4.71 ps on the input budget of ``rsp_ready``.
- The top's ECO stage repairs setup to 15 ps against the top's extraction (0 before), since a path from a bank's
  output timed 6.7 ps worse in the flat run than against the bank's view in the trial run of the new balance
  (runs/2026-12-21-balance-trial.rst).
- ``make handoff`` adds the bank's registers' clock arrival per corner.
- Top figures against release 1.0: setup +15.33 ps (+15.4), hold +3.26 ps at FF (+2.85), port-register skew 43.4 ps
  (30.7), mean clock arrival at SS 384.9 ps (391.7), 29,402 placed cells (29,261). The bank is unchanged.

Weaknesses of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

- The top's port-register skew at SS, 43.4 ps, is within 6.6 ps of the bar of 50 ps.
- After routing the top's registers sit 24 ps ahead of the banks' in the flat design; the flat port budgets'
  reference lies 18.3 ps after the top's own. The clock tree step balances on placement parasitics, which make the
  top's long clock wires slower than routed.
- The cause of the gap between the bank's timing view and its netlist on paths from the bank's outputs is not found;
  the top's setup margin of 15 ps covers it.
- The sign-off command times the top with the banks as Liberty views. Timing across the partition boundary with the
  banks' own netlists and extractions is the project's flat script alone.
- The top's Liberty view gives a clock tree path that ends at the banks' ``clk`` pins, and at the typical and fast
  corners its minimum exceeds its maximum, so it is no measure of the top's insertion delay; chip integration takes
  the sign-off figure (Linosa-RMP integration, section Clock at the ports).

Release 1.0 (commit 1739717, signoff 4, runs/2026-12-21-signoff-4.rst) had both levels signed off and flat timing
open.

Contents
--------

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - RTL of both levels: release 1.2's (frozen at 6d556f9) with the MBIST mends of 361c81a
     - rtl/ (runs/2026-12-21-rtl-freeze.rst)
   * - specification, interface, integration notes, test modes, design review, model notes
     - doc/
   * - testbench, reference model and vectors, Murphi models
     - tb/, model/, tests/cases/
   * - flow settings, hooks, floorplan generators, constraints of each mode and level
     - flow/
   * - the project's own checks and simulations
     - scripts/
   * - sign-off configurations and the specification's locked limits; the open items
     - signoff/, signoff/pending
   * - run table, run records, layout pictures, the sign-off figures of each whole run
     - runs/
   * - hand-off views of both levels (GDS, LEF, Liberty at three corners, netlist, SPEF at three corners, SDC of
       three modes, chain lists, the bank's pin order and its registers' clock arrival at three corners)
     - written by ``make handoff`` into build/handoff; not committed (Linosa-RMP integration, section Hand-off views)

Estimates
---------

The SRAM and register-file macros have typical-only timing and no layout. Setup and hold at SS and FF on paths to or
from a macro, the workload power and the static drop are therefore estimates (Linosa-RMP integration, section
Estimates and limitations). ASAP7 has no LVS deck, so LVS traces metal to the cells' pins without device extraction.
