Repair cells of release 1.1: causes, and trials at the clock tree
=================================================================

Release 1.1 (signoff 5, commit 8312f2a) placed 111,630 cells against the plan's 105,000, with 5,974 hold buffers
(3,486 at the top, 622 in each bank) and 6,146 slew and load repair cells. This record gives the causes found in
signoff 5's databases and the trials that decided the changes of release 1.2. Every trial below ran the clock tree
step (ORFS ``do-4_1_cts do-4_cts``) of one level, three to six threads, on a copy of signoff 5's placement
(``3_place.odb``) with the bank's views of signoff 5, and was judged by its hold repair (RSZ-0046, RSZ-0032) and by
the cells by class (scripts/cell_classes.py). Probes read signoff 5's final databases with the sign-off extraction
(``build/signoff/<level>/parasitics``) in OpenROAD sessions of one corner each. None of these trials was routed.

Hold estimate error by kind of endpoint
---------------------------------------

Hold slack at FF on signoff 5's final databases, once with the placement estimate that the clock tree step repairs
against and once with the extraction, for every register data pin and macro input. The difference is the
estimate's error (positive: the estimate reads more slack than the extraction).

.. list-table::
   :header-rows: 1

   * - level, endpoints
     - count
     - median
     - 90%
     - 99%
     - largest
   * - top, flop scan inputs (scan hops)
     - 4,403
     - +0.13
     - +1.41
     - +5.55
     - +40.72
   * - top, other register inputs
     - 4,468
     - -0.05
     - +0.83
     - +8.08
     - +38.29
   * - top, register file inputs
     - 158
     - -0.73
     - +3.92
     - +9.63
     - +10.64
   * - top, bank MBIST inputs
     - 52
     - +17.71
     - +26.08
     - +36.38
     - +36.38
   * - top, bank lookup and notice inputs
     - 368
     - -0.05
     - +10.17
     - +19.63
     - +23.37
   * - bank, flop scan inputs
     - 3,660
     - -0.19
     - +0.94
     - +4.30
     - +8.80
   * - bank, other register and SRAM inputs
     - 4,093
     - -0.74
     - +0.30
     - +4.11
     - +12.63

The top's hold margin of 20 ps was set for the long nets into the banks, but applied to every endpoint. A scan hop
has about 26 to 30 ps of clock-to-output at FF (SDFHx1, 26.8 ps at the lightest load and sharpest clock in the kit's
FF table), against 8 ps of uncertainty, about 5 ps of hold time and the margin, so at 20 ps nearly every hop took a
buffer whatever its skew. Commit 48329fb set the margins to the estimate's error at 99% of the ordinary endpoints:
8 ps at the top and 6 ps in the bank. The ECO stage repairs the rest against the extraction, where the error is nil, to its own
5-ps margin, which also keeps the 4 to 6 ps that a bank loses inside the top's flat timing.

Bank boundary
-------------

In signoff 5 the bank's boundary took 403 hold buffers for 114 endpoints. The input budgets gave every input a
minimum delay of 0 ps from the reference register (the register nearest the mean clock arrival, taken at its early
arrival), while a boundary register is captured at its late arrival: on ``lkp_tag[3]`` at FF the reference is
clocked at 140.1 ps and ``lookup_tag[3]`` at 160.7 ps, and with 8 ps of uncertainty and 5.1 ps of hold time each
input needed about 45 ps. The top's earliest change at each bank input, read at FF in signoff 5's top with the
extraction, relative to the bank registers' mean clock arrival (the bank pin's mean arrival plus 134.6 ps):

.. list-table::
   :header-rows: 1

   * - bank inputs
     - earliest arrival after the bank registers' mean (ps)
   * - ``ntc_tag``, ``ntc_index``, ``lkp_tag``, ``ntc_set``
     - +21.4 to +22.6
   * - ``ntc_fill``, ``ntc_valid``, ``bist_rst_n``, ``lkp_set``, ``lkp_index``
     - +33.2 to +52.0
   * - ``rst_n``, ``lkp_valid`` and the other MBIST inputs
     - +73.4 and more
   * - ``scan_in``
     - +504.0 (behind the top's lockup latches, which open at the falling edge)

The earliest of them leave ``u_req_ingress/head_data`` flops clocked 48 ps ahead of the bank registers' mean (early
arrival), with about 28 ps of clock-to-output and 41 ps through the router's fanout to four banks. The bank's
minimum input delay was set to 10 ps on every input but ``scan_in``, which keeps 11 ps for a new layout, and to half
a period less 100 ps on ``scan_in``, for the trial run of release 1.2. At the clock tree of signoff 5's placement that
took the boundary's hold buffers from 336 to 221 (none on ``scan_in``, which had 17). The trial run's sign-off of the
bank then failed two checks:

