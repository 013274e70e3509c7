Floorplan
=========

The block is a rectangle 1.6 times as wide as it is tall. The four slices
stand at its corners and the hub (``u_dist``) stands between them, so that
every slice reaches the hub across one plain channel. The slices are mirrored
(``u_slice0`` R0 at the north-west, ``u_slice1`` MY at the north-east,
``u_slice2`` MX at the south-west, ``u_slice3`` R180 at the south-east), so
each slice's hub corner holds the same pins in the same order. A band of top
area runs west to east between the slice rows and is interrupted by the hub.
The top regions above and below the hub are as wide as the hub and its two
channels. East of the east slices a strip of about 8% of the die width holds
only top logic, decap and filler, and revision B removes it.

Every outline is derived from data by ``flow/common/geometry.tcl``: the cell
area of each partition's netlist, the macro sizes in their LEF views, the
track pitches in the technology LEF and the port widths of the netlists. The
figures below are from the netlists placed last. The flow recomputes them
whenever a netlist changes, until the outline is frozen with the limits.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - revision A
     - revision B
   * - die (um)
     - 520.560 x 325.08
     - 478.656 x 325.08
   * - slice (um)
     - 181.440 x 139.86
     - 175.392 x 139.86
   * - hub (um)
     - 92.448 x 151.20
     - 85.968 x 151.20
   * - band between the slice rows (um)
     - 45.14
     - 45.14
   * - plain channel, slice to hub (um)
     - 11.5 to 11.52
     - 11.5 to 11.52
   * - partition utilization at the start of placement
     - 60%
     - 65%
   * - eastern strip (um)
     - 41.904 (8.05%)
     - none

Revision B keeps the die height, the band and the west edge. Its slices keep
their height and lose width, and its hub keeps its height.

Derivation
----------

Utilization is the cell area at the start of placement over the core area
that macros leave free. Scan flops replace the plain flops after the
floorplan, so the cell area is counted with every plain flop at the area of
its scan twin (``DFFHQNx1`` 0.2916 um2 becomes ``SDFHx1`` 0.3645 um2). Taps
and endcaps are not counted.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - cell area (um2)
     - after scan (um2)
     - core, A (um2)
     - core, B (um2)
   * - gmc_slice
     - 39,541
     - 9,528
     - 5,685
     - 6,380
     - 24,981
     - 24,163
   * - gmc_dist
     - 49,917
     - 11,818
     - 7,345
     - 8,207
     - 13,678
     - 12,625
   * - gmc_top
     - 5,401
     - 2,047
     - 864
     - 1,013
     -
     -

A slice's core holds its ten SRAMs (14,348 um2) besides its cells. The
sizes follow in this order.

- Pin slots are every other track. On M4 and M6 an edge holds
  1/0.096 + 1/0.128 = 18.23 pins per um, on M3 and M5 1/0.072 + 1/0.096 =
  24.31, and on M3, M5 and M7 together 32.12. No edge is planned above 90%
  of its slots.
- The band must hold the 624 micromap pins at the east edge:
  624 / 18.23 / 0.9 = 38 um, so the plan's 45 um floor governs. On the grid of
  two placement rows the band is 45.36 um, and snapping the mirrored slices'
  pins to the top's tracks leaves 45.14 um.
- Each slice must face the hub over enough edge for its 654 bank pins
  (requests, returns, credits and hit reports): 654 / 18.23 / 0.9 = 39.9 um.
- The hub's north edge carries the 1,872 pins of the six north clients on M3
  and M5: 1,872 / 24.31 / 0.9 = 85.6 um. That sets the revision-B hub width
  (85.968 um). Its height follows from the revision-B core area,
  12,625 / (85.968 - 1.08) + 1.08 = 149.8 um, rounded so that both slice faces
  are whole rows: 151.20 um, with faces of 52.92 um. Revision A keeps that
  height and takes its width from its own area: 92.448 um.
- Revision A fixes the die. With the slice core width W, the channel c, the
  hub width Wh, the band B, the core margin m and k = 1.6 x 0.92, the slices,
  channels and hub fill the western 92% of the die when
  2W^2 + (4m + 2c + Wh - k(B + 4m))W - 2kA = 0. This gives slices of
  181.44 x 139.86 um.
- The die is 2 x 139.86 + 45.36 = 325.08 um tall and 1.6 times that wide,
  520.128 um, widened by 0.432 um so that the 8% strip (41.904 um) starts
  east of the slices after rounding. Revision B is 478.656 um wide.
