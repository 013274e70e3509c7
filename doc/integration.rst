Integration notes
=================

``gmc_top`` is delivered to the chip as a hard block in two revisions, which
share one RTL and one synthesized netlist. Revision B cedes the eastern 8% of
revision A's width over the full height, and is placed and routed again. Its
final netlist differs from revision A's only in cell sizes and buffers. The
frozen check of the sign-off command holds every level of revision B to
revision A's final layout, and passes at each of them in revision B's whole
runs (signoff-slice-b-final-2, signoff-hub-b-final-2, signoff-top-b-final-1).
The ports and their behaviour are specified in :doc:`interface`. These notes
give what the chip's top level needs to place, feed, clock, reset, time and
test the block.

The block is not signed off as a whole. The final layouts are the partitions
of commit 2d4b0bd (route-6 in the runs table) and the tops of commit 221fe66,
whose ECO stage keeps 15% clear of each slew and capacitance limit. Later
commits changed no layout. In whole sign-off runs on these layouts, the slice
and the hub of both revisions pass, and each top passes every check but the
IR check, which is open on its listed tool row only (Open items and
estimates). The figures below come from these runs:

* make-signoff-2, the release run of release 1.0: one ``make signoff`` on
  commit b2f63a2 in a clean checkout with a new build folder. Its four
  partition runs passed, its runs of both tops ended open on the IR tool
  rows only, and our own checks and ``make handoff-check`` passed. Every
  figure that it shares with make-signoff-1 is the same.
* make-signoff-1, the same on commit 7059762, whose hand-off views lack the
  two Liberty changes of Hand-off. Its figures are named where they were
  first read, and make-signoff-2 gave them again.
* the earlier whole runs on the same layouts: signoff-slice-final-2,
  signoff-hub-final-3 and signoff-top-final-3 (revision A), and
  signoff-slice-b-final-2, signoff-hub-b-final-2 and signoff-top-b-final-1
  (revision B), with the same figures.
* our own checks on the tops of 221fe66, each named by its make target.

Each table or sentence names the run or the make target behind its figures.
Where a figure still comes from an earlier layout, its run and layout are
named.

Outline
-------

The outline of each level is frozen for integration. The specification's
limits hold each level's die area to a goal, which the derivation in
:doc:`floorplan`, Outline, meets.

.. list-table:: Outlines
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - level
     - revision A (um)
     - area, goal (um2)
     - revision B (um)
     - area, goal (um2)
   * - ``gmc_top``
     - 520.56 x 325.08
     - 169,223.6 of 170,000
     - 478.656 x 325.08
     - 155,601.5 of 156,400
   * - ``gmc_slice`` (4)
     - 181.44 x 139.86
     - 25,376.2 of 25,500
     - 175.392 x 139.86
     - 24,530.3 of 24,650
   * - ``gmc_dist`` (1)
     - 92.448 x 151.20
     - 13,978.1 of 14,050
     - 85.968 x 151.20
     - 12,998.4 of 13,060

The areas are the ``die_area_um2`` of each level's whole sign-off run:
make-signoff-1 for the partitions, and signoff-top-final-3 and
signoff-top-b-final-1 for the tops. Each top's area equals the outline of
the LEF that ``make handoff`` writes for its revision in make-signoff-1.

Revision A is 1.601 times as wide as it is tall. Revision B gives up these:

* the eastern 41.904 um of the die (8.05% of the width) over the full height,
  which holds only top logic, decap and filler in revision A;
* the aspect, which drops to 1.47:1 (see Open items and estimates);
* 6.048 um of each slice's width and 6.48 um of the hub's, because its
  partitions start at 65% utilization instead of 60%.

It keeps the die height, the band between the slice rows, the west edge and
every pin but the east ones, which move west with the edge. A partition of
revision B takes revision A's placement, stretched to its narrower die, and
keeps revision A's scan chain order. Every level of both revisions has
positive slack in these runs:

.. list-table:: Worst slack in ps, setup at the slow corner and hold at the fast one
   :header-rows: 1
   :widths: 22 20 20 38

   * - level
     - revision A
     - revision B
     - run
   * - ``gmc_slice``, flow
     - +10.7, +13.3
     - +1.7, +10.4
     - ``make route-check`` in make-signoff-1
   * - ``gmc_dist``, flow
     - +13.1, +14.8
     - +8.7, +11.5
     - ``make route-check`` in make-signoff-1
   * - ``gmc_top``, flow
     - +22.6, +10.9
     - +21.4, +10.8
     - ``make route-check`` in make-signoff-1
   * - ``gmc_slice``, sign-off
     - +16.2, +13.0
     - +17.7, +6.2
     - make-signoff-1 (A and B)
   * - ``gmc_dist``, sign-off
     - +31.2, +12.6
     - +30.8, +10.5
     - make-signoff-1 (A and B)
   * - ``gmc_top``, sign-off
     - +11.4, +10.1
     - +12.6, +6.7
     - make-signoff-1, as signoff-top-final-3 (A) and signoff-top-b-final-1 (B)
   * - register paths, flat across the levels
     - +34.7, +9.8
     - +30.1, +6.6
     - ``make flat-timing`` in make-signoff-1, on the whole runs' parasitics

