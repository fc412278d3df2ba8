Trial of the top's new clock balance: both levels SIGNOFF PASS, flat timing -3.24 ps on a bank output
=====================================================================================================

A whole ``make signoff`` was started at 20:49 in a fresh clone with an empty build folder and home, from 0fab713,
to try the top's balance against the banks' registers (flow/top/clock_balance.tcl, flow/bank/views.tcl). The clone
was fast-forwarded before each step that reads the changed files: to 2960774 at 20:54 (the bank's view step writes
its registers' clock arrival; the top balances to it), to e33040d at 21:21 (the arrival taken at the slow corner
only, the register files' clock buffers hung before the balance) and to b20db13 at 21:22 (the hand-off copies the
new files). The bank's
view step ran at 21:33 and the top's clock tree at 21:42, both after the last pull. The run was stopped at 22:55,
after the top's sign-off run, while the simulations were running, to give the machine to signoff 5; the flat timing
script and a clock arrival probe were then run by hand on its results.

Two flaws of the first form were found in clock tree trials on signoff 4's placement, before this run's top reached
its clock tree. The first form read a pin's ``arrival_max_rise`` and ``arrival_min_rise``; the clock tree step
holds the slow and the fast corner, and those take the latest and earliest over both, so the "mean" mixed in the
fast corner's early arrival (the east band read 343.2 ps, where its late arrival in signoff 4 was 433.5 ps). The
committed form counts each pin by the procedure behind the port budgets' mean arrival, at the slow corner. Probes in
the step then showed that the register files' clock buffers, hung on the east tap after the balance, made the top's
registers 8 ps later than balanced, so they now go on before it.

Results
-------

The bank was the same as in signoff 4 (same netlist and slow view, byte for byte) and passed its whole run again.
Its registers' clock arrival from ``clk`` at SS is 210.4 ps (198.9 to 221.9 ps, mean of early and late, 3,660
registers), where the top had used the midpoint of the view's clock tree paths, 192.8 ps.

The top's clock tree step balanced every band and both bank rows to within -10.7 to +8.4 ps of the target (the
bands' means at SS, placement parasitics: 406.0 to 425.1 ps; the banks' registers 411.1 and 416.1 ps), with 108
delay buffers (103 in signoff 4). The banks' rows now need none; in signoff 4 each got two.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff 4
     - this trial
   * - verdicts
     - PASS, PASS
     - ``SIGNOFF PASS rmp_bank`` (28 passed), ``SIGNOFF PASS linosa_rmp`` (29 passed)
   * - top setup at SS / hold at FF
     - +15.4 / +2.85 ps
     - +3.49 / +2.40 ps
   * - top mean clock arrival at SS (sign-off)
     - 391.7 ps
     - 384.9 ps
   * - top port-register skew at SS (bar 50 ps)
     - 30.7 ps
     - 43.4 ps
   * - flat design, mean clock arrival at SS of the banks' flops / the top's flops / all
     - 432.7 / 391.5 / 423.2 ps
     - 408.8 / 384.7 / 403.2 ps
   * - flat reference after the top's sign-off mean
     - 31.5 ps
     - 18.3 ps
   * - flat timing, setup at SS
     - -4.71 ps, ``rsp_ready`` budget
     - -3.24 ps, ``u_bank3/u_lookup.result_cached`` to ``u_tracker/live_count[5]``

The top's registers sit 24 ps ahead of the banks' in the routed design, against 41 ps before, though the clock tree
step balanced them to within 4 ps on placement parasitics: after routing, the top's long trunk and band wires time
about 21 ps faster, relative to the banks' pins, than the placement estimate. That residual is left; the input
budget of ``rsp_ready`` no longer sets the worst flat path.

The worst flat path is now a bank output into the top. The top's sign-off, which times the bank by its view, gives
it +3.49 ps; the flat run, which reads the bank's netlist and extraction, -3.24 ps. From the bank's ``clk`` pin to
its output ``lkp_cached``, the flat run counts about 9 ps more than the view's arc (the top's clock reaches the pin
3 ps earlier in the flat run). Signoff 4 showed the same gap on the same kind of path (+15.4 ps at the top's
sign-off, +8.3 ps flat). The top's ECO stage now repairs setup to 15 ps against the top's extraction, where it used
no margin (flow/common/eco.tcl, ``ECO_SETUP_MARGIN``). Run on this trial's routed top, the stage upsized five cells
and reported +15.3 ps of setup at SS and +8.9 / +9.5 ps of hold at SS / FF after routing the changed nets again, with
no slew or load violation.

Not done in this trial: the simulations and the design-count and cell-class checks, which signoff 5 runs.