- Revision B keeps the slice height, so its slice width comes from its own
  core area: 175.392 um.
- Widths are rounded up to 0.432 um (whole sites and M1, M3 and M5 tracks),
  heights to 0.54 um (two rows). The partitions' cores stand 0.54 um inside
  their outlines.

The plan's estimates (45,000, 60,000 and 25,000 cells) gave a die of about
540 x 338 um. The synthesized netlists are smaller in every level, and most
in the slice, whose outline is now close to the least that its SRAMs allow:
164.84 x 136.96 um with logic channels of 6 um and 4 um between the tag pair
and the data row.

Slice
-----

The slice is drawn in its own R0 frame with the hub corner at the
south-east. The SRAMs stand along the outer edges.

- The eight data SRAMs form a row along the north edge, about 1 um from it.
  They stand in four facing pairs, the low and high halves of one line
  (``g_pair[p].u_ram.u_low`` and ``u_high``). The west SRAM of a pair is
  mirrored (MY), so both pin edges face the logic channel between them, and
  pairs stand back to back. The leftover width is shared by the four
  channels and a fifth along the east edge, where the fill pins enter. Each
  channel is 9.3 um wide in revision A and 8.1 um in revision B.
- The two tag SRAMs face each other across a channel of the same width in the
  south-west corner, about 1 um from both edges.
- The bank logic takes the south-east, between the tags and the hub corner.
- Every SRAM has a keep-out of 1 um, where the rows are cut.

.. list-table::
   :header-rows: 1

   * - edge
     - signals
     - layers
     - place
   * - east, south part
     - ``breq_*``, ``ret_*``, ``credit_return``, ``hit_*`` (654 pins)
     - M4, M6
     - faces the hub, from the band outward
   * - east, north part
     - fill, miss, op, busy, clock, reset, scan (387 pins)
     - M4, M6
     - faces the top region above or below the hub
   * - south, east end
     - ``quota`` (16 pins)
     - M5
     - faces the band

The fill, miss and op handshakes stay at the east edge. We also placed them
on the band-facing south edge next to the hub corner. On the same netlists
the top's worst slack at placement then fell from -689 ps to -966 ps and its
total negative slack from -29.3 ns to -47.1 ns.

Hub
---

The hub holds no macro. Its pins face its neighbours.

.. list-table::
   :header-rows: 1

   * - edge
     - signals
     - layers
   * - north
     - client ports 0 to 5 (``cli_*``, ``rsp_*``, 1,872 pins)
     - M3, M5
   * - west, upper and lower face
     - banks 0 and 1 (``u_slice0``), banks 4 and 5 (``u_slice2``)
     - M4, M6
   * - east, upper and lower face
     - banks 2 and 3 (``u_slice1``), banks 6 and 7 (``u_slice3``)
     - M4, M6
   * - east, band
     - client ports 6 and 7 (624 pins)
     - M4, M6
   * - west, band
     - ``quota``
     - M4, M6
   * - south
     - sequencer, configuration, ``busy``, clock, reset, scan
     - M3, M5

A slice and the hub list the bank signals in one order and spread them
evenly over faces of equal length, each starting at the band. The wires
through a channel therefore run straight across it and never cross. The top
lists the client ports in the hub's order too, so the north die pins stand
above the hub pins that they feed.

Top
---

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - span
   * - north
     - ``tri0`` to ``tri3``, ``sta0``, ``sta1``
     - 1,872
     - M3, M5, M7
     - 192.94 to 272.86 um, shared by both revisions' hubs
   * - east
     - ``umm0``, ``umm1``
     - 624
     - M4, M6
     - the band
   * - south
     - ``fill_*``, ``miss_*``
     - 309
     - M3, M5, M7
     - 181.44 to 284.36 um, below the hub and its channels in both revisions
   * - west
     - registers, clocks, resets, scan
     - 171
     - M4, M6
     - the band

No north, south or west pin stands in the eastern strip, and none moves
between the revisions. The east pins keep their order, layer and height.

Tracks
------

