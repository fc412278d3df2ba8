Linosa-RMP release 1.1
======================

Release 1.1 is the design as built by ``make signoff`` from a clean checkout of commit 8312f2a, in the run recorded
in runs/2026-12-21-signoff-5.rst (signoff 5). Its records were added by the commits up to 6632fd4, which change no
input of the flow or of a sign-off run, only records and documents. The release is named by these commits; the
repository holds no tag. Every figure of the README's table of targets names its run and commit.

Verdicts
--------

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
------------------------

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

Weaknesses
----------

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
   * - RTL of both levels, frozen at 6d556f9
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
