Bank clock tree with the budgets read again, to global route
============================================================

The second clock-tree trial on the bank added the first project hooks: ``set_wire_rc -clock -layer M5`` before the
tree (flow/bank/pre_cts.tcl), and ``SKIP_CTS_REPAIR_TIMING`` with flow/bank/post_cts.tcl, which sets
``clock_tree_built``, reads the SDC again so that ``at_mean_arrival`` gives the port budgets their reference pin, and
then repairs. Eight threads, from the placed database through global route. The SRAM clock pins were still on the
macro tree.

::

    [INFO RSZ-0046] Found 570 endpoints with hold violations.       (after the tree)
    [INFO RSZ-0032] Inserted 860 hold buffers.
    [INFO RSZ-0046] Found 66 endpoints with hold violations.        (after global route)
    [INFO RSZ-0032] Inserted 99 hold buffers.
    global route report_worst_slack   worst slack max 11.83
    global route report_tns           tns max 0.00
    Total          1410465        311514           22.09%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - item
     - stock trial
     - this run
   * - setup WNS at SS after global route
     - -237.7 ps
     - +11.8 ps
   * - setup TNS
     - -1,491 ps
     - 0
   * - global route overflow
     - 0
     - 0
   * - hold buffers
     - not counted
     - 959

Reading the budgets again after the tree removed every setup miss on the output ports. The cost moved to hold: 959
buffers, many of them on the SRAMs' data and address inputs, which need 50 ps of hold and whose clock pins sit on the
macro tree, clocked earlier than the registers that drive them. The gated branches of the pending-buffer entries
reach their flops about 150 ps after the source, against 350 ps for the latest register, so the tree's balance of
gated and free branches is the other item for the clock-tree stage. Hold was repaired with a 20 ps margin at the
flow's corners; it was not checked separately at FF in this run. Detailed routing was not run.