All levels use the platform's track pitches, but the M6 tracks start at
20 nm instead of 16 nm. Mirroring a slice about its x axis reverses the
offset between its M4 and M6 tracks. Both layers' pins land on the top's
tracks in every orientation only when that offset is half of the layers'
common step of 16 nm. The same reason limits the slice's north and south
pins to one vertical layer (M5).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - width (um)
     - pitch (um)
     - use
   * - partitions
     - M1, M2
     - 0.018
     - 0.54
     - rails
   * - partitions
     - M5
     - 0.12
     - 5.4
     - straps, also over the SRAMs' M4 supply bars
   * - partitions
     - M6
     - 0.288
     - 5.4
     - straps and supply pins
   * - top
     - M5
     - 0.12
     - 5.4
     - straps in the top area only
   * - top
     - M6
     - 0.288
     - 10.8
     - straps in the top area only
   * - top
     - M7
     - 0.544
     - 10.8
     - straps over the whole die, also across the partitions
   * - top
     - M8
     - 1.8
     - 5.6
     - mesh
   * - top
     - M9
     - 2.0
     - 6.0
     - mesh, fed at one point a rail every 40 um

M8 and M9 carry only power, so their straps are as wide and as close as the
rules allow. M9 takes the layer's widest strap (2.0 um). M8 stays at 1.8 um,
because 2.0 um M8 straps shut in the M7 pins at the north edge. With the
first mesh (1.6 um straps every 20 um) the top's own IR check read 3.37% on
VDD and 5.30% on VSS, most of it in the spreading around single feed points
on a thin M9 strap.

Current enters a partition's M6 straps only where a top M7 strap crosses
them, which the 10.8 um pitch keeps well under the 20 um that the partition
IR budget assumes. The top's M1 to M6 shapes stop at the partitions, whose
abstracts block M1 to M6 over their whole area.

The top's M5 straps stand every 5.4 um, as in the partitions, so that no top
cell is more than 2.7 um along its rails from a via stack. With M5 every
10.8 um, the band of top logic between revision B's north slices, which
holds a row of clock buffers, dropped 2.36% on VSS in the sign-off IR check
(``runs/top-ir-pins.rst``).

A partition's abstract writes each of its M6 supply straps as one pin shape
for each of its own M5 straps of the same net, cut halfway between
neighbouring M5 straps. The shapes of a strap abut and together are the
strap; the middle of each is a point where the partition takes current from
it. The sign-off IR check draws a hardened partition's current at the middle
of each pin shape, so it then spreads the current along the strap as the
partition does. With one shape a strap, it drew a slice's whole current at
26 points in the slice's middle and read over 5%. Where a top M7 strap
crosses a cut between two shapes, the grid builder places a narrower cut
array (4 by 5 cuts instead of 4 by 7), which happens at 832 of revision A's
via arrays over its east slices and nowhere in revision B.

The IR check of each level is fed where the current really enters it. Each
configuration includes a generated ``signoff/NAME.sources.toml``, which
``scripts/power_sources.py`` writes from the top's routed DEF and each
partition's own:

- The top is fed on M9 at one point a rail every 40 um in both directions,
  on the M9 strap of that rail nearest to a 40 um lattice centred on the die.
  The VSS points are offset from the VDD points by 20 um in x and in y, as in
  a staggered bump field.
- A partition is fed at the M6 to M7 vias that the top places over it,
  converted into the partition's coordinates through the instance's
  placement and orientation. The script fails when a via lands on no M6
  strap of its net, when a strap has no via, or when two vias on one strap
  are more than 20 um apart.

The top's M7 straps run the full height, so the two west slices see the same
sites and so do the two east slices. The east pair (``u_slice1`` and
``u_slice3``, mirrored in x) has 16 VDD sites on each strap against 17 in
the west pair, and its straps run on for up to 10.1 um past the last site at
the outer edge, where the first data macro stands. IR runs with both sets
found the east pair's drop the larger by up to 0.08 points, so the slice's
IR check uses the sites of ``u_slice1``, which stand for all four copies.
The script must be run again whenever the top's grid or a partition's outline
or placement changes.

Revision B
----------

``REVISION=B`` runs the same scripts into ``build/flow/NAME-revB``. The
geometry then narrows the die by the strip, sizes the partitions at 65% and
places the east slices and the hub further west. The hub's north edge was
sized for revision B from the first synthesis, and the north, south and west
die pins are placed from spans that both revisions share, so they are the same
in both.

Top regions
-----------

