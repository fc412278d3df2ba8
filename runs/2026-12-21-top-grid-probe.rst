Top power grid: drop probes before the second top run
=====================================================

Top route 1 dropped 6.10% on VDD and 4.79% on VSS at 146 mW (limit 2.0%), with single 1.6-um M8 and M9 pairs every
25 um and M7 pairs every 10.8 um. The drop was spread over the whole die (7 to 20 mV in the west and centre, up to
43 mV at the register files on the east edge), so the upper straps as a whole were too thin, and not one corner.

The grids were compared on the floorplan databases, before placement, with OpenROAD's analyze_power_grid and the
layer resistances that sign-off uses, fed at the same points as sign-off (the feed-point file). The load is a model
of the workload, not its power: 28.5 mW on each bank (the bank's own figure at sign-off), 1 mW on each register
file and 30 mW spread evenly over the 6,497 tap cells for the top's own logic. The probe script is not part of the
flow; only sign-off's figure on the routed top counts.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
   * - top route 1 (M7 every 10.8 um, M8 and M9 1.6-um pairs every 25 um)
     - 6.47%
     - 4.37%
   * - M8 and M9 mesh, 2-um straps, VDD and VSS 3.125 um apart
     - 1.92%
     - 2.20%
   * - mesh, and M7 pairs every 5.4 um
     - 1.34%
     - 1.78%
   * - mesh, and M7 pairs every 2.7 um
     - 1.19%
     - 1.46%

The probe of the old grid is within 0.4 points of sign-off's figures on the routed top. With the mesh, the worst
nodes are the banks, where each bank's current enters the top's M7 straps over it: 11 to 13 mV against 3 to 8 mV
elsewhere. M7 carried under 1% of the top's signal demand at global route (3,818 of 439,143), so its straps were
made four times as dense. M8 and M9 take 2-um straps, the widest that the rule deck allows (M8.W.5, M9.W.5), 1.125 um
apart. The second top run uses the last grid.
