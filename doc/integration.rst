Integration notes
=================

``gmc_top`` is delivered to the chip as a hard block in two revisions, which
share one RTL and one synthesized netlist. Revision B cedes the eastern 8% of
revision A's width over the full height, and is placed and routed again. The
ports and their behaviour are specified in :doc:`interface`. These notes give
what the chip's top level needs to place, feed, clock, reset, time and test
the block.

The block is not signed off. The slice passes its whole sign-off run, the hub
and the top each have open items (see Open items and estimates), and
revision B has had no whole run. Unless a table says otherwise, the figures
come from the route-5 layouts (commit 79b30c2), which the hand-off views of
both revisions were made from. Each table or sentence names the run or the
make target behind its figures, and the final closure runs will replace them.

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

Revision A's areas are the ``die_area_um2`` of the whole sign-off runs
signoff-top-A, signoff-slice-2 and signoff-hub-A, and the top's equals the
outline of the LEF that ``make handoff`` writes. Revision B has no sign-off
run yet, so its figures are the outlines of its route-5 layouts and of its
LEF (``make handoff REVISION=B``).

Revision A is 1.601 times as wide as it is tall. Revision B gives up these:

* the eastern 41.904 um of the die (8.05% of the width) over the full height,
  which holds only top logic, decap and filler in revision A;
* the aspect, which drops to 1.47:1 (see Open items and estimates);
* 6.048 um of each slice's width and 6.48 um of the hub's, because its
  partitions start at 65% utilization instead of 60%.

It keeps the die height, the band between the slice rows, the west edge and
every pin but the east ones, which move west with the edge. The top's
route-5 flow figures are +42.1 ps setup and +8.7 ps hold in revision B,
against +26.6 ps and +1.8 ps in revision A. Its partitions read +10.7 ps
(slice) and +19.5 ps (hub) of setup, against +14.8 ps and +5.8 ps in
revision A (route-1).

Pins
----

``make handoff`` writes ``gmc_top.pins.csv`` beside the views of each
revision, with the name, direction, edge, layer, centre and size of every
signal pin in micrometres. The figures below are from the pin files of both
revisions on the route-5 layouts. ``make handoff-check`` found both files
equal but for the east edge's x coordinate, and no north, south or west pin in
revision A's eastern strip (run record Hand-off views of the top).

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

.. list-table:: Supply pins in the LEF (``make handoff``, route-5)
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
generates from the top's routed DEF. There is one point a rail every 40 um on
the M9 stripe of that rail nearest a 40 um lattice, with the VSS points
offset from the VDD points by 20 um in x and in y, as in a staggered bump
field. The current file holds 104 points on each rail. The block's drop
figures hold when the chip feeds its M9 at least this densely, and the drop
above these points is the chip's own.

Current is power over 0.7 V and flows in ``VDD`` and back in ``VSS`` alike.
Full-load power is the ``power_mw`` of each level's whole sign-off run, with
the SRAMs at their typical-only figures. Idle power is that of ``make
idle-power`` (:doc:`checks`, Idle power), which measures standard cells only,
on layouts routed before the top's last ECO.

.. list-table:: Power and current a rail
   :header-rows: 1
   :widths: 34 16 16 34

   * - load
     - power (mW)
     - current (mA)
     - run
   * - each slice, full load, with its 10 SRAMs (89.85 mW)
     - 114.12
     - 163.0
     - signoff-slice-2
   * - hub, full load
     - 47.16
     - 67.4
     - signoff-hub-A
   * - top's own cells, full load
     - 18.50
     - 26.4
     - signoff-top-A
   * - block, full load
     - 522.13
     - 745.9
     - signoff-top-A, with the partitions' runs
   * - block, standard cells at full load
     - 168.22
     - 240.3
     - ``make idle-power``
   * - block, standard cells at idle
     - 15.56
     - 22.2
     - ``make idle-power``