The top's transport registers only shorten a path where they stand at the
right end of it, and placement by wire length alone leaves a register
anywhere on the line between its two ends. ``flow/gmc_top/regions.tcl``
therefore fences them, finding each group by its connections and not by
name. Every region is a fence, and no two may overlap.

.. list-table::
   :header-rows: 1

   * - region
     - holds
     - place
   * - one strip for each partition edge
     - registers whose outputs reach only that edge's pins, through buffers
       alone, and any copy that loads the same data
     - along the edge, 2 um from the partition, 16 um deep and as long as
       the pins it serves, at least square
   * - control
     - the miss arbiter, fill receiver, fill sequencer and clock gating, and
       registers that feed several partitions whose pins lie around it
     - below the hub, between the strips of the south slices, from the die's
       south edge to the hub's south strip
   * - reset
     - the partitions' reset synchronizer
     - in the band beside the hub's west edge, 16 um square

Registers that feed both north slices (the north row's copy of the fill entry
and data) are left to the placer, which sets them between their source and their pins.
A box at the pins made the wire from the source take the whole cycle.

.. list-table::
   :header-rows: 1

   * - region
     - cells, revision A and B
   * - hub, north edge (north port input registers)
     - 282
   * - hub, east edge (micromap port input registers)
     - 94
   * - hub, south edge (sequencer slot and settings)
     - 30
   * - each slice, hub-side edge (taken, grant, fill-write and invalidate
       pulses)
     - 7
   * - control
     - 1,125
   * - reset
     - 2

The wake copies of the port valids load the same data as the port input
registers, so they stand in the hub's north and east strips, about 170 um
from the root gates, which sit at the top of the control region.

Placement
---------

Each level is placed with timing at the slow corner (SS, 0.63 V, 100 C) and
its own constraints, after the power grid. Scan flops replace the plain flops
before placement starts, and the chains are stitched by location after
global placement. Clocks are ideal, slew and fanout are repaired, and a
global route measures congestion. The SRAMs have only typical views, and the
top times its partitions by views written from their placements, so all
slacks below are estimates.

The first placement (place-1 in the runs table) left the top 647 ps short in
revision A, on one-cycle loops between the slices and the logic below the
hub. Its figures and the fix are in the runs records "First placement of
every level" and "Transport registers at the top". The table below is the
second placement (place-2), with the transport registers and regions.

.. list-table::
   :header-rows: 1

   * - level
     - revision
     - utilization at the start
     - worst slack (ps)
     - total negative slack (ps)
     - most tracks over a gcell's capacity
   * - gmc_slice
     - A
     - 59.7%
     - -38.6
     - -108.7
     - 3
   * - gmc_dist
     - A
     - 59.8%
     - -7.3
     - -12.9
     - 6
   * - gmc_top
     - A
     - 1.9%
     - -5.4
     - -5.4
     - 1
   * - gmc_slice
     - B
     - 64.8%
     - -25.3
     - -717.9
     - 5
   * - gmc_dist
     - B
     - 64.4%
     - +3.9
     - 0
     - 5
   * - gmc_top
     - B
     - 2.3%
     - +11.2
     - 0
     - 1

Capacity here is the router's capacity less its 25% reserve, and every gcell
over it still had free tracks. The worst paths are these.

- The slice's worst paths run from the compare stage's set register to the
  copy of the set's LRU ranks that the decision reads, through the set match
  of the bypass from the op ahead. They miss by 39 ps in revision A and 25 ps
  in revision B, and are left to timing repair, which this stage does not
  run.
- The hub's worst paths run from the sequencer's op inputs to the client
  queues' ready registers. They miss by 7 ps in revision A and meet timing
  in revision B.
- The top's worst path runs from the hub's return registers to the micromap
  response pins, about 250 um away, against their 300 ps budget. It misses by
  5 ps in revision A and meets timing in revision B, where the east edge is
  closer to the hub.

Spare cells
-----------

Every level carries groups of spare cells, so that a late logic fix can be
made in metal alone. ``flow/common/spares.tcl`` adds them in the placement
stage once the scan chains are stitched, ahead of electrical repair and
detailed placement, so that legalization places the other cells around
them. A group is ten regular-threshold cells side by side on one row:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - inputs
   * - ``TIELOx1``
     - 1
     - none, drives the group's low net
   * - ``INVx2``
     - 2
     - low
   * - ``NAND2x1``
     - 2
     - high
   * - ``NOR2x1``
     - 2
     - low
   * - ``AO22x1``
     - 1
     - low
   * - ``SDFHx1``
     - 1
     - D, SI and SE low, clock on ``clk``
   * - ``TIEHIx1``
     - 1
     - none, drives the group's high net

