Linosa-RMP integration
======================

``linosa_rmp`` is delivered to chip integration as a hard block for ASAP7, 306.504 x 265.140 um, with one clock
domain on ``clk`` at 1.0 GHz and a TAP domain on ``tck``. It contains four instances of the hardened partition
``rmp_bank`` (124.848 x 114.480 um) and two register-file macros. The top places the banks in a 2 x 2 array with
``u_bank1`` and ``u_bank3`` mirrored (MY), so that every bank's pin edge faces the centre channel. Both levels are
handed over with their own views, and the bank's views are those the top was built and timed with.

The figures below come from the fifth whole sign-off run (signoff 5, runs/2026-12-21-signoff-5.rst), made from a
clean checkout of commit 8312f2a, in which both levels are signed off (``SIGNOFF PASS``) and the project's own
scripts, flat timing across both levels among them, pass. This is release 1.1. Figures that change from run to run
are given in tables, each of which names its run.

Hand-off views
--------------

``make handoff`` writes the views of each level to ``build/handoff/<level>/``. The Liberty views are written from
the routed database and its extraction with propagated clocks, one corner a session, with no driving cell on the
clock and no port constraint. The slow, typical and fast corners are 0.63 V at 100 C, 0.70 V at 25 C and 0.77 V at
0 C. The kit has one set of extraction rules, so one extraction stands for every corner.