At full load the 104 feed points of a rail carry 7.2 mA each on average. The
idle figure leaves out the SRAMs, whose timing views give them no leakage,
so the block's idle current is 22.2 mA plus the SRAMs' leakage, which is not
known. While the block idles, the top's own registers and the clock root
keep running and draw 12.69 of the 15.56 mW.

The specification allows 3% of the supply (21 mV) of static drop a rail.
Because the drops of the levels add, the top takes 2% and each partition 1%,
and each level is fed where its current enters it: the top at the M9 points
above, and a partition at the M6 to M7 vias that the top places over it.

.. list-table:: Static IR drop at 0.7 V
   :header-rows: 1
   :widths: 14 12 20 20 34

   * - level
     - share
     - VDD
     - VSS
     - run
   * - top
     - 2% (14 mV)
     - 10.66 mV (1.52%)
     - 13.94 mV (1.99%)
     - ``make top-ir`` on the route-5 top, with the powers above
   * - slice
     - 1% (7 mV)
     - 5.77 mV (0.82%)
     - 6.37 mV (0.91%)
     - signoff-slice-2
   * - hub
     - 1% (7 mV)
     - 3.93 mV (0.56%)
     - 3.93 mV (0.56%)
     - the hub's IR run at the via sites (run record First IR runs with the
       plan's feed points)

The shares add to at most 2.90% (``VSS``, top and slice), within the 3%. The
sign-off command's own IR check of the top reads 4.97% (``VDD``) and 4.83%
(``VSS``) in signoff-top-A. It draws each partition's current at the middle of
each of its M6 pins instead of over the top's via sites, so a slice's 163 mA
climbs through a few of the top's M7 straps. That item stands in the pending
list under a ``tool:`` reason, and ``make top-ir``, which spreads each
partition's current over its via sites, stands in for it.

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
gating checks in the route-5 layouts (``9_final_gating.rpt`` of the flow)
have +92.9 to +121.0 ps of setup at the slow corner and +234.4 to +279.1 ps
of hold at the fast corner in revision A, and +99.0 to +128.7 ps and +217.9 to
+288.0 ps in revision B.

The sign-off command's clock figures count the registers of one level only.
``make port-clocks`` therefore links the routed top with its partitions into
one design, reads each partition copy's parasitics under its instance, and
reports the clock arrival at every register that a port reaches or is driven
from, in functional mode at the slow and fast corners. Arrivals are taken
from an ideal edge at the clock pin without on-chip variation, so they are
the block's own insertion delay, to which the chip adds its derates. The
outputs of the client ports come from the hub's return registers, so 2,128 of
the 2,830 ``clk`` port registers stand inside ``u_dist``.

.. list-table:: Clock arrival at the port registers in ps, revision A (``make port-clocks``, route-5)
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
     - 519.5
     - 535.3
     - 538.3
     - 316.0
     - 323.9
     - 325.8
   * - ``tri*``, ``sta*`` out
     - 1,602
     - 502.1
     - 513.3
     - 536.5
     - 300.8
     - 309.5
     - 325.3
   * - ``umm*`` in
     - 94
     - 519.4
     - 522.3
     - 527.5
     - 311.3
     - 314.4
     - 323.8
   * - ``umm*`` out
     - 534
     - 503.3
     - 506.7
     - 525.2
     - 301.3
     - 303.3
     - 316.5
   * - ``fill_*``, ``miss_*`` in
     - 276
     - 509.1
     - 515.8
     - 527.7
     - 304.5
     - 311.4
     - 324.0
   * - ``fill_*``, ``miss_*`` out
     - 44
     - 511.0
     - 517.2
     - 519.7
     - 305.2
     - 310.6
     - 312.3
   * - every ``clk`` port register
     - 2,830
     - 502.1
     - 514.9
     - 538.3
     - 300.8
     - 310.2
     - 325.8
   * - ``reg_*`` in, ``reg_clk``
     - 27
     - 96.7
     - 97.0
     - 97.3
     - 58.4
     - 59.1
     - 59.3
   * - ``reg_*`` out, ``reg_clk``
     - 33
     - 95.5
     - 96.7
     - 97.4
     - 57.9
     - 58.8
     - 59.4