The kit has no multiplexer outside the drives that the flow does not use,
so the AO22 with one of the group's inverters on the select serves as one.

Group anchors form a grid with a pitch set in each level's settings. In a
partition the grid covers the core, and an anchor over an SRAM or its halo
gets no group. At the top the grid covers each fenced region, with at least
one group a region, because that is where the top's own logic stands, and
each group joins its region's fence. A group takes the nearest run of free
sites on one row within half a pitch of its anchor, clear of taps, fixed
cells and blockages, and is fixed there. The places depend only on the
floorplan, so every run gives the same names (``spare_N_MEMBER``, such as
``spare_7_nand_1``) in the same places. ``spares.rpt`` in the stage folder
lists every group.

.. list-table:: Spare groups and all standard cells in the final DEF of each level (make-signoff-5)
   :header-rows: 1

   * - level
     - pitch (um)
     - revision A
     - revision B
   * - gmc_slice
     - 19
     - 43 groups, 430 of 47,211 cells (0.91%)
     - 41 groups, 410 of 45,844 cells (0.89%)
   * - gmc_dist
     - 15
     - 60 groups, 600 of 66,293 cells (0.91%)
     - 60 groups, 600 of 64,832 cells (0.93%)
   * - gmc_top
     - 40
     - 14 groups, 140 of 14,687 cells (0.95%)
     - 14 groups, 140 of 14,677 cells (0.95%)

Taps, fill, decap, SRAMs and the top's partition instances are not counted. The slice's grid loses 20 of its 63
anchors (22 in revision B) to the SRAMs.

The gates, the tie cells and the two tie nets are marked dont_touch, so
repair and resizing never change them. The flop is left free, because the
tree builder must connect its clock pin to a leaf, and it refuses a
dont_touch cell. It is clocked so that an ECO that takes it needs no new
clock wire. It is made after the chains are stitched and joins none of
them, so the chain lengths stay as planned. Its output is left open, as
are the gates' outputs.

An ECO uses a spare by moving its inputs from the tie net to the nets of
the new logic, connecting its output, and routing those nets again. No
cell is added or moved, so the base layers stay as they were. A flop taken
into the logic stays out of the chains, and the sign-off command's
structure check finds nothing to list for an unused group.

Floorplan check
---------------

``make flow-check`` (``scripts/floorplan_check.py``) reads the DEF of the
power grid stage and the placed DEF of every level of one revision and fails
on any of these:

- partition utilization at the start of placement off its target (60% or
  65%) by more than 1.5 points, judged at the scan-flop area while plain
  flops remain;
- a pin on the wrong edge or layer, pins on one layer of one edge closer than
  two tracks, or more pins than two-track slots;
- at the top, a north pin outside the hub's span, a south pin not below the
  hub, an east or west pin outside the band, a north, south or west pin in
  the eastern strip of revision A, or a pin that differs between the two
  revisions (a missing revision fails);
- an SRAM turned by 90 degrees, not fixed, or with another SRAM or the edge
  within 6 um in front of its pins;
- a partition not in its planned orientation, in the strip, more than 12 um
  from the hub, a band under 45 um or an aspect other than 1.6:1 in
  revision A;
- a slice pin more than 1 um from the hub pin of the same bank signal across
  the channel, or north die pins out of the hub's pin order;
- a placed cell inside a keep-out, or an unplaced cell;
- scan chains other than eight on ``clk`` in a partition, or four on ``clk``
  and one on ``reg_clk`` at the top, or chains of one clock whose lengths
  differ by more than 10%;
- signal or clock layers above M6 in a partition or above M7 at the top, a
  partition grid above M6, a top grid without M7, M8 and M9, or M7 straps
  wider apart than 20 um.

It does not judge timing or congestion. With ``--unplaced`` it judges the
floorplans alone and says that placement was not judged.

Clock tree and routing
----------------------

Each partition goes on from its placed database in four stages, each of
which saves its own database and DEF (``make gmc_dist-cts``, ``-groute``,
``-droute`` and ``-finish``, with ``REVISION=B`` for revision B).

- ``cts`` buffers bare ports, builds the clock tree, reads the constraints
  again and repairs slew, setup and hold on estimated wires.