.. list-table:: Views of each level
   :header-rows: 1

   * - view
     - file
     - corner or mode
     - written by
   * - layout
     - ``<level>.gds``
     - all
     - the closure ECO stage on the routed level (``make bank-eco`` for the bank, flow/common/eco.tcl; ``make top-eco``
       for the top, which adds a second round, flow/common/eco_round.tcl, and whose GDS merges the bank's)
   * - netlist
     - ``<level>.v``
     - all
     - the ECO stage, without physical-only cells
   * - parasitics
     - ``<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - one OpenRCX extraction, copied once per corner
     - the ECO stage
   * - abstract
     - ``<level>.lef``
     - all
     - ``make bank-views`` (flow/bank/views.tcl), ``make top-views`` (flow/top/views.tcl), with
       ``write_abstract_lef -bloat_occupied_layers``
   * - timing model
     - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - slow, typical, fast
     - the same steps, with ``write_timing_model``; ``make handoff`` turns the supply pins into ``pg_pin`` groups
       under a ``voltage_map`` (scripts/liberty_pg_pins.py), as the view lists them as plain inputs
   * - constraints
     - ``<level>_func.sdc``, ``_mbist.sdc``, ``_shift.sdc``
     - modes ``func``, ``mbist``, ``shift``
     - copied from flow/constraints/
   * - register clock arrival, bank only
     - ``rmp_bank_slow_insertion.txt``, ``_typical_insertion.txt``, ``_fast_insertion.txt``
     - slow, typical, fast
     - ``make bank-views`` (flow/bank/views.tcl): the mean, least and greatest clock arrival of the bank's registers
       from ``clk``, midway between early and late, macros left out; the top balances its tree against the slow one
   * - pin order, bank only
     - ``pin_order.txt``
     - all
     - flow/common/floorplan.py during ``make bank-floorplan``
   * - scan chain lists
     - ``scan_chains.txt``
     - ``shift``
     - flow/common/scan_stitch.tcl at global placement (see Linosa-RMP test modes, section Scan chains)

The LEF and the three Liberty views of both levels from signoff 5 were read against their databases with
scripts/read_views.py, the top's with the bank's slow view and the kit's register-file views as macro views, and
agree with them (runs/2026-12-21-views-read.rst). Signoff 2 handed over fewer views: the bank came from its routed
database without the ECO stage, each level had one SPEF file (``<level>.spef``), and the top had no LEF and no
Liberty.

Every SDC sources ``sdc.tcl`` of the sign-off command, which provides ``at_mean_arrival``. That procedure measures the
clock arrival at the block's registers in the loaded design, so the SDCs can be read only with the database, or the
netlist and its parasitics, loaded and with the command installed. Elsewhere the port delays must be entered against the
insertion delays in `Clock at the ports`_.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz in functional use and in MBIST, and at 100 MHz in scan shift. ``tck`` runs at up to 50 MHz
and has no phase relation to ``clk``. The constraints use 30 ps of setup and 8 ps of hold uncertainty on both clocks,
5% derate on cells and nets and 10% on the SRAM and register-file macros.

``rst_n`` asserts asynchronously and may assert at any time. It must stay low for at least two ``clk`` cycles. After
it rises, ``req_ready``, ``ntc_ready`` and ``snp_ready`` rise at the 261st rising edge of ``clk`` after the one that
samples ``rst_n`` high (Linosa-RMP interface, section Reset), within the 270 cycles that integration allows.
``trst_n`` resets only the TAP, and while it is low ``rst_n`` also clears the MBIST result. It can be tied low in
functional use. It must be released while ``tck`` is low.
Both resets are bounded to 1.0 ns from the pin to their synchronizer or TAP flops, with no hold check. Inside the
block, the banks' ``rst_n`` and ``bist_rst_n`` are synchronous and active low. They leave registers of the top and are
timed as data.

Port timing
-----------

Port budgets are external delays, as ``set_input_delay`` and ``set_output_delay``, counted from the mean arrival of
the clock at the block's registers. Every port is timed with a ``BUFx2_ASAP7_75t_L`` driver and a 10 fF load, and
every minimum delay is 0 ps.

.. list-table:: Port budgets of ``linosa_rmp``, maximum delay outside the block
   :header-rows: 1

   * - ports
     - edge, layer
     - ``func``, ``mbist``
     - ``shift``
   * - ``req_valid``, ``req_data``, ``rsp_ready`` in, ``req_ready``, ``rsp_valid``, ``rsp_data`` out
     - south, M5
     - 650 ps
     - 3.0 ns
   * - ``ntc_valid``, ``ntc_data``, ``snp_valid``, ``snp_data`` in, ``ntc_ready``, ``snp_ready`` out
     - north, M5
     - 450 ps
     - 3.0 ns
   * - ``erd_ready``, ``erc_ready`` in, ``erd_valid``, ``erd_data``, ``erc_valid``, ``erc_data`` out
     - east, M4
     - 450 ps
     - 3.0 ns
   * - ``scan_in``, ``scan_out``
     - west, M4
     - 300 ps
     - 3.0 ns
   * - ``tms``, ``tdi``, ``tdo``, against ``tck``
     - west, M4
     - 5.0 ns
     - 6.0 ns
   * - ``clk``, ``rst_n``
     - south, M5
     - clock, reset
     - clock, reset
   * - ``tck``, ``trst_n``, ``scan_en``, ``scan_mode``
     - west, M4
     - clock, reset, constant 0
     - clock, reset, constant 1

Ingress ports go straight into flops, and readies and egress outputs leave flops. The egress readies (``rsp_ready``,
``erd_ready``, ``erc_ready``) drive the hold mux of their output register in the same cycle, so they are the only
inputs with logic behind them. ``scan_en`` and ``scan_mode`` are constants in every mode and must change only while
``clk`` is stopped.

The bank's budgets follow from the top's paths (Linosa-RMP specification, section Timing budgets). Its inputs come
from the router's cycle-1 logic, and its lookup result feeds the tracker's cycle-4 decision.

.. list-table:: Port budgets of ``rmp_bank``, maximum delay outside the partition
   :header-rows: 1

   * - ports
     - ``func``, ``mbist``
     - ``shift``
   * - ``rst_n``, ``bist_rst_n``, ``lkp_*``, ``ntc_*`` and ``bist_*`` inputs, ``scan_in``
     - 600 ps
     - 3.0 ns
   * - ``lkp_result_valid``, ``lkp_hit``, ``lkp_cached``
     - 750 ps
     - 3.0 ns
   * - ``ntc_credit``, ``init_done``, ``bist_fail``, ``scan_out``
     - 600 ps
     - 3.0 ns
   * - ``scan_en``, ``scan_mode``
     - constant 0
     - constant 1

Every functional input of the bank is registered at the boundary, and every output leaves a register. In the slow
Liberty view of signoffs 4 and 5 (the same file) the inputs need -79.8 to 1,010.9 ps of setup and 72.6 to 164.4 ps of hold, rise or fall,
and the outputs follow ``clk`` by 314.1 to 428.8 ps at the smallest load. The largest setup and hold belong to
``scan_en``, which fans out to every scan flop. It is a constant in every mode. ``scan_mode`` has no arc,
because no cell reads it.

Clock at the ports
------------------

The top's clock tree balances its own registers against the banks' registers. A bank counts from its ``clk`` pin
plus the mean clock arrival of its registers from that pin, midway between early and late, which the bank's view
step writes beside each view (``rmp_bank_<corner>_insertion.txt``). Chip integration
must balance the block's ``clk`` pin in the same way, with the mean register arrival below as the block's insertion
delay. The sign-off figures include the ``BUFx2_ASAP7_75t_L`` driver on the clock pin and are the mean of early and
late arrival. The Liberty figures are taken from the pin with no driver and no derate.

.. list-table:: Clock at the ports, signoff 5 (runs/2026-12-21-signoff-5.rst)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - ``rmp_bank``, mean arrival of ``clk`` at the registers (sign-off)
     - 250.4 ps
     - 187.7 ps
     - 152.2 ps
   * - ``rmp_bank``, port-register skew, 126 registers (sign-off, bar 50 ps)
     - 10.3 ps
     - 9.3 ps
     - 8.6 ps
   * - ``rmp_bank``, mean clock arrival of the registers from ``clk``, no driver and no derate
       (``rmp_bank_<corner>_insertion.txt``)
     - 210.4 ps
     - 161.8 ps
     - 134.6 ps
   * - ``rmp_bank``, minimum and maximum clock tree path, rising (Liberty)
     - 156.5, 229.0 ps
     - 123.4, 177.2 ps
     - 105.3, 148.3 ps
   * - ``linosa_rmp``, mean arrival of ``clk`` at the registers (sign-off)
     - 384.9 ps
     - 302.1 ps
     - 253.9 ps
   * - ``linosa_rmp``, port-register skew on ``clk``, 383 registers (sign-off, bar 50 ps)
     - 43.4 ps
     - 18.2 ps
     - 17.3 ps
   * - ``linosa_rmp``, mean arrival of ``tck`` at the registers (sign-off)
     - 73.5 ps
     - 55.7 ps
     - 45.6 ps
   * - ``linosa_rmp``, port-register skew on ``tck``, 22 registers (sign-off, bar 1.0 ns)
     - 12.0 ps
     - 6.6 ps
     - 4.3 ps

The worst clock slew at TT is 37.0 ps in the bank and 36.3 ps at the top, with no clock pin over the bar of 60 ps.

The sign-off run of the top counts the mean arrival over the top's own registers, with each bank as its timing view.
In the project's flat timing, which reads both netlists, the mean takes in the banks' registers as well: at SS the
banks' flops arrive at a mean of 408.8 ps and the top's at 384.7 ps, so the mean over both is 403.2 ps, 18.3 ps after
the top's own. The top's tree is balanced to the banks' registers in the clock tree step, on placement parasitics;
after routing the top's long clock wires are faster than that estimate, which leaves the 24 ps. Counted from the
later mean, every input budget still passes (the least, ``rsp_ready``, by 9.69 ps in signoff 5). Chip integration
should take 384.9 ps at SS as the block's insertion delay, the figure that the block is signed off against.

The bank's minimum clock tree path is set by its five SRAM clock pins, which are clocked one buffer stage ahead of the
registers, so the view's clock tree paths are no measure of the bank's register arrival; the file beside the views
gives it. The top's Liberty views of signoff 5 give a clock tree path of 230.2 ps (minimum) and 424.5 ps (maximum) at
SS, and at TT and FF a minimum above the maximum (184.3 and 152.2 ps, 157.2 and 130.1 ps). The top's Liberty view is
therefore no measure of its insertion delay; use the sign-off figures above (runs/2026-12-21-views-read.rst).

Physical
--------

The bank routes signals on M2 to M6 and carries its grid on M1, M2, M5 and M6. The top routes signals on M2 to M7
and carries power alone on M8 and M9.

All 132 signal pins of the bank are on its east edge on M4, 0.240 um deep and 0.024 um wide, at a pitch of 0.576 um
in groups 2.16 um apart, from south to north lookup, MBIST, clock, reset, scan and notice (``pin_order.txt``). The
bank's LEF obstructs M1 to M6 and the threshold-voltage layers over one rectangle, from (1.296, 0.181) to
(124.848, 112.343) um in the bank's own coordinates. The rectangle reaches the east edge and covers the pin shapes on
M4, and the top's router of signoff 5 reached every pin with no violation. A strip of 1.296 um on the west edge,
2.137 um on the north edge and 0.181 um on the south edge is left free on every layer. M7 to M9 are free over the
banks. The wiring of signoff 2 was read against the banks' obstructions: no signal crossed a bank, and the top ran only
its M7 supply pairs over them (runs/2026-12-21-views-read.rst). The wiring of signoffs 4 and 5 was not read so.

The top's pins lie on all four edges, on M5 to the south and north and on M4 to the east and west. Its M8 and M9
mesh covers the whole die, so the chip can route nothing over the block.

Power
-----

The supply is VDD and VSS at 0.7 V nominal, with no power domains. The bank's supply pins are 21 horizontal M6 straps
on each net, 0.288 um wide and 122.256 um long, at a pitch of 5.4 um, each VSS strap 0.384 um below its VDD strap.
The top joins them with M7 pairs every 2.7 um. The top's supply pins are 49 vertical M9 straps on each net, 2.0 um
wide and the full height of the die, VDD and VSS alternating 3.125 um apart. Bumps on a 50 um pitch, VDD and VSS in a
checkerboard, land on the M9 straps.

The specification's drop limit is 3% per rail at 1.25 times the workload's power, which is 2.4% at the workload's own
power. The drops of the two levels add, so the limit is shared as 2.0% for the top and 0.4% for a bank (Linosa-RMP
specification, section Power). The sign-off analysis is static at TT on the workload's power, with the top fed at
seven points along each M9 strap of every bump and the bank fed at its M6 pins.

.. list-table:: Static drop, signoff 5 (runs/2026-12-21-signoff-5.rst)
   :header-rows: 1

   * - level
     - share
     - power
     - VDD
     - VSS
     - worst place
   * - ``rmp_bank``
     - 0.4%
     - 28.4 mW
     - 0.220%
     - 0.190%
     - register clock buffers ``clkbuf_2_1__f_clk_regs`` (VDD) and ``clkbuf_2_3__f_clk_regs`` (VSS)
   * - ``linosa_rmp``
     - 2.0%
     - 144.8 mW with the four banks
     - 1.865%
     - 1.813%
     - ``u_payload/u_macro`` on the east edge
   * - sum of the worst drops
     - 2.4%
     -
     - 2.085%
     - 2.003%
     -

Test
----

Scan uses 16 chains from ``scan_in[i]`` to ``scan_out[i]``, shifted at 100 MHz with ``scan_en`` and ``scan_mode``
high and ``trst_n`` low. Every chain runs through a segment of top flops, a lockup latch and one chain of a bank.
Memory BIST is started and read back through the TAP. The procedures, chain lists, TAP instructions and the fail map
are given in Linosa-RMP test modes.

In functional use ``scan_en`` and ``scan_mode`` must be tied low. ``trst_n`` can be tied low, and ``tck``, ``tms``
and ``tdi`` are then ignored. ``tdo`` is driven low outside Shift-IR and Shift-DR, because the block has no
three-state output.

Traffic rules
-------------

The home agent must keep ``txn_id`` unique among its live transactions and send exactly one snoop outcome for each
early read that a response reports, after it has taken that response. After a cancel outcome it may reuse the
``txn_id`` from the cycle in which the outcome is transferred, and after a merge once the merged read's data has
returned. The block answers busy for a cancelled ``txn_id`` until the cancel has been taken on ``erc``. The
memory controller matches a cancel to an early read by ``txn_id`` alone. The full rules are in Linosa-RMP interface.

Estimates and limitations
-------------------------

The SRAM and register-file macros are ASAP7's abstract macros, with typical-only timing, a LEF and no layout.

- Setup and hold at SS and FF on every path to or from a macro rest on the typical tables with a 10% derate and are
  estimates. The bank's Liberty views are not affected, because every bank port is registered.
- Workload power and static drop rest on the macros' Liberty power and the specification's figures for them, and
  are estimates.
- The GDS holds no layout for the 22 macros. DRC sees their LEF pins only, and LVS traces metal to the cells' pins
  without device extraction, because ASAP7 has no LVS deck.
- One extraction serves every corner, so the SS and FF timing uses nominal wire parasitics.
- ``write_timing_model`` declares ``VDD`` and ``VSS`` as signal inputs; ``make handoff`` rewrites them as ``pg_pin``
  groups (scripts/liberty_pg_pins.py). The netlists carry no supply connections. The ``area`` of a Liberty view is
  the cell area (7,434.5 um2 for the bank), not the footprint of its LEF.