make-signoff-1's partition runs give exactly the slacks of the earlier whole
runs signoff-slice-final-2, signoff-hub-final-3, signoff-slice-b-final-2 and
signoff-hub-b-final-2.
The flat timing (:doc:`checks`, Flat timing) of revision A read the corner
parasitics of the whole runs, and that of revision B the flow's one
extraction, which stands for both corners. The top's worst setup path in
signoff-top-final-3 is a port path (see Port timing).

Pins
----

``make handoff`` writes ``gmc_top.pins.csv`` beside the views of each
revision, with the name, direction, edge, layer, centre and size of every
signal pin in micrometres. The figures below are from the pin files of both
revisions that ``make handoff`` wrote in make-signoff-1 (tops of 221fe66),
whose counts, layers and ranges are those of the earlier tops as well. On
the views of commit bfd705a, built from the same layouts, ``make
handoff-check`` finds both revisions equal but for the east edge's x
coordinate, and no north, south or west pin in revision A's eastern strip,
which starts at x = 478.915 um. The frozen check of revision B's top holds
its pins and pin order to revision A's, with the 624 east pins excepted from
pin shapes, and passes in signoff-top-b-final-1.

.. list-table:: Signal pins, the same in both revisions
   :header-rows: 1
   :widths: 10 30 22 12 26

   * - edge
     - ports
     - pins by layer
     - in, out
     - pin centres (um)
   * - north
     - ``tri0`` to ``tri3``, ``sta0``, ``sta1``
     - 805 M3, 610 M5, 457 M7
     - 276, 1,596
     - x = 193.45 to 272.31
   * - east
     - ``umm0``, ``umm1``
     - 358 M4, 266 M6
     - 92, 532
     - y = 140.36 to 184.66
   * - south
     - ``fill_*``, ``miss_*``
     - 134 M3, 99 M5, 76 M7
     - 265, 44
     - x = 181.95 to 283.55
   * - west
     - ``reg_*``, ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 100 M4, 71 M6
     - 93, 78
     - y = 140.36 to 184.52
   * - all
     -
     - 2,976
     - 726, 2,250
     -

The north pins lie over the span that both revisions' hubs share and the
south pins below it. The east and west pins lie in the band between the
slice rows. Every pin keeps a free track of its layer beside it. The LEF
blocks M1 to M7 over the whole die, so the chip reaches the block's signals
only at these pins.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, at 0.7 V
typical. Its mesh runs on M8 and M9 over the whole die, and the LEF gives
every stripe of it as a pin. The chip connects on M9.

.. list-table:: Supply pins in the LEF (``make handoff`` in make-signoff-1)
   :header-rows: 1
   :widths: 12 16 16 14 21 21

   * - layer
     - direction
     - width (um)
     - pitch of a net (um)
     - stripes, A (VDD, VSS)
     - stripes, B (VDD, VSS)
   * - M8
     - horizontal
     - 1.8
     - 5.6
     - 57, 58
     - 57, 58
   * - M9
     - vertical
     - 2.0
     - 6.0
     - 86, 87
     - 79, 80

Our IR checks feed the block at the points listed in
``signoff/gmc_top.sources.toml``, which ``scripts/power_sources.py``
generates from the top's routed DEF (``signoff/gmc_top_b.sources.toml`` for
revision B). It lays a field of positions 20 um apart over the whole die and
gives VDD the even and VSS the odd ones, so each rail has one point every
40 um on the M9 stripe of that rail nearest its lattice point, with the VSS
points offset from the VDD points by 20 um in x and in y, as in a staggered
bump field. Both lattices are centred on the die. Revision A has 126 points
on ``VDD`` and 104 on ``VSS``, and revision B 108 and 96. The block's drop
figures hold when the chip feeds its M9 at least this densely, and the drop
above these points is the chip's own.

Current is power over 0.7 V and flows in ``VDD`` and back in ``VSS`` alike.
Full-load power is the ``power_mw`` of each level's whole sign-off run, with
the SRAMs at their typical-only figures. The block's figure is that of the
top's run, which adds each partition at the power of its own run. The
standard-cell figures are those of ``make idle-power`` (:doc:`checks`, Idle
power) in make-signoff-1.

