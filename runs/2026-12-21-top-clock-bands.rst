Top clock tree by bands: trial to global route
==============================================

In top route 1 the tree builder made one H-tree over all 4,422 top registers. Its branch points fell on the
banks, the placer moved those buffers into the centre channel, and the tracker's east band hung on 200-um
branches: register arrivals 342 to 625 ps at SS, port-register skew 112 ps, setup -50.0 ps and hold -11.1 ps at
sign-off, and hold repair after the tree stopped with RSZ-0064.

The tree is now built in two parts (flow/top/clock_bands.tcl before the tree builder, flow/top/clock_balance.tcl
after it). A trunk of placed BUFx24 buffers runs from the ``clk`` port up the column channel to the centre of the
array and along the channels. The registers are split into bands by their place against the bank array, each with
a tap buffer at its centre and a net of its own, and each row of banks gets a buffer between its two clock pins. The
tree builder is run with ``-clk_nets`` on the band nets and ``tck`` only, so that it builds one tree inside each band
and leaves the trunk alone::

    [INFO FLW-0143] clock band column: 451 sinks, tap at (138.3, 109.4)
    [INFO FLW-0143] clock band east: 3436 sinks, tap at (286.4, 113.0)
    [INFO FLW-0143] clock band row_east: 205 sinks, tap at (236.6, 132.2)
    [INFO FLW-0143] clock band south: 189 sinks, tap at (115.4, 5.6)
    [INFO FLW-0143] clock band north: 108 sinks, tap at (200.6, 257.7)
    [INFO FLW-0143] clock band west: 33 sinks, tap at (5.5, 112.8)
    [INFO FLW-0144] clock banks: 4 pins on clk_banks_south_out, clk_banks_north_out

The bands' trees differ in depth, so the groups are then balanced on placement parasitics at SS. A bank row counts
as its clock pins' arrival plus the bank's insertion delay, 191.5 ps, the mean of the minimum and maximum clock tree
paths of the bank's slow view. The latest group, the east band, set the target; the others got BUFx2 stages (18.6
to 19.2 ps each) ahead of their taps, 41 in all, in one round::

    [INFO FLW-0148] clock round 0: column at 302.2 ps, 116.3 ps early, 19.0 ps a buffer, 6 added
    [INFO FLW-0148] clock round 0: east at 418.4 ps, 0.0 ps early, 19.0 ps a buffer, 0 added
    [INFO FLW-0148] clock round 0: south at 176.5 ps, 242.0 ps early, 19.0 ps a buffer, 13 added
    [INFO FLW-0148] clock round 0: clk_banks_south_out at 376.1 ps, 42.4 ps early, 19.0 ps a buffer, 2 added
    [INFO FLW-0151] clock column: mean 417.0 ps at SS, registers 394.5 to 433.8 ps
    [INFO FLW-0151] clock east: mean 413.8 ps at SS, registers 399.3 to 426.6 ps
    [INFO FLW-0151] clock south: mean 423.4 ps at SS, registers 421.0 to 426.5 ps
    [INFO FLW-0151] clock clk_banks_south_out: mean 414.5 ps at SS, registers behind the bank pins

A first version of the balance added at least one buffer to every group more than 5 ps early, which overshot and
moved the target up by 74 ps over eight rounds; the target is now fixed by the first round, and each group gets the
number of buffers nearest to its lead.

Trial: the placed top of top route 1 (bank views of bank route 1), ``make do-cts do-5_1_grt`` on eight threads in
a scratch folder, with the margins of that run (setup 0, hold 20 ps). Figures are the flow's, on estimated
parasitics; the run was not taken to detailed routing.

.. list-table::
   :header-rows: 1

   * - figure
     - top route 1
     - bands trial
   * - register arrivals at SS
     - 342 to 625 ps (sign-off, extracted)
     - 394.5 to 433.8 ps (placement parasitics)
   * - hold after the tree (margin 20 ps)
     - 2,635 endpoints, stopped with RSZ-0064
     - 2,814 endpoints, all repaired with 3,087 buffers
   * - setup after the tree
     - not recorded
     - -55.7 ps, repaired to +1.5 ps
   * - global route overflow
     - 0
     - 0
   * - setup at global route, before and after repair
     - not recorded
     - -73.4 ps (132 endpoints, ``u_tracker/queue_match[23]``), +0.09 ps
   * - hold at global route (margin 20 ps)
     - 558 buffers
     - 260 endpoints, 212 buffers, +20.0 ps

The worst setup path after global route is still the one that missed by 50 ps at sign-off, from the snoop ingress
to the tracker's queue compare, repaired to zero only. The top's setup repair now aims 15 ps past zero
(SETUP_SLACK_MARGIN), and slew and load are repaired with margins of 25 and 20% (89 slew misses in top route 1).
The next whole run builds the top with these scripts on the final bank views.
