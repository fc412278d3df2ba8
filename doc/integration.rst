Integration notes
=================

``linosa_rmp`` is delivered as a hard block for ASAP7 with GDS, LEF, Liberty for the slow, typical and fast corners,
the final netlist, SPEF and SDC for each mode. It contains four instances of the hardened partition ``rmp_bank``,
which is delivered with the same views.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz in functional use and in MBIST, and at 100 MHz in scan shift. ``tck`` runs at up to 50 MHz
and has no phase relation to ``clk``. ``rst_n`` and ``trst_n`` may assert at any time. ``rst_n`` must stay low for at
least two ``clk`` cycles. After ``rst_n`` rises, the block raises its ingress readies within 270 cycles, once every
bank has cleared its tag words. ``trst_n`` touches only the TAP, and it can be tied low in functional use.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - outside delay, input and output
   * - ``req``, ``rsp``
     - south
     - 650 ps
   * - ``ntc``, ``snp``
     - north
     - 450 ps
   * - ``erd``, ``erc``
     - east
     - 450 ps
   * - ``tms``, ``tdi``, ``tdo``
     - west
     - 25% of the ``tck`` period
   * - ``scan_*`` and every port in scan shift
     - west
     - 30% of the shift period

Delays count from the mean arrival of ``clk`` at the block's port registers. Ports are timed with a
``BUFx2_ASAP7_75t_L`` driver and a 10 fF load. Ingress ports go straight into flops. The egress ``ready`` inputs
(``rsp_ready``, ``erd_ready``, ``erc_ready``) drive the hold mux of their output register in the same cycle, so they
are the only inputs with logic behind them.

Traffic rules
-------------

The home agent must keep ``txn_id`` unique among its live transactions and send exactly one snoop outcome for each
early read that a response reports, after it has taken that response. It may reuse a ``txn_id`` as soon as the
outcome is sent: the block then answers busy for that ``txn_id`` until the cancel has been taken on ``erc``. The
memory controller matches a cancel to an early read by ``txn_id`` alone. The full rules are in the interface
document (doc/interface.rst).

Test
----

Scan uses 16 chains from ``scan_in[i]`` to ``scan_out[i]``, with ``scan_mode`` high and ``scan_en`` high to shift.
Every chain runs through a segment of top flops, a lockup latch and one chain of a bank. MBIST is started and read
through the TAP as the interface document describes. The per-macro fail map is given there.

Power
-----

The block takes VDD and VSS from bumps on a 50 um pitch over M9, on a mesh of 2-um M8 and M9 straps, VDD and VSS
alternating 3.125 um apart. The static
drop budget is 2.0% for the top and 0.4% for each bank.