.. list-table:: Power and current a rail, revision A
   :header-rows: 1
   :widths: 34 16 16 34

   * - load
     - power (mW)
     - current (mA)
     - run
   * - each slice, full load, with its 10 SRAMs (89.86 mW)
     - 114.51
     - 163.6
     - make-signoff-1 (``gmc_slice``)
   * - hub, full load
     - 47.74
     - 68.2
     - make-signoff-1 (``gmc_dist``)
   * - top's own cells, full load
     - 18.60
     - 26.6
     - ``make idle-power`` in make-signoff-1
   * - block, full load
     - 524.37
     - 749.1
     - signoff-top-final-3
   * - block, standard cells at full load
     - 164.95
     - 235.6
     - ``make idle-power`` in make-signoff-1
   * - block, standard cells at idle
     - 14.55
     - 20.8
     - ``make idle-power`` in make-signoff-1

At full load the feed points of revision A carry 5.9 mA each on ``VDD`` and
7.2 mA on ``VSS`` on average. The idle figure leaves out the SRAMs, whose
timing views give them no leakage, so the block's idle current is 20.8 mA
plus the SRAMs' leakage, which is not known. While the block idles, the
top's own registers and the clock root keep running and draw 11.62 of the
14.55 mW.

Revision B draws 523.04 mW (747.2 mA) at full load (signoff-top-b-final-1),
with each slice at 114.14 mW and the hub at 48.64 mW (make-signoff-1,
``gmc_slice_b`` and ``gmc_dist_b``). Its feed points then carry 6.9 mA on
``VDD`` and 7.8 mA on ``VSS`` on average. Its partitions' standard cells idle
at 0.61 of 24.27 mW in a slice (2.5%) and 0.34 of 48.64 mW in the hub
(0.7%), and the top's own at 11.73 of 17.85 mW (65.7%), from ``make
idle-power REVISION=B`` in make-signoff-2. The block idles at 14.52 of
163.57 mW of standard cells, 8.9%, against the specification's 15%.

The specification allows 3% of the supply (21 mV) of static drop a rail.
Because the drops of the levels add, the top takes 2% and each partition 1%,
and each level is fed where its current enters it: the top at the M9 points
above, and a partition at the M6 to M7 vias that the top places over it.

.. list-table:: Static IR drop at 0.7 V
   :header-rows: 1
   :widths: 14 12 18 18 38

   * - level
     - share
     - VDD
     - VSS
     - run
   * - top, A
     - 2% (14 mV)
     - 8.95 mV (1.279%)
     - 8.61 mV (1.229%)
     - ``make top-ir`` on the top of 221fe66, with the partitions' powers of
       make-signoff-1 and the top's own 18.60 mW from its ``make
       idle-power`` run
   * - slice, A
     - 1% (7 mV)
     - 4.57 mV (0.65%)
     - 5.22 mV (0.75%)
     - make-signoff-1 (``gmc_slice``)
   * - hub, A
     - 1% (7 mV)
     - 4.16 mV (0.59%)
     - 3.62 mV (0.52%)
     - make-signoff-1 (``gmc_dist``)
   * - top, B
     - 2% (14 mV)
     - 9.01 mV (1.287%)
     - 10.90 mV (1.558%)
     - ``make top-ir REVISION=B`` on the top of 221fe66, with the
       partitions' powers of make-signoff-1 and the top's own 17.85 mW
       from its full-load power run
   * - slice, B
     - 1% (7 mV)
     - 5.83 mV (0.83%)
     - 6.25 mV (0.89%)
     - make-signoff-1 (``gmc_slice_b``)
   * - hub, B
     - 1% (7 mV)
     - 6.88 mV (0.98%)
     - 6.31 mV (0.90%)
     - make-signoff-1 (``gmc_dist_b``)

The drops of the top and a partition add to at most 13.83 mV, 1.98%, in
revision A (``VSS``, top and slice) and to at most 17.15 mV, 2.45%, in
revision B (``VSS``, top and slice), within the 3%. Revision B's top figure
comes from ``make top-ir REVISION=B`` with its own partitions' powers from
make-signoff-1 and the top's own 17.85 mW from its full-load power run
(``TOP_IR_TOP_REPORT=build/checks/power-revB/gmc_top-workload/report.json``):
9.01 mV (1.287%) on ``VDD`` and 10.90 mV (1.558%) on ``VSS``.

The sign-off command's own IR check of the top draws each partition's
current at the middle of each of its M6 pins instead of over the top's via
sites, so a slice's 163 mA climbs through a few of the top's M7 straps. In
the tops' whole runs it reads:

.. list-table:: The sign-off IR check of the top (tool row)
   :header-rows: 1
   :widths: 12 30 30 28

   * - revision
     - VDD
     - VSS
     - run
   * - A
     - 5.32%, 37.3 mV at ``u_slice1`` (387.624, 256.212)
     - 5.12%, 35.8 mV at ``u_slice1`` (387.624, 255.828)
     - signoff-top-final-3
   * - B
     - 3.77%, 26.4 mV at ``u_slice0`` (87.696, 256.212)
     - 4.55%, 31.8 mV at ``u_slice1`` (372.072, 255.828)
     - signoff-top-b-final-1

