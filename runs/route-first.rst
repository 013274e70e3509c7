First routing of every level
============================

Every level of both revisions went from placement through the clock tree,
timing repair at the slow and fast corners, global and detailed routing,
extraction and GDS. The slacks below are the flow's own final timing
(``9_final_timing.rpt``), setup at SS and hold at FF, with the SRAMs by
their typical views. Global routing ended without overflow everywhere, and
the router left no violation.

Partitions (route-1)
--------------------

The partitions' trees use LVT buffers with the clock wires estimated on M5
and skew bounded at 25 ps. The first slice tree hung the SRAM clock pins on
leaf nets, which gave 113 ps of leaf slew and clocked the SRAMs 85 ps after
the flops. Each SRAM clock pin now has its own copy of the nearest leaf
buffer. The first hub layout passed sign-off's slack check but left 48
ports that reached logic without a buffer, so every port that reaches logic
now gets a buffer of its own.

.. list-table::
   :header-rows: 1

   * - level
     - rev
     - setup WNS (ps)
     - hold WNS (ps)
     - utilization after routing
   * - gmc_slice
     - A
     - +14.8
     - +12.7
     - 65.4%
   * - gmc_dist
     - A
     - +5.8
     - +14.2
     - 67.8%
   * - gmc_slice
     - B
     - +10.7
     - +12.8
     - 70.7%
   * - gmc_dist
     - B
     - +19.5
     - +13.6
     - 73.1%

Sign-off's slack check on revision A read +19.8 ps setup and +13.2 ps hold
for the slice, +19.9 ps and +7.1 ps for the hub.

Top (route-top-1 and route-2)
-----------------------------

The top's tree balances its flops against the partitions' flops, using the
insertion delay of the partitions' timing views (about 240 ps at SS), so the
five root gates see the clock 255 to 372 ps before the top's mean. The
gates' enable logic (68 cells, 29 registers, with the port-valid wake copies)
is moved beside the gates at the tree stage.

.. list-table::
   :header-rows: 1

   * - top run
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - gating check setup / hold (ps)
   * - A, gates in a row, enables as placed, after repair
     - -52.3
     - -104
     - +6.6
     - -52 / +254
   * - A, tree without the partitions' insertion delay
     - -227
     - -386,000
     - -144
     - +86 / +68
   * - A, enables beside the gates, extracted
     - -10.8
     - -55
     - +10.3
     - +99 / +213
   * - A, setup margin 30 ps (route-top-1)
     - +55.8
     - 0
     - +5.2
     - +105.6 / +219.7
   * - B, same scripts (route-top-1)
     - +47.6
     - 0
     - +2.2
     - +93.1 / +248.3
   * - A, rebuilt on the slice's new outline (route-2)
     - -35.4
     - -2,298
     - +4.6
     - +110.4 / +252.9
   * - B, rebuilt on the slice's new outline (route-2)
     - +4.6
     - 0
     - +11.2
     - not read

Route-2 rebuilt the top from its floorplan after the slice grew to
139.86 um (commit 2376923), which moved every top pin and region. Its worst
paths are the ``rsp_data`` outputs fed from the hub's return registers, where
hold repair for the 0 ps minimum output delay left up to five hold buffers
(about 130 ps) in front of the 375 ps output budget. That miss stands in the
pending list until an ECO on the routed top trades the hold buffers for
slack.

Not run at the top: DRC, LVS, antenna, grid and IR drop, and flat timing.