- ``groute`` routes globally, stops on any overflow, and repairs timing
  again on the routes.
- ``droute`` fills the rows with decaps and fillers and routes in detail.
- ``finish`` writes ``final.odb``, ``final.def`` and the netlist, then
  extracts the layout and reports timing on the extracted wires.

``make gmc_dist-gds`` streams ``final.gds`` from the DEF, and
``make gmc_dist-views`` writes the partition's timing model for the slow,
typical and fast corners into the abstract folder, one corner a session.

Corners and constraints
~~~~~~~~~~~~~~~~~~~~~~~

Setup is repaired at the slow corner (SS, 0.63 V, 100 C) and hold at the
slow and fast (FF) corners together, since the fast corner sets most hold
buffers. The SRAMs have a typical view only, which both corners read, so
every slack through them is an estimate.

The flow reads the functional constraints with ``scan_en`` and
``test_mode`` left free. Hold repair then also sees the paths from each
scan flop into the next one's scan input, which are timed only in shift
mode and have no other hold margin. The partition budgets count from the
mean clock arrival at the registers, which exists only once the tree is
built, so the constraints are read again right after it.

The timing views are written from the functional constraints without their
driving cells, which the timing model would otherwise count into every
arc. The routed abstract (``final.lef`` beside the layout) has the same
outline, pins and routing blockages as the abstract written at the power
grid stage, which the top is floorplanned with. It differs only in the
SLVT implant layers, which it also covers.

Clock tree
~~~~~~~~~~

- The root and tree buffers are LVT ``BUFx12``, ``BUFx8`` and ``BUFx4``.
  Clock wires are estimated on M5, where the tree is routed, at 19 ohm/um
  rather than the platform's 51 ohm/um averaged over all layers.
- Skew is bounded at 25 ps. The registers at a partition's ports must stay
  within 30 ps of the mean arrival, and an unbounded tree spends skew on
  timing.
- The SRAM clock pins are taken off the clock net before the tree is
  built. The tree builder would otherwise clock the SRAMs from a tree of
  their own, well before the flops. After the tree each SRAM gets a copy of
  the nearest leaf buffer, driven by that leaf's parent net. Joined to a
  leaf instead, the 25 fF clock pins of two SRAMs slowed the leaf's edge to
  113 ps and put the SRAMs 85 ps after the flops.

Port buffers
~~~~~~~~~~~~

Every port that switches must meet only buffers or inverters inside the
partition. After placement 1,382 ports of the hub and 352 of the slice met
a flop or a gate directly. Each such port gets a ``BUFx2`` at its pin
before the tree is built. These buffers are kept out of timing repair,
because the repair removes buffers that it finds of no use. Without them,
48 ports of the hub were still bare after routing. A second pass after the
repair on global routes catches any port that the repair leaves bare.

Margins
~~~~~~~

.. list-table::
   :header-rows: 1

   * - margin
     - value
     - reason
   * - setup
     - 10 ps
     - wires still to be routed and the repair's own estimate
   * - hold
     - 15 ps
     - flat timing across the levels reads hold inside a block 4 to 6 ps
       worse than the block alone, and the top's tree is balanced to the
       views
   * - clock skew
     - 25 ps
     - port registers within 30 ps of the mean arrival

The SRAM inputs need 50 ps of hold at every corner, which the repair meets
with buffers in the logic channels in front of the macro pins.

Routing
~~~~~~~

Signals route on M2 to M6 and clocks on M4 to M6. M1 carries only pins and
rails. Decaps and fillers of all three thresholds go into the rows before
detailed routing, because a decap placed after it can break spacing to the
wires. The kit's technology LEF has no antenna rules, so no antenna repair
runs. The layout is written before extraction, which drops the router's
patches. The GDS is streamed by KLayout with the platform's layer map. Each
standard cell stays an instance of the platform's own cell layout, and the
SRAMs stay empty cells of their LEF names, since the kit has no layout for
them.

Results
~~~~~~~

Slacks below are at the slow corner for setup and at the fast corner for
hold, on extracted wires. The flow's own figures come from the finish
stage, and the sign-off figures from the sign-off command's slack, clocks,
electrical, routing and placement checks, which were run on revision A
only. Paths through the SRAMs rest on their typical view and are estimates.
Utilization counts every cell but taps, decaps and fillers over the core
area that the SRAMs leave free.

