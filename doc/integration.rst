Integration notes
=================

``gmc_top`` is delivered to the chip as a hard block in two revisions, which
share one RTL and one synthesized netlist. Revision B cedes the eastern 8% of
revision A's width over the full height, and is placed and routed again. Its
final netlist differs from revision A's only in cell sizes and buffers. The
frozen check of the sign-off command holds every level of revision B to
revision A's final layout, and passes at each of them in revision B's whole
runs in make-signoff-5.
The ports and their behaviour are specified in :doc:`interface`. These notes
give what the chip's top level needs to place, feed, clock, reset, time and
test the block.

The final layouts are those that ``make signoff`` builds at commit 730e73b,
release 1.2: the tops with the ECO stage that balances late port registers'
clocks and repairs timing on the constraints read again after extraction
(:doc:`floorplan`, ECO stage). Every level of both revisions passes sign-off
on them in make-signoff-5, one ``make signoff`` on that commit in a new
clone with a new build folder (``runs/make-signoff-5.rst``). The figures
below come from these runs:

* make-signoff-5, and our own checks run in it, each named by its make
  target.
* make-signoff-2 and make-signoff-1, the earlier whole runs, where a
  figure from them is named as such.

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
make-signoff-5. Each top's area equals the outline of the LEF that ``make
handoff`` writes for its revision, which ``make handoff-check`` compares.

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
     - ``make route-check`` in make-signoff-5
   * - ``gmc_dist``, flow
     - +13.1, +14.8
     - +8.7, +11.5
     - ``make route-check`` in make-signoff-5
   * - ``gmc_top``, flow
     - +9.0, +17.2
     - +13.5, +20.2
     - ``make route-check`` in make-signoff-5
   * - ``gmc_slice``, sign-off
     - +16.2, +13.0
     - +17.7, +6.2
     - make-signoff-5
   * - ``gmc_dist``, sign-off
     - +31.2, +12.6
     - +30.8, +10.5
     - make-signoff-5
   * - ``gmc_top``, sign-off
     - +3.8, +12.4
     - +12.3, +11.0
     - make-signoff-5
   * - register paths, flat across the levels
     - +34.7, +13.0
     - +30.1, +8.8
     - ``make flat-timing`` in make-signoff-5

The flat timing (:doc:`checks`, Flat timing) read the corner parasitics of
the whole runs. In sign-off, both of revision A's worst paths and revision
B's worst setup path are port paths (see Port timing). Revision B's worst
hold path runs from the register ``dist_quota[10]`` to the scan input of
``u_fill_receiver.fill_wr_data[312]``, which functional mode also times.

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
power) in make-signoff-5.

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
     - 18.62
     - 26.6
     - ``make idle-power``
   * - block, full load
     - 524.40
     - 749.1
     - make-signoff-5 (``gmc_top``)
   * - block, standard cells at full load
     - 164.97
     - 235.7
     - ``make idle-power``
   * - block, standard cells at idle
     - 14.54
     - 20.8
     - ``make idle-power``

At full load the feed points of revision A carry 5.9 mA each on ``VDD`` and
7.2 mA on ``VSS`` on average. The idle figure leaves out the SRAMs, whose
timing views give them no leakage, so the block's idle current is 20.8 mA
plus the SRAMs' leakage, which is not known. While the block idles, the
top's own registers and the clock root keep running and draw 11.61 of the
14.54 mW.

Revision B draws 523.37 mW (747.7 mA) at full load (make-signoff-5, ``gmc_top_b``),
with each slice at 114.14 mW and the hub at 48.64 mW. Its feed points then
carry 6.9 mA on ``VDD`` and 7.8 mA on ``VSS`` on average. Its partitions'
standard cells idle at 0.61 of 24.27 mW in a slice (2.5%) and 0.34 of
48.64 mW in the hub (0.7%), and the top's own at 11.95 of 18.19 mW (65.7%),
from ``make idle-power REVISION=B`` in make-signoff-5. The block idles at
14.74 of 163.91 mW of standard cells, 9.0%, against the specification's 15%.

