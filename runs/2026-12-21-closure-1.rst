Closure 1: SRAM clock buffers, slew, hold margin, column clock band
===================================================================

This run took the misses of signoff 2 (runs/2026-12-21-signoff-2.rst) at their causes. It was made in the working
build of this session, not from a clean checkout. The bank was rebuilt from its signoff 2 placement, from the clock
tree on, so its placement predates the new slew and load margins, which the placement repair of a clean build will
also use. The top was rebuilt from synthesis on the new bank views, apart from its placement, which ran on the views
of signoff 2 while the bank was being routed. Threads: six for the bank to the tree, eight for its routing and ECO,
four for the top to placement and eight from the tree on.

Bank
----

SRAM clock buffers
~~~~~~~~~~~~~~~~~~

In signoff 2 the legalizer had put the buffers of bitmaps 0 and 2 at the same place, at the start of the first
row east of the tag macro's halo (62.856, 43.74), one above the other on a shared VSS rail 0.84 um from the nearest
M5 strap. There is no row beside their clock pins, which face the 4.3-um gaps between the SRAM columns, so the
buffers drive 44 um of wire either way. The rule in flow/common/post_cts.tcl now places each buffer by query: centred
under an M5 strap pair, on a row that exists at that point, with no other clock buffer on its own rows or the rows
beside them within a strap pitch, nearest to its pin. The buffers are FIRM, so later legalization keeps them::

    [INFO FLW-0115] clkbuf_sram_u_bitmap0_u_sram_clk at (63.288, 43.74) under the strap pair at 63.792
    [INFO FLW-0115] clkbuf_sram_u_bitmap1_u_sram_clk at (38.988, 90.72) under the strap pair at 39.492
    [INFO FLW-0115] clkbuf_sram_u_bitmap2_u_sram_clk at (63.288, 43.2) under the strap pair at 63.792
    [INFO FLW-0115] clkbuf_sram_u_bitmap3_u_sram_clk at (17.388, 90.72) under the strap pair at 17.892
    [INFO FLW-0115] clkbuf_sram_u_tag_u_sram_clk at (63.288, 85.59) under the strap pair at 63.792

Bitmaps 0 and 2 now sit two rows apart, on four rails of their own. A drop check of the rebuilt bank
(``signoff run --only ir``) read 0.184% on VDD and 0.197% on VSS, both now at clock tree buffers of the register
trunk, against 0.254% and 0.408% in signoff 2.

Slew
~~~~

All 34 pins over the 320 ps limit in signoff 2 were loads of one net, ``_09894_``: an INVx13 driving 70 inputs over
a 32 x 27 um box. Its load slew read 187 ps on placement wires, 293 ps on global-route wires and 363 ps extracted.
Over all pins above 150 ps, the extraction read the global-route slew up to 1.31 times higher at 1% of the pins,
and the flow had repaired slew with no margin. The bank now repairs slew and load with margins of 25% and 20%, as the
top does. The global-route repair then found 4 nets and buffered them.

The ECO stage then found 17 pins over the limit at FF and none at SS, on one net, at up to 0.327 ns. Its first
version read the extraction into the slow corner only, saw no miss and changed nothing, and the sign-off check of
that layout showed the 17 pins. With the extraction read into each corner, the ECO read the same 17 pins as sign-off
and buffered the net.

Hold margin
~~~~~~~~~~~

Against the extraction of signoff 2, the global-route estimate read hold slack at most 6.3 ps high at 1% of the
endpoints (13.6 ps at the worst one). The bank's hold margin is now 12 ps, that spread and about 5 ps that a bank
loses in the top's flat timing, in place of 20 ps. The top keeps 20 ps: its estimate read hold up to 17.7 ps high
at 1% of its endpoints, on the long nets into the banks' test inputs.

ECO stage
~~~~~~~~~

