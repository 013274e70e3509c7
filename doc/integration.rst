Integration notes
=================

``gmc_top`` is delivered as a hard block in two revisions that share one RTL
and one synthesized netlist. Revision B cedes the eastern 8% of revision A's
width over the full height. The outlines follow from the synthesized
netlists and are given in :doc:`floorplan`, Outline. They are fixed when the outline joins
the sign-off limits. The ports and their behaviour are specified in
:doc:`interface`.

Not yet available
-----------------

* Every view of the block below, in either revision. The partitions are
  routed and have their own GDS and timing views, but the top is only placed,
  and no level has signed off.
* Pin files, and with them the final pin coordinates of both revisions.
* Measured power, static drop and clock latency at the port registers.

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

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Pin
     - Expected
   * - ``clk``
     - 1.20 GHz in functional mode and 100 MHz in shift, free running,
       including while ``rst_n`` is low
   * - ``reg_clk``
     - up to 100 MHz, no phase relation to ``clk``
   * - ``rst_n``
     - asynchronous, synchronized inside, held for the time stated in
       :doc:`interface`, Resets. The L1's miss and fill logic must be reset
       with it.
   * - ``reg_rst_n``
     - asynchronous, synchronized inside, independent of ``rst_n``
   * - ``scan_en``, ``test_mode``
     - low in functional mode and high in shift

The block gates its own partitions' clocks. Only clock gates, buffers and
inverters lie between ``clk`` and any register, and no clock leaves the block.

Port timing
-----------

The budgets are those of the specification (:doc:`plan`, Targets). Each
counts from the mean clock arrival at the block's port registers. For inputs
it is the time the chip may take after that edge, and for outputs the time
the chip needs before the next one. Every minimum delay is 0. The block is
closed with a BUFx2 driving each input and 10 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Budget
     - Block's share of the 833 ps cycle, after 25 ps of uncertainty
   * - ``tri*``, ``sta*``
     - 375 ps
     - 433 ps
   * - ``umm*``
     - 300 ps
     - 508 ps
   * - ``fill_*``, ``miss_*``
     - 455 ps
     - 353 ps
   * - ``reg_*``
     - 4 ns on ``reg_clk``
     -

The clock latency to the port registers is given in the Liberty views, so
the chip's tree must be balanced to them.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 16 28

   * - Edge
     - Ports
     - Pins
     - Layers
     - Place
   * - north
     - ``tri0`` to ``tri3``, ``sta0``, ``sta1``
     - 1,872
     - M3, M5, M7
     - over the hub, the same in both revisions
   * - east
     - ``umm0``, ``umm1``
     - 624
     - M4, M6
     - within the band between the slice rows
   * - south
     - ``fill_*``, ``miss_*``
     - 309
     - M3, M5, M7
     - below the hub, the same in both revisions
   * - west
     - ``reg_*``, clocks, resets, ``scan_*``, ``test_mode``
     - 171
     - M4, M6
     - within the band, the same in both revisions

Revision B
----------

Revision B removes the eastern 8% of the width over the full height. No
north, south or west pin lies in that strip in either revision, so those pins
keep their coordinates. The east pins move west with the edge and keep their
order, layer and height. Placement, clock tree and routing are redone, so
revision B has its own views, and its netlist is proved equivalent to
revision A's.

Power
-----

The block has one supply and one ground. Its mesh uses M8 and M9, and the
chip connects to it on M9. The block's static drop is taken from feed points
on its M9 straps, one a rail every 40 um, which stand for the chip's bump
field. The 3% a rail of the specification covers the block from those points
down (2% in the top, 1% in each partition). The drop above them is the
chip's. The 40 SRAM macros take 224 mW in all, and the cells' power will come
from the workload run.