The specification allows 3% of the supply (21 mV) of static drop a rail.
Because the drops of the levels add, the top takes 2% and each partition 1%,
and each level is fed where its current enters it: the top at the M9 points
above, and a partition at the M6 to M7 vias that the top places over it. The
figures are those of the sign-off IR check in the whole runs of
make-signoff-5.

.. list-table:: Static IR drop at 0.7 V (make-signoff-5)
   :header-rows: 1
   :widths: 14 12 18 18 38

   * - level
     - share
     - VDD
     - VSS
     - worst place
   * - top, A
     - 2% (14 mV)
     - 8.04 mV (1.149%)
     - 7.62 mV (1.088%)
     - top cells between the south slices (``clkbuf_3_0_0_clk``) and
       between the north slices (``rebuffer4980``)
   * - slice, A
     - 1% (7 mV)
     - 4.57 mV (0.653%)
     - 5.16 mV (0.737%)
     - a leaf clock buffer and an SRAM clock buffer
   * - hub, A
     - 1% (7 mV)
     - 4.16 mV (0.594%)
     - 3.62 mV (0.518%)
     - port and repair buffers at the west edge
   * - top, B
     - 2% (14 mV)
     - 8.02 mV (1.146%)
     - 8.68 mV (1.241%)
     - top cells between the north slices (``rebuffer6020``,
       ``rebuffer6122``)
   * - slice, B
     - 1% (7 mV)
     - 5.83 mV (0.833%)
     - 6.25 mV (0.894%)
     - a clock buffer in the slice's middle
   * - hub, B
     - 1% (7 mV)
     - 6.88 mV (0.983%)
     - 6.31 mV (0.902%)
     - port buffers at the west edge

The worst drops of the top and a partition add to at most 12.78 mV, 1.83%,
in revision A (``VSS``, top and slice) and 14.99 mV, 2.14%, in revision B
(``VSS``, top and hub), within the 3%. Each sum is an upper bound, since
the worst nodes of the two levels are not on one path.

The sign-off check draws each hardened partition's current at the middle of
each of its pin shapes. The partitions' abstracts give one shape for each of
the partition's M5 straps (:doc:`floorplan`, Power grid), so the current is
spread along each M6 strap as the partition takes it. With one shape a
strap, in the release run make-signoff-2, the check read 5.32% (``VDD``) and
5.12% (``VSS``) in revision A and 3.77% and 4.55% in revision B, each at the
middle of a slice, and stood open on tool rows. Our own ``make top-ir``
solves the top's grid from the M9 points down to the M6 to M7 vias, with
each partition's current over its via sites. It reads 1.279% and 1.229% in
revision A and 1.287% and 1.558% in revision B, and it does not
reach the top's own cells below M6, where the sign-off check finds the
worst drop of both revisions.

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
gating checks in the final top layouts (``9_final_gating.rpt`` of the flow,
tops in make-signoff-5) have +95.3 to +123.7 ps of setup at the slow
corner and at least +241.7 ps of hold at the fast corner in revision A,
and +79.7 to +117.5 ps and at least +248.8 ps in revision B.

The sign-off command's clock figures count the registers of one level only.
``make port-clocks`` therefore links the routed top with its partitions into
one design, reads each partition copy's parasitics under its instance, and
reports the clock arrival at every register that a port reaches or is driven
from, in functional mode at the slow and fast corners. Arrivals are taken
from an ideal edge at the clock pin without on-chip variation, so they are
the block's own insertion delay, to which the chip adds its derates. The
outputs of the client ports come from the hub's return registers, so 2,128 of
the 2,830 ``clk`` port registers stand inside ``u_dist``.

