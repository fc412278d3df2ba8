Bank placement, first run on the RTL
====================================

``make bank-place`` on the full bank RTL: synthesis, the generated floorplan (outline from the synthesized area at
54%), the scan swap, the power grid, timing-driven global placement, detailed placement and the post-placement
repair. Six threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - cells at synthesis / placed
     - 19,985 / 19,255 (3,660 scan flops, 18 clock gates)
   * - SLVT share
     - 14.9%
   * - die / core
     - 124.85 x 114.48 um / 122.26 x 110.16 um
   * - utilization as placed
     - 54.2%
   * - setup WNS at SS, func / mbist / shift
     - +68.6 ps / +68.6 ps / +6,734 ps, TNS 0
   * - hold WNS at FF, ideal clock
     - +0.78 ps

The worst func path is the ``lkp_hit`` output: register, inverter and port buffer in 151 ps against the 220 ps that
the 750 ps outside budget leaves. The worst internal path is the tag SRAM read (240 ps with the 10% derate) through
the tag compare into the engine's merge register, at +140 ps.

Findings
--------

The placed-design gate (``make bank-check-placed``) then found 2,426 supply pins on no net: the port and repair
buffers added after the power grid. The flow now runs ``global_connect`` before it writes the placed database, and
the gate passes.

Not checked in this run: clock tree, hold with a propagated clock, routing. The SRAM views are typical only, so
figures that involve them are estimates.
