Trial run of release 1.2: repair margins, bank budgets and the top's clock estimate; both levels failed sign-off
================================================================================================================

``make signoff`` was started at 03:49:44 in a fresh clone with an empty build folder and home, from commit bc62c87,
to try the changes that the clock tree trials supported (runs/2026-12-22-repair-trials.rst):

- hold repair margins of 6 ps in the bank and 8 ps at the top (12 and 20 ps in release 1.1);
- the bank's minimum input delays at 10 ps, and at half a period less 100 ps on ``scan_in`` (0 ps before);
- the top's clock wires estimated with the platform's correlated clock capacitance, the band balance read against
  an anchor group each round, whole buffers in the rounds and a fine step of one buffer of chosen strength.

The clone was not fast-forwarded. The run was stopped at 06:02, during the top's DRC windows, once both levels had
failed sign-off, to give the machine to signoff 6. The simulations and the project's checks did not run; the figures
below that they would give were read by hand on the run's databases.

Results
-------

Bank: ``SIGNOFF FAIL rmp_bank``, 26 passed, failed ``electrical`` and ``sdc``::

    fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_in[2], scan_in[3]
    fail input_delay/func: bist_addr[0], bist_addr[1], bist_addr[2] and 106 more: [0.01, 0.6] ns against the mean
      clock arrival at SS (min at most 0, max at least 0.6); scan_in[0], scan_in[1], scan_in[2] and 1 more:
      [0.4, 0.6] ns against the mean clock arrival at SS (min at most 0, max at least 0.6)

Its timing passed: setup +68.6 ps at SS, hold +5.9 ps at FF; 28.40 mW. The configuration's port entry holds the
minimum input delay to at most 0 ps, and ``scan_in``'s hold buffers had been its only buffer.

Top: the sign-off run failed ``slack`` (60 of 63 items) and passed every other check that it reached (lock,
placement, size, structure, crossings, grid, design, equiv, parasitics, electrical, corners, bench, macros,
constrained, clocks, exceptions, sdc, gatesim, coverage, power, rtl, routing, lvs, ir); DRC was stopped::

    fail hold/func/FF: -0.00297 ns (at least 0), ntc_data[1] to u_ntc_ingress/spare_q[1]$_DFFE_PP_/D; 1 of 9518
      endpoints miss, by 0.00297 ns in all

The same in the MBIST and shift modes. Setup was +6.4 ps at SS (release 1.1: +15.33 ps), on
``u_snp_ingress/head_data[5]`` to ``u_tracker/queue_match[30]``.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff 5 (release 1.1)
     - trial run
   * - hold buffers at the clock tree, bank / top
     - 574 / 2,831 (trial of the step on signoff 5's placement)
     - 243 / 377
   * - hold buffers placed, bank / top / all levels
     - 622 / 3,486 / 5,974
     - 297 / 475 / 1,663
   * - placed cells, bank / top / all levels
     - 20,557 / 29,402 / 111,630
     - 20,231 / 26,335 / 107,259
   * - top groups' mean clock arrival at SS after the balance (placement estimate)
     - 406.0 to 425.1 ps
     - 381.6 to 389.8 ps
   * - the same after routing (the flow's extraction)
     - 378.1 to 426.3 ps
     - 373.5 to 400.0 ps (east band 383.2 ps, its registers 367.2 to 398.6 ps)
   * - registers' clock latency spread at SS, bank / top (as the design check counts it, sign-off extraction)
     - 62.4 / 121.6 ps
     - 63.2 / 86.3 ps

The hold buffers by group, from scripts/cell_classes.py on the run's ECO databases: scan hops 44 in each bank and
240 at the top, the bank boundary 249 (106 endpoints), top ports 225 (341 endpoints), functional 8 at the top, SRAMs
4 in each bank.

Causes and what followed
------------------------

- Bank ``sdc`` and ``electrical``: the minimum input budget above 0 ps needs the configuration's port entry to allow
  it, and ``scan_in`` needs a buffer. Signoff 6 keeps the 10-ps minimum on every input but ``scan_in``, with the port
  entry raised to match, and ``scan_in`` back at 0 ps with its hold buffers.
- Top hold: the ECO stage read its constraints once, before it read the extraction, so the port budgets' reference
  register was picked on unextracted arrivals. The stage repaired hold to +5.0 ps on ``ntc_data[1]`` by its own
  count; sign-off read -2.97 ps, and a session that reads the constraints again after the same extraction reads
  -1.44 ps. The ECO stage now reads them again after each extraction and after any clock change.
- Top setup: the snoop-to-tracker paths read +14.2 ps at global route (margin 15 ps), -14.9 ps on the routed top's
  extraction, and +6.4 ps after the ECO stage. The launch is in column band 3, late, and the capture on an early leaf
  of the east band. Signoff 6 repairs setup to 25 ps before routing, and its ECO stage trims the clock groups by
  sizing (flow/top/clock_trim.tcl), which on this run's top brings column band 3 from 391.7 to 386.3 ps
  (runs/2026-12-22-repair-trials.rst, section Clock trim on the routed top).