.. list-table:: Clock arrival at the port registers in ps, revision A (``make port-clocks`` in make-signoff-5)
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
     - 499.6
     - 512.2
     - 535.5
     - 298.8
     - 303.2
     - 327.8
   * - ``tri*``, ``sta*`` out
     - 1,602
     - 492.5
     - 501.4
     - 524.1
     - 294.6
     - 302.2
     - 306.9
   * - ``umm*`` in
     - 94
     - 506.4
     - 511.9
     - 535.5
     - 305.0
     - 306.7
     - 327.8
   * - ``umm*`` out
     - 534
     - 490.6
     - 496.3
     - 507.2
     - 292.4
     - 298.0
     - 304.7
   * - ``fill_*``, ``miss_*`` in
     - 276
     - 509.2
     - 517.7
     - 540.0
     - 298.7
     - 308.7
     - 330.6
   * - ``fill_*``, ``miss_*`` out
     - 44
     - 511.8
     - 516.3
     - 517.1
     - 302.6
     - 303.9
     - 309.5
   * - every ``clk`` port register
     - 2,830
     - 490.6
     - 503.7
     - 540.0
     - 292.4
     - 302.3
     - 330.6
   * - ``reg_*`` in, ``reg_clk``
     - 27
     - 96.3
     - 96.8
     - 97.5
     - 58.9
     - 59.2
     - 59.6
   * - ``reg_*`` out, ``reg_clk``
     - 33
     - 95.7
     - 96.9
     - 97.5
     - 58.6
     - 59.3
     - 59.7
   * - every ``reg_clk`` port register
     - 60
     - 95.7
     - 96.9
     - 97.5
     - 58.6
     - 59.3
     - 59.7

.. list-table:: Clock arrival at the port registers in ps, revision B (``make port-clocks REVISION=B`` in make-signoff-5)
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
     - 476.6
     - 480.2
     - 512.6
     - 285.0
     - 288.0
     - 318.3
   * - ``tri*``, ``sta*`` out
     - 1,602
     - 463.0
     - 476.4
     - 486.9
     - 279.6
     - 288.5
     - 299.2
   * - ``umm*`` in
     - 94
     - 479.4
     - 485.6
     - 512.4
     - 291.1
     - 296.1
     - 318.2
   * - ``umm*`` out
     - 534
     - 463.1
     - 470.2
     - 487.2
     - 278.6
     - 283.7
     - 296.5
   * - ``fill_*``, ``miss_*`` in
     - 276
     - 473.3
     - 483.5
     - 512.5
     - 291.1
     - 296.4
     - 318.3
   * - ``fill_*``, ``miss_*`` out
     - 44
     - 480.5
     - 485.1
     - 494.8
     - 293.4
     - 295.9
     - 304.7
   * - every ``clk`` port register
     - 2,830
     - 463.0
     - 476.7
     - 512.6
     - 278.6
     - 288.7
     - 318.3
   * - ``reg_*`` in, ``reg_clk``
     - 27
     - 91.7
     - 93.4
     - 93.7
     - 54.6
     - 56.4
     - 57.2
   * - ``reg_*`` out, ``reg_clk``
     - 33
     - 91.9
     - 93.3
     - 94.0
     - 54.9
     - 56.6
     - 57.3
   * - every ``reg_clk`` port register
     - 60
     - 91.7
     - 93.4
     - 94.0
     - 54.6
     - 56.5
     - 57.3

The chip's tree should be balanced to the mean of every port register of a
clock. On ``clk`` that is 503.7 ps (A) and 476.7 ps (B) at the slow corner,
and every port register lies within 36.3 ps (A) and 35.9 ps (B) of it at that
corner. The skew on ``reg_clk`` is 1.8 ps (A) and 2.3 ps (B). ``make
handoff-check`` on these tops measures a mean arrival of 508.3 ps (A) and
476.0 ps (B) at the 702 port registers outside ``u_dist`` at the slow corner,
and the Liberty views give the clock pin a tree path of 470.4 to 541.3 ps
(A) and 445.5 to 519.6 ps (B), which covers it.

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
``fill_ready`` rise within 8 cycles after ``rst_n`` rises, except for ready
after a ``COMMAND`` write held over the reset (:doc:`interface`, Resets).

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