.. list-table:: Clock arrival at the port registers in ps, revision B (``make port-clocks REVISION=B``, route-5)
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
     - 515.9
     - 524.4
     - 530.4
     - 308.4
     - 317.0
     - 321.6
   * - ``tri*``, ``sta*`` out
     - 1,602
     - 523.6
     - 542.3
     - 547.2
     - 314.7
     - 324.6
     - 329.7
   * - ``umm*`` in
     - 94
     - 516.0
     - 524.5
     - 527.4
     - 312.3
     - 320.7
     - 323.4
   * - ``umm*`` out
     - 534
     - 526.1
     - 537.8
     - 546.7
     - 315.2
     - 320.7
     - 329.0
   * - ``fill_*``, ``miss_*`` in
     - 276
     - 515.7
     - 518.8
     - 532.5
     - 304.5
     - 309.3
     - 322.9
   * - ``fill_*``, ``miss_*`` out
     - 44
     - 518.5
     - 521.2
     - 528.3
     - 311.2
     - 313.7
     - 315.6
   * - every ``clk`` port register
     - 2,830
     - 515.7
     - 536.5
     - 547.2
     - 304.5
     - 321.3
     - 329.7
   * - ``reg_*`` in, ``reg_clk``
     - 27
     - 90.9
     - 92.1
     - 92.8
     - 54.7
     - 56.3
     - 57.0
   * - ``reg_*`` out, ``reg_clk``
     - 33
     - 91.3
     - 92.3
     - 93.2
     - 55.0
     - 56.5
     - 57.3

The chip's tree should be balanced to the mean of every port register of a
clock. On ``clk`` that is 514.9 ps (A) and 536.5 ps (B) at the slow corner,
and every port register lies within 23.4 ps (A) and 20.8 ps (B) of it at that
corner. The skew on ``reg_clk`` is under 3 ps. The Liberty views give the
clock pin a tree path of 480.6 to 543.1 ps to the port registers at the slow
corner of A (run record Hand-off views of the top).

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
an input or ends at an output of the group, in the sign-off run
signoff-top-eco (revision A on its route-5 layout, slack and electrical
checks only), setup at the slow corner and hold at the fast one.

.. list-table:: Port budgets and their use, revision A (signoff-top-eco)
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
     - 423.3
     - 322.1
     - +9.7, +110.9
     - +7.2
     - +80.7
   * - ``umm*``
     - 300
     - 508
     - 374.5
     - 386.9
     - +133.5, +121.1
     - +26.6
     - +110.5
   * - ``fill_*``, ``miss_*``
     - 455
     - 353
     - 327.4
     - 259.3
     - +25.6, +93.7
     - +10.4
     - +66.3
   * - ``reg_*`` on ``reg_clk``
     - 4,000
     - 5,975
     - 697.0
     - 273.1
     - +5,278.0, +5,701.9
     - +13.7
     - +62.0

The tightest input is ``tri0_req_valid`` at setup and ``sta0_req_valid`` at
hold, both into the north port input registers, and the tightest output is
``miss_addr``. Revision B has no sign-off run, so its use of the budgets is
not measured yet.

Scan
----

Every flop of the block is a scan flop, and the block has 45 chains, stitched
in the layout (:doc:`scan`). Chains 0 to 39 pass straight to the partitions'
own chains, and chains 40 to 44 are the top's. In shift both clocks run at
100 MHz with ``scan_en`` and ``test_mode`` high, and ``test_mode`` holds every
root gate open. Both are low in functional operation. The scan ports have
4 ns budgets on a 10 ns clock in shift mode, and carry no data in functional
mode.