- ``sdc``: the configuration's port budget (signoff/rmp_bank.toml, ``input_ns = [0.0, 0.6]``) holds the SDC's minimum
  input delay to at most 0 ps. A budget above 0 changes the specification's port entry, and that was not done here.
- ``electrical`` (``port_buffers``): ``scan_in[0]`` to ``scan_in[3]`` met a flop with no buffer between. Their hold
  buffers had been their only buffer; the chain stitch adds a port buffer at ``scan_out`` but none at ``scan_in``.

The release keeps the 10-ps minimum on every input but ``scan_in``, with the port entry of the sign-off configuration
raised to match (``input_ns = [0.01, 0.6]`` in the functional and MBIST modes, ``input_pct = [0.1, 30]`` in shift),
and ``scan_in`` keeps 0 ps and its hold buffers.

Clock estimate at the top
-------------------------

The top's bands and banks, mean clock arrival at SS (midway between early and late) on signoff 5's final top,
estimated and extracted. The clock tree step estimated clock wires with ``set_wire_rc -clock -layer M5``.

.. list-table::
   :header-rows: 1

   * - group
     - extraction
     - M5 layer estimate
     - M5 resistance, correlated clock capacitance (0.1445 fF/um)
   * - east band (3,500 registers)
     - 378.2
     - 406.9
     - 377.2
   * - column bands 0, 1, 3
     - 412.4, 409.9, 412.9
     - 428.0, 423.7, 421.1
     - 410.0, 405.8, 401.7
   * - north bands 0, 1
     - 411.6, 411.9
     - 428.3, 431.3
     - 406.4, 407.0
   * - row bands east 0, 1, 2
     - 385.2, 392.1, 395.6
     - 412.8, 413.5, 418.6
     - 392.3, 393.7, 397.2
   * - south bands 0, 1
     - 412.2, 426.3
     - 418.4, 433.1
     - 409.1, 424.0
   * - west band
     - 388.8
     - 420.7
     - 400.3
   * - bank clock pins 0 to 3
     - 187.6, 187.0, 198.5, 197.8
     - 201.5, 200.7, 206.2, 205.4
     - 187.1, 186.3, 191.5, 190.7

The M5 layer estimate put every band 6 to 32 ps later than the extraction, and the long trunk's bands most, so the
balance on it left the top's registers 24 ps ahead of the banks' once routed. The estimate from global routing
(``global_route`` then ``estimate_parasitics -global_routing`` on the same database) read the same as the M5 layer
estimate within 3 ps on every band (east 409.5 ps), so a balance after global routing would not have helped. With
the correlated capacitance, the bands come within 12 ps of the extraction (most within 5 ps) and the bank pins
within 8 ps. Commit bc62c87 estimated the top's clock wires so for the balance (flow/top/clock_bands.tcl at that
commit); the repairs after the tree still read the M5 layer's values, and signoff 6 failed on that mismatch, so the
third attempt (commit fa6a016) went back to the M5 layer estimate (runs/2026-12-22-signoff-6.rst). In the bank the
same change
made the estimate of the gated branches 2 to 15 ps early where the register tree's had been 13 to 15 ps late, so the
bank keeps the M5 layer estimate.