Every worst point is a slice's pin middle. Each revision's item stands in
the pending list under a ``tool:`` reason, and ``make top-ir``, which
spreads each partition's current over its via sites, stands in for it. On
the top of 08f4b26 the same check read 10.72% on ``VSS`` at a hold buffer on
the north edge rail, where the grid had left 86 um of rail without via
stacks. The power grid stage now keeps cells other than taps, decaps and
fillers off such stretches, and that point no longer appears in
signoff-top-final-3.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - pin
     - place
     - expected
   * - ``clk``
     - west, M4, y = 140.36
     - 1.20 GHz in functional mode and 100 MHz in shift, free running,
       including while ``rst_n`` is low
   * - ``reg_clk``
     - west, M6, y = 142.93
     - up to 100 MHz, with no phase relation to ``clk``

No clock leaves the block, and only clock gates, buffers and inverters lie
between a clock pin and any register. The block gates its partitions' clocks
itself (:doc:`plan`, Idle and invalidate). Five root gates, integrated
clock-gate cells (``ICGx4``) in ``u_clock_gating``, stand below the hub, one
for ``u_dist`` and one for each slice. Each closes once its partition has had
no work for 64 cycles and opens for any port request, so a partition's clock
stops 65 or 66 cycles after its last work. The gates' test enable is
``test_mode``, which holds every gate open. The top's own registers and the
clock root run whenever ``clk`` runs.

The gates are clocked ahead of the registers that form their enables. Their
gating checks in the final top layouts (``9_final_gating.rpt`` of the flow
in make-signoff-1, tops of 221fe66) have +76.1 to +93.2 ps of setup at the
slow corner and +235.3 to +284.9 ps of hold at the fast corner in revision
A, and +69.6 to +121.9 ps and +236.1 to +272.5 ps in revision B.

The sign-off command's clock figures count the registers of one level only.
``make port-clocks`` therefore links the routed top with its partitions into
one design, reads each partition copy's parasitics under its instance, and
reports the clock arrival at every register that a port reaches or is driven
from, in functional mode at the slow and fast corners. Arrivals are taken
from an ideal edge at the clock pin without on-chip variation, so they are
the block's own insertion delay, to which the chip adds its derates. The
outputs of the client ports come from the hub's return registers, so 2,128 of
the 2,830 ``clk`` port registers stand inside ``u_dist``.

.. list-table:: Clock arrival at the port registers in ps, revision A (``make port-clocks``, tops of 221fe66)
   :header-rows: 1
   :widths: 24 10 11 11 11 11 11 11

   * - ports
     - registers
     - slow min
     - slow mean
     - slow max
     - fast min
     - fast mean
     - fast max
   * - ``tri*``, ``sta*`` in
     - 282
     - 514.2
     - 526.1
     - 553.9
     - 314.1
     - 315.9
     - 347.1
   * - ``tri*``, ``sta*`` out
     - 1,602
     - 513.0
     - 521.8
     - 527.2
     - 309.0
     - 316.6
     - 321.3
   * - ``umm*`` in
     - 94
     - 514.1
     - 519.1
     - 536.5
     - 319.6
     - 322.8
     - 325.8
   * - ``umm*`` out
     - 534
     - 511.1
     - 516.7
     - 535.0
     - 306.8
     - 312.4
     - 324.3
   * - ``fill_*``, ``miss_*`` in
     - 276
     - 509.0
     - 528.0
     - 553.8
     - 316.2
     - 328.7
     - 347.0
   * - ``fill_*``, ``miss_*`` out
     - 44
     - 509.2
     - 519.6
     - 527.5
     - 316.4
     - 322.5
     - 327.9
   * - every ``clk`` port register
     - 2,830
     - 509.0
     - 521.8
     - 553.9
     - 306.8
     - 317.2
     - 347.1
   * - ``reg_*`` in, ``reg_clk``
     - 27
     - 95.9
     - 97.7
     - 98.1
     - 58.1
     - 60.1
     - 60.6
   * - ``reg_*`` out, ``reg_clk``
     - 33
     - 96.2
     - 97.7
     - 98.3
     - 58.4
     - 60.0
     - 60.8

