Top placement, first runs
=========================

``make top-place`` with the bank's placed views (LEF and Liberty written one corner a session from the placed bank
database), four threads.

The first placement of the real top missed setup at SS by 110 ps in func (TNS -194 ps) before repair. The paths were:

.. list-table::
   :header-rows: 1

   * - path
     - slack
     - cause
     - fix
   * - ``u_mbist`` hold register to ``req_ready`` and ``rsp_valid``
     - -9.5 ps, -98 ps with the controller in the west strip
     - the MBIST hold gated every port combinationally, across the die
     - the port gate takes the registered functional reset, which resets the logic behind each port in the same cycle
   * - tracker ``erd`` head entry to ``live_count`` and the cancel queue
     - -23 ps
     - a 4:1 mux, a 32-way decode and an adder from the stock adder map, about 20 levels
     - the head entry is decoded a cycle early and registered; no adder map at the top
   * - ``func_rst_n`` to the port gates on three edges
     - -110 ps before repair
     - one register and AND gate for every channel
     - repaired by buffering; a register per channel is the next step if it comes back

After the RTL changes and repair: setup WNS +1.6 ps in func and mbist and +517 ps in shift at SS, TNS 0. The die is
306.5 x 265.1 um (plan 280 x 245) with channels of 9.99 um, because the bank came out at 125.7 x 114.5 um and the top
has more cells than planned. ``signoff --early`` on the placed database gave SIGNOFF PARTIAL.

This run had no scan flops at the top, and the MBIST controller was left to the placer.