Trials at the clock tree
------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - level
     - hold endpoints
     - hold buffers
     - groups at SS after the balance (top)
   * - release 1.1 settings
     - bank
     - 287
     - 574
     -
   * - hold margin 6 ps
     - bank
     - 137
     - 358
     -
   * - hold margin 6 ps, new minimum input budgets
     - bank
     - 129
     - 243
     -
   * - release 1.1 settings
     - top
     - 2,888
     - 2,831
     - 406.0 to 425.1 ps
   * - hold margin 8 ps
     - top
     - 380
     - 473
     - as above
   * - hold margin 8 ps, correlated clock capacitance
     - top
     - 351
     - 428
     - 386.8 to 402.7 ps (anchor read once)
   * - the same, anchor read each round, whole buffers and a fine step
     - top
     -
     -
     - 380.2 to 391.7 ps

With a hold margin of 8 ps at the top and 6 ps in the bank, the hold buffers at the clock tree, by group: scan hops
145 at the top and 18 in the bank, top ports 269, the top's functional endpoints 59, the bank's boundary 336 and its
SRAMs 4. With the new budgets the bank's boundary took 221 (``lkp_tag`` 90, ``ntc_tag`` 40, none on ``scan_in``,
which had 17).

Tried and rejected
------------------

- Chains ordered by clock leaf after the tree: with the margins above only 145 of the top's scan hops and 18 of the
  bank's took a buffer at the clock tree, so the chains keep their placement order.
- Leaf buffers sized toward the latest leaf of each tree (a script that stepped each leaf buffer down from BUFx24
  toward BUFx2 while its registers were early): the bank's leaves went from 249.5 to 265.3 ps to 243.7 to 263.5 ps,
  and the top's column band 3 from 246.0 to 249.8 ps to 232.9 to 238.7 ps. At these light loads a smaller buffer
  is faster, and a smaller input lightens the parent, so the leaves moved earlier, not later. The script was removed.
- Sink clusters of 30 and 40 in the bank (CTS_CLUSTER_SIZE 30 and 40, diameters 60 and 80 um): the tree kept three
  levels above and below the clock gates, and hold buffers rose to 388 and 362 (243 with the stock settings).
- One buffer ahead of each early leaf of a band, its strength chosen for the leaf's lead, tried on all early leaves
  at once (a trial of the clock tree step on the placement of the trial run of release 1.2): all 104 early leaves of
  the east band took one, and the band's leaves ended 393.1 to 419.3 ps where the latest had been at 401.7 ps. An
  inserted buffer lightens its parent, which moves every sibling, so the delays read with all leaves at one strength
  did not hold once the strengths were mixed. The step was removed.
- A list of six buffer strengths for the tree builder (``-buf_list`` BUFx4f to BUFx24): it still characterized
  and built with BUFx24 alone, and both levels' trees and hold repair came out as without the list.
- Slew and load margins lowered: against the extraction of signoff 5, the placement estimate read the slew of the
  pins above 160 ps at SS 1.12 times low at the median and 1.83 times low at 99% of them in the bank (9,684 pins),
  and 1.09 and 1.52 times low at the top (9,616 pins). The 25% slew margin does not exceed the estimate's error, so
  it stays, and the load margin of 20% with it.

Clock trim on the routed top
----------------------------

The bands' arrivals move once routed, so a trim by sizing was tried in the ECO stage of signoff 5's routed top
(flow/top/clock_trim.tcl, the stage run by hand on four threads on signoff 5's ``6_final.odb``): each band's tap and
delay buffers and each bank row's buffers are sized, one step at a time, toward the mean clock arrival of all the
registers of both levels, on the extraction. Sizing changes no connection, so the extraction stays valid; a buffer
put into a net was tried first and dropped, since the net then loses its extracted wire (the east tap's input read
15 ps early). At these loads a smaller buffer is faster, so sizing can only bring late groups forward.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff 5
     - the same top with the trim in its ECO stage
   * - groups' mean arrival at SS, extracted
     - 378.1 to 426.3 ps
     - 378.1 to 402.6 ps (the south, north and column bands and the north bank row brought forward; the east,
       west and row bands early and left)
   * - registers' clock latency spread at SS (as the design check counts it)
     - 121.6 ps
     - 96.4 ps
   * - setup at SS / hold at FF, the stage's own extraction
     - +15.33 / +3.26 ps (sign-off)
     - +18.2 / +15.2 ps
   * - cells changed, nets routed again, violations
     - 
     - 34 cells, 58 nets, 0 violations after the router's sixth pass; the stage took 41 minutes on four threads
