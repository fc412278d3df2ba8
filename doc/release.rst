Linosa-RMP release 1.0
======================

Release 1.0 is the design as built by ``make signoff`` from a clean checkout of commit 1739717, in the run
recorded in runs/2026-12-21-signoff-4.rst (signoff 4). The annotated tag ``v1.0`` stands on the commit that adds
that run's records. That commit changes no input of the flow or of a sign-off run: only records, documents, the
``make checks`` target and the cell-class script, whose faults kept two checks from running in that run. Every
figure of the README's table of targets names its run and commit.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - sign-off command's verdict in signoff 4
     - open items
   * - ``rmp_bank``
     - ``SIGNOFF PASS rmp_bank``: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     - none
   * - ``linosa_rmp``
     - ``SIGNOFF PASS linosa_rmp``: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     - none
   * - project's own scripts (flat timing, cell and macro counts, chain trace, shift, joined MBIST, four-state)
     - flat timing FAIL (setup -4.71 ps); chain trace, scan shift, joined MBIST and four-state simulation pass; design counts and cells by class did not run in ``make signoff`` and pass when run by hand on its results
     - flat timing; the two checks to be run inside ``make signoff``

Open items:

- Flat timing across both levels misses by 4.71 ps of setup at SS in the ``func`` and ``mbist`` modes, on the input
  budget of ``rsp_ready`` into the response egress. The flat run counts the port budgets from the mean clock arrival
  over the top's and the banks' registers (423.2 ps at SS), which lies 31.5 ps after the mean that the top's sign-off
  constraints count from (391.7 ps), because the banks' flops sit 41 ps after the top's. Every path across the
  partition boundary passes (+8.3 ps at the least), and hold passes. The top's tree balances to the midpoint of the
  bank view's clock tree paths, which the bank's SRAM clocks pull early; balancing to the banks' register arrival, or
  more margin in the ``rsp_ready`` logic, is the fix to try in the next clean ``make signoff``.
- ``make checks`` stopped at that failure, so the design counts and the cells by class did not run inside
  ``make signoff``. The target now runs every check, and gives the cell-class script the top's synthesized netlist,
  which it lacked since the top's database moved to the ECO folder; the script now knows the ECO's split buffer.
  Both checks passed when run by hand on the run's results (111,489 cells, 6.2% over the plan of about 105,000).
- The sign-off command times the top with the banks as Liberty views. Timing across the partition boundary with the
  banks' own netlists and extractions is the project's flat script alone (the first item).
- The top's Liberty view gives a clock tree path that ends at the banks' ``clk`` pins, so it is no measure of the top's
  insertion delay; chip integration takes the sign-off figure (Linosa-RMP integration, section Clock at the ports).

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
       three modes, chain lists, the bank's pin order)
     - written by ``make handoff`` into build/handoff; not committed (Linosa-RMP integration, section Hand-off views)

Estimates
---------

The SRAM and register-file macros have typical-only timing and no layout. Setup and hold at SS and FF on paths to or
from a macro, the workload power and the static drop are therefore estimates (Linosa-RMP integration, section
Estimates and limitations). ASAP7 has no LVS deck, so LVS traces metal to the cells' pins without device extraction.