.. list-table:: Clock arrival at the port registers in ps, revision B (``make port-clocks REVISION=B``, tops of 221fe66)
   :header-rows: 1
   :widths: 24 10 11 11 11 11 11 11

   * - ports
     - registers
     - slow min
     - slow mean
     - slow max
     - fast min
     - fast mean
     - fast max
   * - ``tri*``, ``sta*`` in
     - 282
     - 503.1
     - 511.1
     - 526.5
     - 303.8
     - 311.1
     - 322.6
   * - ``tri*``, ``sta*`` out
     - 1,602
     - 500.1
     - 513.4
     - 523.9
     - 299.3
     - 308.3
     - 319.0
   * - ``umm*`` in
     - 94
     - 503.1
     - 510.6
     - 526.6
     - 305.5
     - 312.1
     - 322.7
   * - ``umm*`` out
     - 534
     - 500.2
     - 507.2
     - 520.1
     - 298.3
     - 303.5
     - 320.1
   * - ``fill_*``, ``miss_*`` in
     - 276
     - 502.9
     - 512.7
     - 524.4
     - 303.6
     - 309.6
     - 321.3
   * - ``fill_*``, ``miss_*`` out
     - 44
     - 510.2
     - 512.1
     - 522.4
     - 306.9
     - 309.2
     - 320.5
   * - every ``clk`` port register
     - 2,830
     - 500.1
     - 511.8
     - 526.6
     - 298.3
     - 307.9
     - 322.7
   * - ``reg_*`` in, ``reg_clk``
     - 27
     - 65.0
     - 65.9
     - 66.1
     - 39.6
     - 40.4
     - 40.7
   * - ``reg_*`` out, ``reg_clk``
     - 33
     - 65.0
     - 65.7
     - 66.0
     - 39.5
     - 40.2
     - 40.6

The chip's tree should be balanced to the mean of every port register of a
clock. On ``clk`` that is 521.8 ps (A) and 511.8 ps (B) at the slow corner,
and every port register lies within 32.1 ps (A) and 14.8 ps (B) of it at that
corner. The skew on ``reg_clk`` is under 3 ps. The Liberty views of commit
bfd705a, written from the tops of 221fe66, give the clock pin a tree path of
480.0 to 554.3 ps (A) and 477.2 to 527.5 ps (B) at the slow corner, which
covers the mean arrival of 518.9 ps and 504.7 ps that ``make handoff-check``
measures at the 702 port registers outside ``u_dist``.

``make port-clocks-bad`` runs the measurement without the parasitics of
``u_slice2``, and it fails, as it must. Each corner takes about 20 seconds
and 1.3 GB.

Resets
------

Both resets are asynchronous at the pins and pass a two-flop synchronizer in
their own clock domain inside the block, so their release needs no timing
relation to either clock. Each must be held low for at least 4 cycles of its
own clock, with ``clk`` running for both resets. The L1's miss and fill
logic must be reset with ``rst_n``, and must drop the misses outstanding at
the reset. :doc:`interface`, Resets, gives the cycle counts.

.. list-table:: One reset alone
   :header-rows: 1
   :widths: 22 39 39

   * -
     - ``rst_n`` alone
     - ``reg_rst_n`` alone
   * - client ports
     - ready low, every accepted request lost, beats can appear until the
       fifth ``clk`` edge
     - run on
   * - miss and fill ports
     - ``miss_valid`` and ``fill_ready`` low, outstanding misses forgotten
     - run on
   * - cache and registers
     - every line invalid, every register at its reset value, quotas at 2
       ways a class
     - unchanged
   * - register access
     - waits for the core reset to end, then completes
     - ``reg_ack`` low, the access in progress is abandoned and must be
       repeated
   * - clock gates
     - held open
     - unchanged

No port accepts a transfer while the logic behind it is in reset. Ready and
``fill_ready`` rise within 8 cycles after ``rst_n`` rises, or 16 when a
``COMMAND`` write was held over the reset.

Port timing
-----------

The budgets are the specification's (:doc:`plan`, Targets). Each counts from
the mean clock arrival at the block's registers. For an input it is the time
that the chip may take after that edge, and for an output the time that the
chip needs before the next one. Every minimum delay is 0, so the block meets
hold on its own. The block is closed with a ``BUFx2`` driving each input and
10 fF on each output, and the resolved constraints of the hand-off name the
reference register at each corner.

The block's share is what is left of the cycle after the budget and 25 ps of
setup uncertainty. The slacks below are the worst of any path that starts at
an input or ends at an output of the group, setup at the slow corner and hold
at the fast one. An input's figure is read from the worst path of each
register that the input reaches, as the sign-off command reports it.

The whole runs on the tops of 221fe66 give each top's worst slack, but their
figures by port group were not read. The tables below therefore keep those
of earlier tops: revision A's from signoff-top-slack-2 (its top of 08f4b26,
slack and electrical checks only), and revision B's from the slack-only run
of its top of 2d4b0bd, before the ECO stage's hold margin. On the final
tops, every port path has at least the top's worst slack:

* revision A, +11.4 ps of setup and +10.1 ps of hold (signoff-top-final-3).
  The worst setup path is the input ``tri2_req_valid`` into
  ``u_client_ports.cli_id[16]``, so the ``tri*`` and ``sta*`` inputs use
  421.6 ps of their 433 ps share, against 400.7 ps in the table.