.. list-table::
   :header-rows: 1

   * - level
     - revision
     - setup, flow (ps)
     - hold, flow (ps)
     - setup, sign-off (ps)
     - hold, sign-off (ps)
     - global route overflow
     - router violations
     - utilization at the end
   * - gmc_slice
     - A
     - +14.8
     - +12.7
     - +19.8
     - +13.2
     - 0
     - 0
     - 65.4%
   * - gmc_dist
     - A
     - +5.8
     - +14.2
     - +19.9
     - +7.1
     - 0
     - 0
     - 67.8%
   * - gmc_slice
     - B
     - +10.7
     - +12.8
     - not run
     - not run
     - 0
     - 0
     - 70.7%
   * - gmc_dist
     - B
     - +19.5
     - +13.6
     - not run
     - not run
     - 0
     - 0
     - 73.1%

In the slice of revision A the sign-off command reads a clock latency of
235 ps at the slow corner, 27 ps of skew, port registers within 18 ps of
the mean arrival and a clock slew of 29 ps at the typical corner. On the
hub the sign-off command's clock check did not finish within its time-out
of 60 minutes, so the hub's skew at its 5,177 ports is not yet checked. The
flow's own report puts the hub's register clock arrivals between 206 and
255 ps at the slow corner, derates included. The slice and the hub each
route in under two minutes on four threads.

- Setup after the tree is met in every partition. Global routing costs 13
  to 40 ps, in the hub on the return crossbar and the queue-to-allocator
  loop, in the slice on the tag compare and the LRU update, and the repair
  on the routes wins it back. The hub then reads -0.5 ps on global routes
  and +5.8 ps after extraction, which the sign-off command reads as
  +19.9 ps.
- Hold is met with the 15 ps margin at the fast corner. The repair adds
  about 2,900 hold buffers in the hub and 1,500 in the slice.
- Every partition keeps SLVT under 9% of its cells.

Top clock tree and routing
--------------------------

The top goes on from its placed database in the same four stages as the
partitions (``make gmc_top-cts``, ``-groute``, ``-droute`` and ``-finish``),
and ``make gmc_top-gds`` streams its ``final.gds``. Every stage times the
partitions by their routed views at the slow and the fast corner. A
partition without a routed view is timed by its placed view at both
corners, which has an ideal clock inside, and the figures are then
estimates.

Root gates and their enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree balances the top's registers against the partitions' registers,
and takes each partition's insertion delay (about 240 ps at the slow
corner) from its view. A root gate stands ahead of that insertion and of
its own gated wire, so it sees the clock well before the registers that
form its enable. In the routed layout the gates are clocked 255 ps (hub)
to 372 ps (north slices) before the mean arrival at the top's registers.
The enable must settle within what is left of the cycle, so the enable
logic is kept short and close to the gates.

- The five gates stand side by side in the top row of the control region
  below the hub, centred between the slices' clock pins. The gated clocks
  leave through the channels on both sides of the hub.
- Before the tree is built, the enable logic of the gates (68 cells, 29 of
  them registers: the port-valid copies, the registered busy flags, the
  hold terms and the idle counters) is moved beside the gates and held in
  the control region. Placement puts the port-valid copies beside the
  port input registers at the hub's north and east edges, because they
  load the same data, and their wires then ran round the hub.
- The port-valid copies are port registers, so they stay on the common
  tree. Clocking them early would move them away from the mean arrival that
  the port budgets count from.

A tree that ignores the partitions' insertion delay gives the gates their
full margin, but clocks the partitions 300 ps after the top. That cost
4,314 hold buffers on the paths into the partitions and left -227 ps on the
paths out of them, so the balanced tree was kept.

.. list-table:: Gating check and timing of the top, revision A
   :header-rows: 1

   * - layout
     - gating setup, slow (ps)
     - gating hold, fast (ps)
     - WNS, slow (ps)
     - worst hold, fast (ps)
   * - gates in one row, enable logic as placed, after repair at the tree
     - -52
     - +254
     - -52
     - +6.6
   * - tree without the partitions' insertion delay, after repair
     - +86
     - +68
     - -227
     - -144
   * - enable logic beside the gates, after repair at the tree
     - +65
     - +236
     - +14.5
     - +10.7
   * - the same with 30 ps of setup margin, routed and extracted
     - +116
     - +211
     - +33.6
     - +10.3