flow/bank/eco.tcl runs on the routed bank as a flow variant of its own (``make bank-eco``). It extracts the bank
with the platform's rules and the cut resistances of the platform's RC file, reads the result into each corner,
repairs slew and load with no margin and hold with 5 ps, and legalizes only new and resized cells. On the signoff 2
bank its extraction matched sign-off's (34 slew misses, +67.0 ps setup, +16.0 ps hold against 34, +67.0 and +16.9).
The flow's final report, netlist, extraction and GDS are then made from the ECO database, and the bank's views from
those.

Three versions of the stage ran on the rebuilt bank:

1. The first read the extraction into the slow corner only. It saw no miss and changed nothing, and a sign-off check
   of its database then showed 17 pins over the limit at FF, on one net, at up to 0.327 ns.
2. The second read the extraction into each corner, saw the same 17 pins, buffered the net and routed the whole bank
   again from its guides (1 h 40 min on eight threads, shared with the top's routing, ending with no violation). The
   bank's sign-off run of that database ended FAIL::

       FAIL  lvs          6 of 7 items passed, 190 s
               fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS: on M2 at 80.934 31.977 um, ...
       FAIL  drc          2 of 7 items passed, 563 s
               fail rule/V1.M2.EN.2: 8611 of 'enclosure of V1 by M2 on one side : 5nm' ...
       FAIL  routing      5 of 16 items passed, 611 s
               fail rules/Min_Area/M2: 6742 ...
       SIGNOFF FAIL rmp_bank (not signed off): 25 passed; failed: routing, drc, lvs

   The router had ended with no violation, and the stage had then extracted the database that it wrote. Extraction
   reorders each net's wires in the database it runs in, and that is the one step after the router that touched
   wires. The DEF of the first version's database, which had changed no cell, was already written in the reordered
   form, and the flow's own final report writes its database before it extracts. All other checks of that run passed, among them setup +45.4 ps at SS, hold +6.3 ps at FF,
   electrical with no pin over the slew limit, and the drop, 0.184% on VDD and 0.197% on VSS.
3. The third extracted in a session of its own, on a written database, and routed only the nets of new, resized or
   moved cells: their wires were cleared, and the other nets kept their wires and lost their guides. It stopped in
   the router's first iteration, 20 minutes in::

       [ERROR DRT-1231] Pin u_pub.g_entry\[15\].value_q\[6\]$_DFF_P_/SE does not have access point

   That pin is on the scan enable net, which the ECO had not touched. A trial of the same routing on the signoff 2
   bank, with the in-session extraction still in place, had diverged (443,376 and then 710,098 violations in the
   first iteration) and was stopped.
4. The committed stage extracts in a session of its own, as the third did, and routes as the second did: every
   signal wire is cleared and every net routed again from its guide. It was started on the rebuilt bank at the end of
   this session and had not finished when the session's records were written, so no sign-off run has read its
   output. The next whole run is the test of it.

The top has the same stage now (``make top-eco``, below), with the same code.

Top
---

The column band's registers run 230 um up the 10-um column channel, and its one tree had hung 33 of them on a leaf
110 um long. flow/top/clock_bands.tcl now cuts every band that is at most 20 um wide into segments of at most
60 um, each with a tap of its own::

    [INFO FLW-0152] clock band column cut into 4 segments over 229.2 um
    [INFO FLW-0152] clock band row_east cut into 2 segments over 102.3 um
    [INFO FLW-0152] clock band south cut into 2 segments over 62.9 um
    [INFO FLW-0152] clock band north cut into 3 segments over 121.4 um
    [INFO FLW-0147] bank insertion delay at SS, mean of its clock tree paths: 193.0 ps
    [INFO FLW-0149] clock delay buffers: 94

On global-route wires at TT, the worst register clock slew fell from 79.4 ps with 27 pins over 60 ps (signoff 2
layout) to 28.7 ps with none.

The row channel between the banks was 10.032 um in signoff 2, over the 10-um limit of the requirements, because
place_macro moves a bank onto its own grid. flow/top/floorplan.py now measures the channels after placing the banks,
narrows one over the limit and places them again, and stops if that fails. The rows are now 9.744 um apart and the
columns 9.990 um.

The top's SDCs held a ``set_false_path -hold`` from the two reset ports. The ports have no input delay, so it removed
no check, and it was taken out. The reason of the reset ``set_max_delay`` now says that ``trst_n`` reaches the TAP's
flops directly and is released while ``tck`` is low.

The top's floorplan script now writes the channel check into its log::

    channels 9.990 um between columns, 9.744 um between rows

It was seen to fail with the limit set to 9.5 um (``floorplan: channels of 9.828 and 9.456 um, limit 9.5 um``).

Sign-off
--------

Both whole runs (``make signoff-bank`` and ``make signoff-top``, with ``--record``) read the bank of the second ECO
version above, and the top that was built on that bank's views before the bank was routed again. The pending file
that each run read at its start held the rows whose checks were expected to stay open. Both ended FAIL::

    SIGNOFF FAIL rmp_bank (not signed off): 25 passed; failed: routing, drc, lvs
    SIGNOFF FAIL linosa_rmp (not signed off): 25 passed; failed: macros, drc, electrical; open: levels

.. list-table::
   :header-rows: 1

   * - figure
     - signoff 2
     - closure 1
   * - bank setup at SS / hold at FF, every mode
     - +67.0 / +16.9 ps
     - +45.4 / +6.3 ps
   * - bank static drop VDD / VSS (bar 0.4%)
     - 0.254% / 0.408%
     - 0.184% / 0.197%
   * - bank slew over 320 ps, SS / TT / FF
     - 34 / 28 / 34 pins
     - 0 / 0 / 0
   * - bank routing, DRC, LVS
     - clean
     - 11,653 router-rule markers, 9,717 DRC markers, three M2 segments missing from the GDS
   * - bank clock slew at TT, port-register skew at SS
     - 37.9 ps, 10 ps
     - 36.2 ps, 10 ps
   * - top setup / hold at SS, hold at FF, every mode
     - +8.9 / +2.0, +9.5 ps
     - +2.7 / +11.7, +13.4 ps
   * - top clock slew at TT (bar 60 ps)
     - 130.7 ps, 23 of 4,511 clock pins over
     - 28.0 ps, none over
   * - top port-register skew at SS / TT (bar 50 ps)
     - 29 / 18 ps
     - 34 / 13 ps
   * - top data slew over 320 ps at SS
     - 0
     - 3 pins, worst u_tap/place3648/A 0.345 ns
   * - top static drop (bar 2.0%)
     - 1.85%
     - 1.866%
   * - top DRC
     - clean
     - 6,880 markers, all inside the merged bank
   * - top exceptions, excepted endpoints
     - 26, 690
     - 23, 423
   * - placed cells, all levels
     - 116,446
     - 111,595
   * - hold buffers, all levels
     - 10,925
     - 5,986
   * - workload power, bank / top
     - 28.5 / 144.4 mW
     - 28.4 / 144.8 mW

The top's LEF check failed because the bank's LEF was written again after the second ECO version, and its implant
obstructions had changed with the new buffer. In a clean ``make signoff`` the top is built after the bank's last
ECO, so the LEF that it was made with is the bank's final one. Its DRC markers lie inside the merged bank. Its
routing, LVS and drop passed.

Flat timing across both levels (``make check-flat-timing``) passed, on the netlists and extractions of the two runs:
+2.91 ps setup at SS (``rsp_ready`` to ``u_rsp_queue/u_egress/port_data[9]``, a port path of the top) and +8.66 ps
hold at FF. The thin boundary path of signoff 2 (+1.9 ps, bank output to ``u_config``) is gone; the worst path out
of a bank is now +25.05 ps (``u_bank2/u_lookup.result_cached`` to ``u_tracker/sent_select[3]``). The design check
counted 111,595 cells, 10.5% of them SLVT, and passed.

The project's scripts on the closure 1 databases and netlists: the chain trace (16 chains of 1,190 and 1,191 flops,
each through one lockup latch and one bank chain) and the shift simulation (16 of 16 chains flushed) passed, and so
did the four-state simulation.

Not run in this session: ``make signoff`` from a clean checkout, a sign-off run on the output of the committed ECO
stage at either level, and the top's ECO stage, which had not finished when these records were written.