* revision B, +12.6 ps of setup and +6.7 ps of hold
  (signoff-top-b-final-1). Its worst paths were not read.

.. list-table:: Port budgets and their use, revision A (signoff-top-slack-2, top of 08f4b26)
   :header-rows: 1
   :widths: 20 11 11 12 12 12 11 11

   * - ports
     - budget (ps)
     - share (ps)
     - used, in (ps)
     - used, out (ps)
     - setup slack, in, out (ps)
     - hold slack, in (ps)
     - hold slack, out (ps)
   * - ``tri*``, ``sta*``
     - 375
     - 433
     - 400.7
     - 307.2
     - +32.3, +125.8
     - +6.9
     - +81.5
   * - ``umm*``
     - 300
     - 508
     - 384.7
     - 402.6
     - +123.3, +105.4
     - +31.9
     - +102.9
   * - ``fill_*``, ``miss_*``
     - 455
     - 353
     - 323.2
     - 273.0
     - +29.8, +80.0
     - +5.4
     - +65.5
   * - ``reg_*`` on ``reg_clk``
     - 4,000
     - 5,975
     - 680.7
     - 277.4
     - +5,294.3, +5,697.6
     - +17.2
     - +62.7

.. list-table:: Port budgets and their use, revision B (slack-only run, top of 2d4b0bd)
   :header-rows: 1
   :widths: 20 11 11 12 12 12 11 11

   * - ports
     - budget (ps)
     - share (ps)
     - used, in (ps)
     - used, out (ps)
     - setup slack, in, out (ps)
     - hold slack, in (ps)
     - hold slack, out (ps)
   * - ``tri*``, ``sta*``
     - 375
     - 433
     - 394.1
     - 321.0
     - +38.9, +112.0
     - +3.7
     - +90.9
   * - ``umm*``
     - 300
     - 508
     - 369.1
     - 420.5
     - +138.9, +87.5
     - +16.4
     - +124.3
   * - ``fill_*``, ``miss_*``
     - 455
     - 353
     - 316.5
     - 261.8
     - +36.5, +91.2
     - +9.8
     - +67.8
   * - ``reg_*`` on ``reg_clk``
     - 4,000
     - 5,975
     - 666.8
     - 290.9
     - +5,308.2, +5,684.1
     - +17.3
     - +62.2

In these runs the tightest input at setup is ``miss_ready`` in both
revisions, into the clock-gating logic (``u_clock_gating.slice_hold``). At
hold it is ``fill_tag[2]`` into the fill receiver in revision A and
``sta0_req_valid`` into the north port input registers in revision B. The
tightest output at setup is ``miss_tag`` in revision A and ``miss_addr`` in
revision B.

Scan
----

Every flop of the block is a scan flop, and the block has 45 chains, stitched
in the layout (:doc:`scan`). Chains 0 to 39 pass straight to the partitions'
own chains, and chains 40 to 44 are the top's. In shift both clocks run at
100 MHz with ``scan_en`` and ``test_mode`` high, and ``test_mode`` holds every
root gate open. Both are low in functional operation. The scan ports have
4 ns budgets on a 10 ns clock in shift mode, and carry no data in functional
mode.

.. list-table:: Chains (``scan_chains.rpt`` of each level in the final flow, both revisions)
   :header-rows: 1
   :widths: 22 22 12 14 30

   * - ``scan_in``, ``scan_out`` bits
     - through
     - clock
     - chains
     - length (flops)
   * - 7:0, 15:8, 23:16, 31:24
     - ``u_slice0`` to ``u_slice3``
     - ``clk``
     - 32
     - 1,191
   * - 39:32
     - ``u_dist``
     - ``clk``
     - 8
     - 1,477 to 1,478
   * - 43:40
     - top
     - ``clk``
     - 4
     - 495 to 496
   * - 44
     - top
     - ``reg_clk``
     - 1
     - 64

A full load takes 1,478 shift cycles, 14.8 us at 100 MHz. ``SDFH`` flops
shift their value inverted, so a chain of odd length delivers its input
inverted. Revision B's chains hold the same flops in the same order as
revision A's, at every level, because revision B stitches in revision A's
order and stops if a chain would differ. The top of revision B keeps a
placement of its own, so its own chains take 33.4 mm of wire against 9.7 mm
in revision A (``scan_chains.rpt`` of the tops in make-signoff-1). The shift
mode still meets setup and hold in revision B, in the whole run
signoff-top-b-final-1 and in ``make flat-timing REVISION=B`` on its top of
221fe66. ``make scan-check SCAN_STAGE=final`` shifts random data through all
45 chains of each revision's final netlists, with both partitions' chains
behind the top's ports, and passes in both revisions in make-signoff-1
(:doc:`scan`, Results).
Capture and fault coverage are not measured.