The tables below are written by ``make port-slack`` (revision B with
``REVISION=B``) from the functional timing tables of each top's whole
sign-off run in make-signoff-5 (``runs/make-signoff-5.rst``). The sign-off command
lists one worst path for each register and each output, so an input shows
only where it starts the worst path of a register that it reaches. At setup
that is 27 of the 276 ``tri*`` and ``sta*`` inputs in revision A and 6 in
revision B, 85 and 12 of the 92 ``umm*`` inputs, all 265 ``fill_*`` and
``miss_*`` inputs and 26 of the 42 ``reg_*`` inputs; at hold, 244 and 275,
45 and 87, all 265 and 26 of 42. An input that does not show has at least
the slack of the paths that its registers list.

.. list-table:: Port budgets and their use, revision A (make-signoff-5, ``gmc_top``)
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
     - 408.2
     - 330.5
     - +24.8, +102.5
     - +18.3
     - +84.4
   * - ``umm*``
     - 300
     - 508
     - 403.1
     - 433.7
     - +104.9, +74.3
     - +25.0
     - +112.5
   * - ``fill_*``, ``miss_*``
     - 455
     - 353
     - 349.2
     - 291.6
     - +3.8, +61.4
     - +12.4
     - +70.5
   * - ``reg_*`` on ``reg_clk``
     - 4,000
     - 5,975
     - 668.2
     - 289.8
     - +5,306.8, +5,685.2
     - +27.0
     - +63.5

.. list-table:: Port budgets and their use, revision B (make-signoff-5, ``gmc_top_b``)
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
     - 420.7
     - 320.6
     - +12.3, +112.4
     - +24.7
     - +82.7
   * - ``umm*``
     - 300
     - 508
     - 424.6
     - 383.4
     - +83.4, +124.6
     - +26.6
     - +107.0
   * - ``fill_*``, ``miss_*``
     - 455
     - 353
     - 339.6
     - 254.2
     - +13.4, +98.8
     - +17.0
     - +76.1
   * - ``reg_*`` on ``reg_clk``
     - 4,000
     - 5,975
     - 679.1
     - 290.5
     - +5,295.9, +5,684.5
     - +25.2
     - +63.5

The tightest input at setup is ``miss_ready`` into
``u_clock_gating.slice_hold`` in revision A, on a path that also carries
hold buffers of the ECO stage, and ``tri1_req_valid`` in revision B. At
hold it is ``fill_data[20]`` into the fill receiver in revision A and
``tri2_req_valid`` in revision B. The tightest output at setup is
``miss_tag[5]`` in revision A and ``miss_addr[2]`` in revision B.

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

Release 1.0's views are those that ``make handoff`` writes at commit
b2f63a2, from the tops of 221fe66, and ``make handoff-check`` passed every
item on them in make-signoff-2. The views of the final tops are those that
``make handoff`` writes at commit 730e73b, release 1.2, and those of
release 1.1 are written at its commit 014cb93. In make-signoff-5, ``make
handoff`` wrote the views of both revisions from the final tops, and ``make
handoff-check`` passed every item on them, the outline against that run's
reports included (see Clocks for its insertion delays).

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

make-signoff-5 gave SIGNOFF PASS for every configuration on the final
layouts, and our own checks and ``make handoff-check`` passed in the same
run. This row stands in the
pending list:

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
  at least +90.2 ps (A) and +58.2 ps (B) in make-signoff-5. The views were
  not compared with flat timing port by port beyond this arc.
* The Liberty views are of the functional mode. The scan ports' shift
  budgets, paths between the two clocks and paths from the resets are not
  in them.
* The port budget tables show an input only where it starts the worst path
  that the sign-off command lists for a register it reaches; most ``tri*``,
  ``sta*`` and ``umm*`` inputs do not show at setup (Port timing).
* The tops' margins are thin in sign-off: revision A's setup is +3.8 ps at
  ``miss_ready`` into the clock gating's hold registers, and hold is
  +12.4 ps (A, at ``fill_data[20]``) and +11.0 ps (B). The flow times its
  port paths with both corners in one session and reads the worst hold 4.9 to
  9.2 ps looser than sign-off, which its ECO hold margin of 20 ps allows for.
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
