Top to GDS and its first whole sign-off run
===========================================

The top was placed again with its 16 scan chains stitched after global placement, each through a top segment of
275 or 276 flops, a lockup latch and one bank chain of 915, and the tracker's three RTL rewrites synthesized in. The
clock tree, routing (M2 to M7, eight threads), filler cells and the GDS with the bank's layout merged followed
(ORFS steps of ``make top-final``), and then ``signoff run signoff/linosa_rmp.toml``. To start the top before the
bank's detailed routing ended, the tree was balanced against bank views written from the bank's global-route
database, with propagated clocks (insertion 122 to 212 ps at SS). The final bank views give 157 to 249 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - value
   * - placement and repair
     - setup / hold WNS, ideal clocks, func at SS / FF
     - +0.47 / +1.56 ps
   * - clock tree
     - hold endpoints, hold repair
     - 2,635, stopped with RSZ-0064 (unable to repair within margin)
   * - global route
     - overflow, hold buffers
     - 0, 558
   * - detailed route
     - violations at the end
     - 0
   * - sign-off
     - setup WNS at SS, hold WNS at FF
     - -50.0 ps (57 endpoints), -11.1 ps (52 endpoints)
   * - sign-off
     - clock latency at SS, skew, port-register skew
     - 404 ps, 218 ps, 112 ps (bar 50)
   * - sign-off
     - placed cells, utilization with the banks
     - 30,512, 77.7%
   * - sign-off
     - wire length
     - 248 mm

The clock tree is the first cause. The H-tree is built over the sink region, but the top's registers lie in a ring
of bands around the 2 x 2 bank array, with 3,460 of its 4,404 flops in the tracker's east band. Branch buffers that
fall on a bank are moved into the centre channel, so some of the tracker's leaves hang on 200 um branches::

    clkbuf_5_7__f_clk_regs   147.6 128.8   (centre channel)
    wire4217                 214.2 128.5   (added by the long-wire repair)
    clkbuf_leaf_184_clk_regs 271.3  44.8   (tracker)

Neighbouring tracker flops then differ by up to 130 ps at FF, and a scan link between two of them missed hold by
60 ps after three hold buffers (``u_tracker/entry_line[4][21]`` to ``[4][8]``). The repair kept adding buffers
elsewhere and ended with RSZ-0064. Obstruction-aware buffering (``-obstruction_aware``) and buffers every 50 um
(``-distance_between_buffers 50``) gave the same spread in probes (430 to 590 ps at SS, without derates). A tree of
the project's own, with a trunk buffer for each band and the tree builder run on each band's net, is the next step.

The same spread gives the port-register skew of 112 ps, and the setup miss of 50 ps from the snoop ingress to the
tracker's queue. The hold misses are at the mesh inputs, whose registers sit on the early branches.

Sign-off passed lock, design, bench, size, coverage, mutants, SDC, constraints, exceptions, placement, grid,
antenna, routing, DRC, corners and parasitics, and gate-level simulation of every run on both netlists. LVS (traced)
found three shorts, listed in signoff/pending with the other misses. Power, IR and levels could not run, because a
second run of the bank emptied its report folder while the top's run was reading it. Run again on their own
(``--only structure,crossings,power,ir,levels``), power gave 146 mW at the workload, 127 mW of it in the banks and
register files, and the static drop was 6.10% on VDD and 4.79% on VSS against 2.0%. The worst drop is at the two
register files on the east edge, which lie beyond the last column of bumps. Structure and crossings passed there
with the entries added after the first run (the unread request source and snoop bits, and the six crossings).

Not done: the top was not built again from the final bank views, and no ECO was run.