Spare cells
-----------

Every level carries groups of ten spare cells (inverters, NAND, NOR, an
AO22, a scan flop on ``clk`` and two tie cells) that
``flow/common/spares.tcl`` places in a grid over each partition's core and
over each of the top's fenced regions. A late logic fix can use them by a
change of the metal layers inside the block alone, which leaves its outline,
pins and supply stripes as they are. :doc:`floorplan`, Spare cells, gives the
cells of a group and their counts. The final layouts carry 43 groups in each
slice, 60 in the hub and 14 in the top in revision A (2,460 cells), and 41,
60 and 14 in revision B (2,380 cells), as ``spares.rpt`` of each level's
flow lists them in make-signoff-1.

Hand-off
--------

``make handoff`` writes the views of revision A to ``$(BUILD)/handoff/A``,
and ``make handoff REVISION=B`` those of revision B to ``$(BUILD)/handoff/B``.
They are built from that revision's routed top and partitions, from a clean
checkout, and are never committed. ``FLOW_ROOT`` may name the flow folder of
another build, which is then only read.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``gmc_top.gds``
     - the block with both partition types and the SRAM macros merged in,
       checked for 4 slices, 1 hub and 40 SRAMs before it is copied
   * - ``gmc_top.lef``
     - abstract with the signal pins, obstructions on M1 to M7 over the die,
       and supply pins on every M8 and M9 stripe of the block's mesh
   * - ``gmc_top_slow.lib``, ``gmc_top_typical.lib``, ``gmc_top_fast.lib``
     - one view for each corner, each written in a session with only that
       corner loaded, from the routed netlists of every level with each
       partition copy's parasitics, and with the register port's setup
       tables raised as described below
   * - ``gmc_top.v``
     - routed netlist of the top, with the partitions' routed netlists as
       its ``gmc_slice`` and ``gmc_dist`` modules
   * - ``gmc_top.spef``, ``gmc_slice.spef``, ``gmc_dist.spef``
     - one extraction for each level, which serves every corner, because the
       kit has one set of RC rules
   * - ``gmc_top.func.sdc``, ``gmc_top.shift.sdc``
     - the sign-off constraints of each mode as written. They source
       ``sdc.tcl`` of the sign-off installation, which sets the port budgets
       against the mean clock arrival at the block's registers.
   * - ``gmc_top.MODE.CORNER.sdc``
     - the same constraints resolved on the layout at each corner, with that
       reference register named, so that no other file is needed
   * - ``gmc_top.pins.csv``
     - name, direction, edge, layer, centre and size of every signal pin, in
       micrometres
   * - ``MANIFEST.txt``
     - the layout the views come from, notes, and a checksum of each file

The SRAM cells in the GDS are empty, because the kit has no layout of its
SRAM macros.

The SRAM macros have a typical-only timing view. Slow and fast timing of
paths through them rests on that view with a 10% derate, so it is an
estimate. The Liberty views are written without a driving cell on the clock
port, to avoid counting that cell into every arc.

The Liberty views' setup and hold checks include the on-chip variation
derates of our sign-off, but their delay arcs do not, so the chip must
derate the block's arcs as it derates its own cells (5% early and late).
With an ideal clock, a view's clock pin takes the block's insertion delay
off the clock edge. With a propagated clock the arcs are read as they stand.

The timing-model writer leaves out the full adder's (``FAx1``) arcs from
its carry output ``CON`` to its sum ``SN``, and the register port's inputs
reach three such adders. The model therefore read their setup up to
14.3 ps optimistic against flat timing. The Liberty step now times every
input's setup with and without those arcs, and raises the input's setup
tables by the difference (commit bfd705a). The register port's setup then
reads 0.2 to 0.4 ps pessimistic. Writing the model from the routed
netlists instead of the partitions' timing views (commit 2ebfb59) brought
``umm1_rsp_data[161]`` of revision A, which had differed by 5.1 to 8.1 ps,
within 1.1 ps. Every input now agrees with flat timing within 0.4 ps and
every output within 1.1 ps, at every corner of both revisions (run record
Hand-off views of the top, Causes of the differences).

``make handoff-check`` checks the views of both revisions:

* the LEF, every Liberty view and the netlist have the same pins with the
  same directions, in both revisions;
* north, south and west pins have the same coordinates in both pin files,
  and none lies in revision A's eastern 8%;
* east pins keep their order, layer and height and move west by exactly the
  ceded width;
* each LEF outline equals the die area of that revision's whole sign-off
  run, and a missing run fails the check;
* each Liberty view, timed alone, gives every port group's setup and hold
  slack within 5 ps of flat timing of the routed levels at its corner, and
  its clock tree path covers the mean insertion delay to the port
  registers.

