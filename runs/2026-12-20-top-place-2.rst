Top placement with scan flops and the test logic in the west strip
==================================================================

The second top run (``make top-place``, four threads) swapped the top's flops for ``SDFHx1`` after the floorplan,
leaving the TAP and the reset synchronizer out of the chains, and fenced the MBIST controller with the TAP in the west
strip as the plan places it. The earlier RTL change (port gates from the registered functional reset) made the fence
affordable: the controller's hold register no longer reaches the ports.

::

    [INFO FLW-0003] scan flops swapped in: 4404, flops kept out of the chains: 2

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS at SS
     - hold WNS at FF, ideal clock
   * - func
     - +1.02 ps
     - +0.54 ps
   * - mbist
     - +1.02 ps
     - +0.54 ps
   * - shift
     - +512 ps
     - +0.54 ps

TNS is 0 in every mode. Compared with the first run (+1.6 ps without scan flops and with the controller placed
freely), the scan swap and the fence cost 0.6 ps. ``make top-early`` on the repaired database gave SIGNOFF PARTIAL:
lock, placement (taps), constrained, exceptions and sdc pass in every mode and corner.

The bank views used here come from the placed bank with estimated parasitics and typical-only SRAM views, so these
figures are estimates. Clock trees, routing and hold with propagated clocks are not done yet.