The slack of each gate is written beside every stage's database as
``STAGE_gating.rpt``.

Clock tree
~~~~~~~~~~

- The root and tree buffers are LVT ``BUFx12``, ``BUFx8`` and ``BUFx4``,
  and clock wires are estimated on M5, as in the partitions.
- Skew is bounded at 25 ps. The tree builder reports the early gates as
  skew, which this bound does not count.
- The partitions' clock pins stay on the tree behind their gates, so the
  partitions' registers are balanced with the top's own.

Scan enable
~~~~~~~~~~~

The flow reads the constraints with ``scan_en`` free, so electrical repair
builds its buffer tree. The tree stage stops if any net of that tree
drives more than 64 loads. The routed top has 129 nets in the tree, and
the largest drives 44 loads.

Margins
~~~~~~~

Setup is repaired with 30 ps of margin and hold with 10 ps. With 10 ps of
setup margin, 16 outputs fed from the hub's return registers met timing at
global routing and missed it by up to 10.8 ps once extracted.

ECO stage
~~~~~~~~~

``make gmc_top-gds`` runs an ECO stage (``9_eco``) on the routed database
before the final stage. Each of its steps notes every cell and its place,
makes its changes, legalises, strips the wires of every net on a new,
resized or moved cell, and routes those nets again around the others.

1. Port buffers, slew and capacitance: the ports that timing repair left
   bare get their buffer again, and electrical repair runs with a 15%
   margin on the extraction of this session.
2. Port register clocks: sign-off holds every register on a port path
   within 5% of the period (41.65 ps) of the port registers' mean clock
   arrival, at each corner. The tree builder balances the top's registers
   against the partitions' clock pins and can leave a branch of port
   registers late behind weak buffers. Each clock buffer above a port
   register that arrives more than 35 ps after the mean, at either corner,
   is upsized to ``BUFx12`` when every port register below it arrives after
   the mean at both corners, so that no early register moves earlier. The
   step is skipped when no register is that late.
3. Setup and hold: repair with 25 ps of setup margin and 20 ps of hold
   margin.

Steps 2 and 3 time the layout on its extraction read back from SPEF. The
constraints are read again on those wires, and the SPEF once more for the
loads, because the port budgets count from the register whose clock arrival
is nearest the mean, and that register is chosen from the wires loaded when
the constraints are read. The final stage does the same before its report.
The flow loads the slow and the fast corner in one session, where that
register is the one nearest the mean at both; sign-off times each corner
alone, and read the worst hold at the fast corner 6.5 ps (revision A,
repaired with 10 ps of margin) and 9.2 ps (revision B) tighter than the
final report did, which sets the hold margin of 20 ps (run record Tops after
the port clock ECO).

Routing
~~~~~~~

Signals route on M2 to M7 and clocks on M4 to M7. Over the partitions only
M7 is free, which carries the fill bus to the north slices and the other
wires across the hub. Global routing left 61 gcell edges over their
adjusted capacity, all with free tracks, at the west and east edges of the
control region, where its wires leave it. Detailed routing ended with no
violations and 707 mm of wire, 69 mm of it on M7.

The GDS is streamed with the platform's layer map. Standard cells and
partitions stay instances of their own layouts. Each partition's GDS is
read in with the cells that the top already holds skipped, so that the
standard cells and vias that both levels use are not drawn twice.

Routed top
~~~~~~~~~~

Both revisions go through the same scripts. The figures below are from the
sign-off command's own extraction, run on the placement, routing, slack,
electrical and clock checks only, with every partition timed by its
routed views. Every item of those checks passed in both revisions, except
the one that asks for their rows in the pending list to be removed. DRC,
LVS, antennas, the power grid, IR drop and flat timing across the levels
were not run on the top yet.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - setup slack, slow (ps)
     - +55.8
     - +47.6
   * - hold slack, fast (ps)
     - +5.2
     - +2.2
   * - gating setup, slow, worst gate (ps)
     - +105.6
     - +93.1
   * - gating hold, fast, worst gate (ps)
     - +219.7
     - +248.3
   * - router violations
     - 0
     - 0
   * - wire (mm)
     - 701
     - 668
   * - top cell area (um2)
     - 2,278
     - 2,378

Repair on global routes buffered about 9,400 nets into or over the
partitions for sharper edges, which no limit asks for. It added 0.6% of
area and kept routing clean, and it adds to the top's power.