.. list-table:: Chains (``scan_chains.rpt`` of each level in the route-5 flow, both revisions)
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
inverted. ``make scan-check`` shifts random data through all 45 chains of
each revision's netlists, with both partitions' chains behind the top's
ports, and passes in both revisions (:doc:`scan`, Results). Capture and fault
coverage are not measured.

Spare cells
-----------

Every level carries groups of ten spare cells (inverters, NAND, NOR, an
AO22, a scan flop on ``clk`` and two tie cells) that
``flow/common/spares.tcl`` places in a grid over each partition's core and
over each of the top's fenced regions. A late logic fix can use them by a
change of the metal layers inside the block alone, which leaves its outline,
pins and supply stripes as they are. :doc:`floorplan`, Spare cells, gives the
cells of a group and the counts of one flow run: 43 groups in each slice, 60
in the hub and 14 in the top in revision A (2,460 cells), and 41, 60 and 14
in revision B (2,380 cells). The route-5 layouts carry no spare cells yet.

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
       corner loaded, against the partitions' routed views of that corner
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
which it must fail. The last run's figures are in the run record Hand-off
views of the top.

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

The block is not signed off. The slice passes its whole run
(signoff-slice-2). The hub's whole run fails, and the top's first whole run
(signoff-top-A, on the route-4 layout) failed four checks that are fixed
since. The route-5 top passed the slack and electrical checks
(signoff-top-eco) but has had no whole run, and revision B has had none at
any level. These rows stand in the pending list:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - row
     - what stays open
   * - ``gmc_top:levels``
     - The top's levels check needs a passing whole run of every partition,
       and the hub's fails on its RTL comparison.
   * - ``gmc_dist:rtl``
     - The sign-off RTL comparison leaves the hub's queue counters and the
       allocators' last-grant masks unpaired and fails. The proof of the
       final netlist against the RTL, the equivalence check against the
       synthesized netlist and every gate-level test pass. The cause is not
       found.
   * - ``outline_revision_b``
     - Revision B is 1.47:1. The specification asks for 1.6:1 and also for
       the same height with 8% of the width ceded, which cannot both hold.
       A 1.6:1 outline at the ceded width would be 299.2 um tall and move
       every east and south pin. The Revision B section governs
       (:doc:`plan`, Open items), and revision B's area goal takes the ceded
       outline.
   * - ``gmc_top:ir``
     - ``tool:`` the sign-off IR check cannot spread a partition's current
       over the top's via sites and reads 4.97% and 4.83%. Our own check,
       ``make top-ir``, stands in for it (1.52% and 1.99% of the top's 2%).

These figures rest on estimates or were not measured:

* The SRAMs have a typical-only timing and power view. Every slow and fast
  slack through them uses that view with a 10% derate, every power and drop
  figure uses its typical power, and the views give the SRAMs no leakage, so
  the idle current leaves them out.
* The Liberty views' input setup on the register port is up to 15.5 ps
  optimistic against flat timing of the routed levels, in five of the six
  corners of the two revisions (run record Hand-off views of the top). It is
  a 10 ns clock with about 9.4 ns of slack, and the cause is not found.
  Every other port group agrees within 3.3 ps. ``make handoff-check`` fails
  its timing item on it, and its outline item until revision B has a whole
  run.
* The Liberty views are of the functional mode. The scan ports' shift
  budgets, paths between the two clocks and paths from the resets are not
  in them.
* The idle power comes from levels routed at different times, before the
  top's last ECO, and revision B's is not measured. The top's own
  full-load power is that of signoff-top-A, on the route-4 layout.
* The clock arrivals of ``make port-clocks`` are for the functional mode at
  the slow and fast corners, without on-chip variation. The typical corner
  and the shift mode were not run.
* The use of the port budgets is measured for revision A only.
* No DRC of the GDS and no trial route of the LEF at a chip level have been
  run, and the LEF's pin shapes have not been compared with the GDS.
* The route-5 layouts carry no spare cells. The layouts that add them will
  change the figures above a little, and their runs will replace them.