``make handoff-check-bad`` gives each check a deliberately wrong view, on
which it must fail. On the views of commit bfd705a, written from the tops of
221fe66, ``make handoff-check`` passes its port, pin and timing items on
both revisions. Its outline item reads the tops' whole sign-off reports from
the same build folder, where there were none, so it failed there for want
of them. The die areas that signoff-top-final-3 and signoff-top-b-final-1
report are those of the two LEF outlines.

The views for the chip are those that ``make handoff`` writes at the
release commit b2f63a2 or later. In make-signoff-2 they were written from
the final layouts, and ``make handoff-check`` passed every item on both
revisions, the outline against that run's own sign-off reports included.

A memory that takes the place of the tag macro (``fakeram7_64x256``) must
keep a read's data on its output through the cycle after the read. A fill's
tag write-back writes that word back on the next edge, with one way's field
replaced, and must sample it before the output changes. Our behavioural
model holds the output while the macro is not enabled and through a write.
The kit's behavioural models of this macro family drive unknowns on the
output after an edge without chip enable, which the design does not depend
on.

Open items and estimates
------------------------

The block is not signed off as a whole. In the release run make-signoff-2
(commit b2f63a2) the slice and the hub of both revisions pass their whole
runs (``SIGNOFF PASS`` for ``gmc_slice``, ``gmc_dist``, ``gmc_slice_b`` and
``gmc_dist_b``). Each top passes every check of its whole run but the IR
check, which is open on its listed tool row only (``SIGNOFF OPEN gmc_top``,
28 checks pass, and ``SIGNOFF OPEN gmc_top_b``, 29 pass, the frozen check
among them). Our own checks and ``make handoff-check`` passed in the same
run. These rows
stand in the pending list:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - row
     - what stays open
   * - ``outline_revision_b``
     - Revision B is 1.47:1. The specification asks for 1.6:1 and also for
       the same height with 8% of the width ceded, which cannot both hold.
       A 1.6:1 outline at the ceded width would be 299.2 um tall and move
       every east and south pin. The Revision B section governs
       (:doc:`plan`, Open items), and revision B's area goal takes the ceded
       outline.
   * - ``gmc_top:ir``
     - ``tool:`` the sign-off IR check cannot spread a partition's current
       over the top's via sites, and reads 5.32% (``VDD``) and 5.12%
       (``VSS``) at a slice's pin middle in make-signoff-2, as in
       signoff-top-final-3. Our own check, ``make top-ir``, stands in for
       it with 1.279% and 1.229% of the top's 2% on the same top.
   * - ``gmc_top_b:ir``
     - ``tool:`` the same for revision B's top, which reads 3.77% and 4.55%
       in make-signoff-2, as in signoff-top-b-final-1. ``make top-ir
       REVISION=B`` stands in for it with 1.287% and 1.558% on the same
       top, with revision B's own powers.

These figures rest on estimates or were not measured:

* The SRAMs have a typical-only timing and power view. Every slow and fast
  slack through them uses that view with a 10% derate, every power and drop
  figure uses its typical power, and the views give the SRAMs no leakage, so
  the idle current leaves them out.
* The partitions' own timing views come from the same model writer as the
  top's, and their setup tables are not raised. ``make
  partition-shortfall`` measures their shortfall (run record Hand-off views
  of the top, Shortfall of the partitions' views): the slice's view has
  none, and the hub's reads ``credit_return[10]`` and ``[11]`` up to
  25.5 ps (A) and 18.1 ps (B) optimistic at the slow corner. The top's
  layout stages and its sign-off time the partitions through these views.
  ``make flat-timing`` links every level's netlist instead and times through
  the carry arc: every slow-corner setup path across the hub's boundary has
  at least +80.6 ps (A) and +69.5 ps (B) in make-signoff-1. The views were
  not compared with flat timing port by port beyond this arc.
* The Liberty views are of the functional mode. The scan ports' shift
  budgets, paths between the two clocks and paths from the resets are not
  in them.
* The port budget tables are those of earlier tops (signoff-top-slack-2 on
  08f4b26 for A, the slack-only run on 2d4b0bd for B). The figures by port
  group of the whole runs on 221fe66 were not read.
* The clock arrivals of ``make port-clocks`` are for the functional mode at
  the slow and fast corners, without on-chip variation. The typical corner
  and the shift mode were not run.
* No DRC of the GDS and no trial route of the LEF at a chip level have been
  run, and the LEF's pin shapes have not been compared with the GDS.
* The GDS reaches 23 nm past the die at the south and north edges in both
  revisions (y = -0.023 to 325.103 um), while the LEF gives the die itself
  (``make handoff`` in make-signoff-1, as on the earlier tops since
  2d4b0bd). The edge rows' followpins and their via stacks are centred on
  the die's edge, so half of each stands outside it. The route-5 GDS of
  revision A reached 40 nm below the die.
