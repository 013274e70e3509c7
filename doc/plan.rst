Assabet-GMC plan
================

Assabet-GMC is the geometry and micromap cache of one shader engine's
ray-tracing subsystem. It is a read-only cache of 32-byte lines. Eight client
ports ask for a line by address and get it back as one 256-bit beat that
carries the request's ID. Misses go to the shader engine's L1 through one miss
port and come back through one 256-bit fill port. A slow register port on its
own clock sets the way quotas and starts an invalidation of the whole cache.

We build it on ASAP7 at 1.20 GHz in three levels: the top ``gmc_top``, one
distribution partition ``gmc_dist`` (instance ``u_dist``, the hub) and four
copies of the slice partition ``gmc_slice`` (``u_slice0`` to ``u_slice3``).
Together they hold about 265,000 cells and 40 SRAM macros. The behaviour seen
at the ports and registers is specified in :doc:`interface`. The miss, fill
and replay protocol and the bank pipeline are model-checked as described in
:doc:`protocol`, and the floorplan's coordinates are worked out in
:doc:`floorplan`.

Targets
-------

These are the specification's targets.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - Core clock ``clk``
     - 1.20 GHz (0.833 ns) at SS, 0.63 V, 100 C
   * - Register clock ``reg_clk``
     - 100 MHz, asynchronous to ``clk``
   * - Modes
     - functional, and scan shift at 100 MHz, with full scan and clock gating
   * - Uncertainty
     - 25 ps setup, 8 ps hold
   * - Input and output delay
     - triangle and state ports 375 ps, micromap ports 300 ps, fill and
       miss 455 ps, register port 4 ns
   * - Hit latency
     - as stated in :doc:`interface`, Latency
   * - Sustained workload
     - at least 4.5 accepted requests a cycle (2.8 with one bank a slice),
       with a request offered on every port every cycle from a working set
       that fits the cache, so that every request hits after warm-up
   * - SLVT share
     - at most 25% of cells, LVT unrestricted
   * - Idle power
     - standard-cell power with clocks running and no request for 64
       cycles at most 15% of full load
   * - Outline
     - rectangle, 1.6 times as wide as tall, partitions start at 60%
       utilization (65% in revision B), plain channels at most 12 um
   * - Layers
     - partitions M1 to M6, top M1 to M7, power on M8 and M9
   * - Static IR drop
     - at most 3% a rail, with 6 mW for each 256x128 and 4 mW for each
       64x256 macro

Units
-----

Clients 0 to 3 are the triangle ports ``tri0`` to ``tri3``, clients 4 and 5
the state ports ``sta0`` and ``sta1``, and clients 6 and 7 the micromap ports
``umm0`` and ``umm1``.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Level
     - Unit
     - Job
   * - top
     - port input registers
     - one register stage for each client port, on the free-running clock
   * - top
     - miss arbiter
     - round robin over the banks' miss requests, then the miss port
   * - top
     - fill receiver and sequencer
     - takes fill beats, writes each into its bank's fill buffer, grants one
       fill or replay op a cycle in the whole block
   * - top
     - register port and register file
     - four-phase handshake on ``reg_clk``, synchronizers, registers on
       ``clk``
   * - top
     - idle detection, root clock gates, reset synchronizers
     - one gate for ``u_dist`` and one for each slice
   * - dist
     - client queues
     - one 16-entry queue a port, head presented every cycle
   * - dist
     - bank allocators
     - one a bank, grant in the cycle the heads are seen
   * - dist
     - return crossbar
     - eight bank returns to eight port return registers
   * - dist
     - way-partitioning controller
     - counts hits by class and recency position, sets way quotas each
       epoch
   * - slice
     - two banks
     - tag pipeline, valid bits, LRU ranks and way locks in flops,
       quota-aware victim choice, miss table, fill buffer, data pipeline

The bank of a line is line address bits 2:0 XOR bits 11:9, the set is bits
8:3 and the tag bits 34:9 (with one bank a slice, bits 1:0 XOR 10:9, and
bits 8:2). The hash is reversible, so bank, set and tag name one line.

``BANKS_PER_SLICE`` is a package constant and sets the size. Two are planned.
One is accepted by the specification, with 128 sets a bank, the same ten
macros a slice and about 2.8 requests a cycle. It is never overridden on a
partition instance.

Pipeline
--------

A hit is counted in rising edges after the edge that loads the port input
register.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - Edge
     - Level
     - Stage
   * - 0
     - top
     - port input register loads the accepted request
   * - 1
     - dist
     - client queue write, a request into an empty queue is at its head at
       once
   * - 2
     - dist
     - allocation, the winner loads the bank request register at the
       slice-facing edge
   * - 3
     - slice
     - slice input register at the hub corner
   * - 4
     - slice
     - bank request register beside the bank, which drives the tag macro
   * - 5
     - slice
     - tag macro read
   * - 6
     - slice
     - tag compare registered, a hit and a valid bit for each way
   * - 7
     - slice
     - decision (hit, waiter or new miss, victim), LRU and lock update, data
       macro read of the pair that holds the way
   * - 8
     - slice
     - data register and pair select, or the fill buffer for fill and
       replay ops
   * - 9
     - slice
     - slice output register at the hub corner
   * - 10
     - dist
     - return input register of the bank
   * - 11
     - dist
     - return crossbar into the port's return register, which drives
       ``rsp``

Work inside a bank may move between edges 4 and 8 where timing needs it.
Every op still enters the slice at edge 3 and leaves it at edge 9, so all
banks keep one latency. From idle the root gates open in the cycle after edge
0, so a request from idle also returns on edge 11.

The client queue and the allocators form a loop of one cycle. Each head goes
to its bank's allocator, the allocator grants in the same cycle and the
granted queue pops, so its next head competes in the next cycle. All of the
loop sits in ``gmc_dist``, which keeps it short.

Returns cannot collide. A hit returns a fixed number of cycles after its
grant, and each queue is granted at most once a cycle. The fill sequencer
names one bank and one client a cycle ahead. In that cycle the bank grants the
sequencer's op instead of a lookup and the client's queue is held, so the
op's beat takes the return slot that the held queue leaves free. At most one
such op is granted a cycle in the whole block.

Banks
-----

Each bank has 64 sets of eight 32-byte ways (128 sets with one bank a slice).

* Valid bits are flops, cleared by the core reset and by invalidate-all in
  one cycle. The tag macro has no reset and no write mask, so valid bits kept
  in the tag word could be neither reset nor cleared without a pass over
  every set.
* The tag macro holds one word a set, 32 bits a way (tag in bits 25:0, owner
  class in bits 27:26).
* LRU ranks are flops (0 is the most recent). A hit or a fill's tag write
  makes the way rank 0.
* A way is locked while the primary miss that chose it as victim is open.

A lookup whose tag matches a valid way is a hit. Otherwise, if an open miss-table
entry of the bank holds the line, the lookup becomes a waiter of that entry.
Otherwise it is a new primary miss. The victim is an invalid unlocked way
first. Then a class that owns fewer ways of the set than its quota takes the
least recently used unlocked way of a class above its quota, and otherwise its
own least recently used unlocked way. Failing both, it takes the least
recently used unlocked way of any class. If all eight ways are locked the
miss does not allocate, and its fill returns the beat without writing the
bank.

The miss table has 16 records a bank, shared by primaries and waiters, so a
miss tag is 7 bits (bank and entry). A lookup takes a credit at its grant and
gives it back at tag compare if it hits. Otherwise the credit stays with its
record until the record is freed. Fill and replay ops take no credit. At one
grant a cycle about seven credits are in flight, which leaves nine records
for misses and waiters.

A fill beat goes into the bank's fill buffer, which has two entries. The bank
then asks the sequencer for its ops.

* An allocating fill holds the bank for two slots. In the first slot it reads
  the set's tag word, closes the entry at tag compare, writes the line into
  the victim way at the data stage and sends the beat to the primary's client
  on the normal return edge. The second slot writes the tag word back with the
  new tag and class, sets the valid bit, makes the way most recent and unlocks
  it. It holds no client.
* A no-allocate fill is one replay slot. It closes the entry and sends the
  beat, and writes nothing.
* Every waiter is served from the fill buffer by a replay op of one slot,
  which holds the waiter's client. The fill-buffer entry and the primary's
  record are freed when every beat of the entry has been sent.

A lookup that reaches tag compare before the entry closes is a waiter. The
bank grants no lookup in either slot of a fill, so the next lookup of the line
reads the tag word after the write-back and hits. Lookups granted more than
one cycle after a no-allocate fill's replay miss again.

The decision reads its tables one edge early, so it applies the work of the
op one stage ahead in the same set. The bank model in :doc:`protocol` shows
a failing case for each of these rules.

* The lock of a victim just chosen, and the unlock at a tag write.
* A record just opened, both for the miss-table match and for the choice of
  a free record.
* Valid bit and owner written by a tag write. The bank sets the valid bit on
  the tag write's own edge, together with the tag word, so the next lookup
  reads both without a bypass.
* LRU ranks updated by a hit or a tag write.

The close of an entry needs no bypass. A lookup one stage behind it still
joins the entry as a late waiter, and the fill buffer serves it. That lookup
can only follow a no-allocate fill, whose replay beat may be the entry's
only one, and it writes its waiter record on the edge at which that beat
loads the data register.

A waiter's record is freed when its beat loads the data register. The
primary's record and the fill-buffer entry are freed on a later edge, once
the primary's beat is out, its way is unlocked and no waiter record names the
entry, so the late waiter holds them until its own replay. The tag
write-back writes at its own tag edge, a bank holds its op request until the
sequencer grants it, and the sequencer grants no bank in the cycle after it
granted that bank.

Distribution
------------

Each client queue holds 16 requests in flops and presents its head every
cycle. Its ready is registered and promises room for two more pushes, because
a request accepted at the port lands one cycle later.

Each bank's allocator first grants the sequencer's op if one names the bank.
Otherwise it picks among the heads for the bank whose queue is not held and
for which the bank has a credit.

* Urgent heads come first, in round robin. A head becomes urgent once its
  bank has granted 16 other lookups while it waited. The count runs one
  cycle behind the grants to keep it off the loop.
* Then the lowest class number wins (class 0 is the highest priority).
* Round robin breaks ties within a class.

The way-partitioning controller adds up the hit reports of all eight banks
each cycle, by class and recency position, in 16-bit saturating counters. At
each epoch end it gives every class one way and hands out the remaining four
by greedy lookahead over the counts, then broadcasts the four quotas to every
bank and clears the counters. The quotas start at two ways each. A register
can fix them instead, within the same bounds.

The controller runs on the dist clock, so the epoch and the computation (at
most 128 cycles, 124 when every step gives one way) stand still while the
dist gate is closed, and a computation cut short goes on with the next
work. The dist's busy flag leaves the computation out on purpose. With the
shortest epoch of 64 cycles, a gate held open for it would reach the next
epoch's end before its idle count expired, and the block would never stop.

Top transport
-------------

The slices stand at the corners, 200 to 300 um from the arbiter, sequencer,
fill receiver and gating logic below the hub, too far for a turn from a
slice's output back to its input in one cycle. Every handshake between them
therefore crosses a register at each end.

* The slices' miss requests, op requests, fill-buffer ready and busy flags
  are registered below the hub before any logic reads them.
* The taken, grant, fill-write and invalidate pulses leave through
  registers beside each slice's pins, and the fill data through one copy for
  each slice row.
* The miss arbiter's and the sequencer's choices are registered before they
  steer the address multiplexer and the allocator slot.
* A bank is left out of a choice for the cycles in which its registered copy
  still shows a request, op or ready that has already been used.

The grant still reaches the bank in the cycle in which its slot leaves for
``gmc_dist``, as the bank's op FIFO needs. The costs, in cycles against a top
without these registers, are listed below. Hits and their 11-cycle latency
are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Path
     - Cycles
     - Added
   * - a bank's miss request to ``miss_valid``
     - 3
     - 2
   * - an accepted fill beat to its bank's fill write
     - 3
     - 2
   * - a bank's op request to its allocator slot
     - 3
     - 2
   * - a fill beat to the primary's beat (fill write and op request)
     -
     - 4
   * - each replay of a waiter (op request)
     -
     - 2
   * - one bank's miss requests, at the least
     - 5 apart
     - 3
   * - one bank's op requests, at the least
     - 4 apart
     - 2
   * - one bank's fill writes, at the least
     - 4 apart
     - 2

The miss port still sends at most one request every other cycle, and the
fill port takes at most one beat every other cycle. The top's flops grew from
955 to 2,047. None of them is gated, so they add to idle power.

Idle and invalidate
-------------------

Each root gate has a counter of idle cycles and closes when it reaches 64.

* The dist gate stays open for a port request, the dist's own busy flag, a
  busy slice, a sequencer slot, a beat in the fill receiver and a register
  write of the settings, which the dist registers.
* Each slice gate stays open for a port request, while the dist is busy (a
  client queue or a bank request register is occupied), while the slice is
  busy, while the top holds a miss, a taken pulse, a fill beat or a grant for
  one of its banks, and during an invalidation.
* Every gate is open while the core is in reset.

A port request opens every gate at once, from copies of the port input
registers' valid flags that load on the same edge (see Root-gate enable for
where they stand). The gates then open for edge 1, and a lookup reaches its slice at
edge 3, before the dist's busy flag could open that slice's gate, so the
latency from idle stays 11. The partitions' busy flags are registered beside
the gates and arrive a cycle late, which only keeps a gate open longer,
because a partition cannot turn busy while its gate is closed. The top's own
terms are registered from their next state. The counters are cleared by the
terms of the cycle before, and each enable takes both cycles' terms, which
covers the cycle in which an expired counter has not yet been cleared. A gate
therefore closes 65 cycles after its last top term and 66 after its
partition's busy flag falls, two cycles later than with unregistered terms.

Invalidate-all is a register command. Each port's ready is the queue's ready
ANDed with a top flop on the ungated clock, which loads "no core reset and no
invalidation". Ready therefore falls a cycle after the write, also while the
dist gate is closed, and the dist gate needs no term for an invalidation. The
extra cycle keeps the register decode off the ready flops at the port edges.
Every client ready is then held low until the block has no queued request,
no op in flight, no miss outstanding and no fill buffered, seen for eight
cycles in a row because the busy flags trail the hand-off of a request across
each boundary. Then every valid bit is cleared in one cycle, through a
register beside each slice, the register access is acknowledged and ready is
released. Fills are taken meanwhile.

A core reset ends an invalidation, because it clears every valid bit and
``invalidate_busy``. The handshake neither takes nor completes an access
while the register file's copy of the core reset is asserted, so the
acknowledge follows on the first edge after that copy is released. A
``COMMAND`` write that the core takes only after a reset starts an ordinary
invalidation on the fourth edge after ``rst_n`` rises, or once its request
has crossed into ``clk`` if that is later. Its eight quiet cycles put ready
back some 10 cycles after the write is performed, which is 14 cycles after
the reset at the earliest instead of 8.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 10 36

   * - Macro
     - Bank
     - Slice
     - Total
     - Use
   * - fakeram_256x128 (16.72 x 84 um)
     - 4
     - 8
     - 32
     - data, two pairs, pair p holds ways 4p to 4p+3 at word {set, way 1:0}
   * - fakeram7_64x256 (33.25 x 46.8 um)
     - 1
     - 2
     - 8
     - tags, one word a set

With one bank a slice, the bank holds all ten macros and the set's top bit
picks the tag macro and the data pairs. Both kinds have one read-write port,
all pins on the left edge on M4, a typical-only Liberty view with 218 ps from
clock to output, and 50 ps setup and hold on every input. They sit behind
our own wrappers and behavioural models. Timing that rests on these views is
an estimate, and we derate it by 10% (240 ps to output).

The tag write-back requires the tag macro to keep its read data on its
output after a read. The FILL slot reads the set's word, and the TAGWR slot
writes it back on the next edge, built from the word still on the macro's
output with only the victim way's field replaced. The word must therefore
stay valid through the cycle after the read, until the write edge, and the
write must sample it before the output changes (50 ps hold against 218 ps
from clock to output). The macro is enabled on both edges, so the write-back
does not depend on what the output does while the macro is not enabled. Our
behavioural model holds the output then and through a write. The kit's
behavioural models of this macro family instead drive unknowns on the output
after an edge without chip enable, and load the stored word on a write.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 50

   * - Clock
     - Mode
     - Period
     - Domain
   * - ``clk``
     - func
     - 0.833 ns
     - everything but the register port's own side
   * - ``reg_clk``
     - func
     - 10 ns
     - register port input, acknowledge and read data
   * - both
     - shift
     - 10 ns
     - ``scan_en`` and ``test_mode`` high

Setup uncertainty is 25 ps and hold uncertainty 8 ps in both modes, with 5%
derate on cells and nets and 10% on the macros.

The clock enters at the west end of the band. The root gates sit below the
hub, next to the fill and miss logic, and each drives one partition's clock
pin. Only integrated clock gates, buffers and inverters are on the clock
network. The gates are ICG cells whose test enable is ``test_mode``.

ASAP7's scan flops have no asynchronous reset, so every flop has a
synchronous reset or none. ``rst_n`` and ``reg_rst_n`` are asynchronous at the
pins and each passes a two-flop synchronizer in its own domain.

* The partitions have a core reset synchronizer of their own, which drives
  only their five reset pins and stands in the band beside the hub. Each
  partition registers its reset once more.
* The top's logic takes its own synchronizer's output registered once, from
  four copies that stand among the north port registers, the micromap port
  registers, the units below the hub and the register file. The port ready
  flops fall from the synchronizer's output, one edge before any input
  register is cleared.
* The core side of the register handshake is reset by the register reset
  synchronized into ``clk``, and takes no access while that reset is
  asserted. The request from before the reset is still high for a few
  cycles after the reset has cleared the handshake, and would otherwise be
  performed again on every edge. The minimum reset width lets the request
  fall before the reset is released.

The two core synchronizers may resolve a cycle apart. A request taken in the
first cycle of ready reaches ``gmc_dist`` three edges after the top's release,
and a partition released a cycle later is out of reset by then. On entry the
gates are opened by the top's synchronizer, early enough for every partition
to be in reset from the fifth edge. :doc:`interface` states what each reset
alone does.

Full scan covers every flop. Each slice and the dist have 8 chains, and
the top has 4 on ``clk`` and 1 on ``reg_clk``, so the block has 45. No chain
crosses a clock domain. Scan ports stand in the RTL of every level from the
start.

Sizes
-----

Cell area is estimated from the ASAP7 cell library (row height 0.27 um, site
0.054 um). A scan flop (SDFHx1, 1.35 um wide) takes 0.365 um2. For the rest
we take 0.09 um2, which lies between a two-input NAND (0.058 um2) and an
AO22 or XOR2 (0.131 um2). Flop counts follow from the storage above.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 40 12 12

   * - Level
     - Cells
     - Flops
     - Main storage
     - Area um2
     - Per cell um2
   * - slice
     - 45,000
     - 11,300
     - LRU 3,072, valid and lock 2,048, miss tables 2,080, fill buffers
       1,044, data path registers 2,072, pipeline control 870
     - 7,150
     - 0.159
   * - dist
     - 60,000
     - 11,800
     - queues 6,120, return registers 4,264, hit counters 512, bank
       request registers 408
     - 8,640
     - 0.144
   * - top
     - 25,000
     - 1,000
     - port input registers 376, fill receiver 264, register port 200
     - 2,520
     - 0.101

Utilization is the cell area at the start of placement (after scan, before
the clock tree and repair) over the core area not covered by macros. A slice
holds 14,350 um2 of macros (11,240 data and 3,110 tag). At the estimates above
the outlines come out as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 20 20

   * - Level
     - Area at 60%
     - Outline at 60%
     - Area at 65%
     - Outline at 65%
   * - slice
     - 26,270 um2
     - 180 x 146 um
     - 25,350 um2
     - 174 x 146 um
   * - dist
     - 14,400 um2
     - 103 x 140 um
     - 13,290 um2
     - 95 x 140 um

The slices keep their height, because eight 84 um data macros stand in one
row along the slice's outer edge. They barely shrink at 65%, since the macros
do not.

The die's height is two slices and the band, 2 x 146 + 46 = 338 um, and at
1.6:1 the width is 540.8 um. The slices, the hub and two channels take
2 x 180 + 103 + 24 = 487 um of it in revision A. Revision B removes 8% of the
width (43.3 um) and leaves a die of 497.5 x 338 um, in which the partitions
at 65% take 467 um. Revision B's aspect is an open item (see Open items).

The synthesized netlists came out smaller at every level. :doc:`floorplan`
derives the outlines from their areas by the same rules, and its figures
replace the ones above.

Synthesized sizes
~~~~~~~~~~~~~~~~~

The first synthesis at full size (run synth-1) gave 209,556 cells in the
block with two banks a slice, against 157,300 in a trial with one bank a
slice. ``BANKS_PER_SLICE`` is 2, which comes nearer 265,000 and is the only
setting that meets the sustained workload of Targets.

The netlists of the second placement (run place-2), with every register
kept and the top's transport registers, give these sizes. Cell area is at
the start of placement, before and after the scan flops replace the plain
ones, and utilization is taken as above.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 12 13 13 13 13

   * - Level
     - Estimate
     - Cells
     - Flops
     - Area um2
     - With scan um2
     - Rev A
     - Rev B
   * - slice
     - 45,000
     - 39,541
     - 9,528
     - 5,685
     - 6,380
     - 59.7%
     - 64.8%
   * - dist
     - 60,000
     - 49,917
     - 11,818
     - 7,345
     - 8,207
     - 59.8%
     - 64.4%
   * - top
     - 25,000
     - 5,401
     - 2,047
     - 864
     - 1,013
     -
     -

The block holds 213,482 cells. The top is a fifth of its estimate, and it is
mostly registers: 2,047 of its 5,401 cells are flops.

Floorplan
---------

The hub sits at the middle of the die's height and the four slices take the
corners, mirrored so that each slice's hub corner holds the same pins
(``u_slice0`` north-west R0, ``u_slice1`` north-east MY, ``u_slice2``
south-west MX, ``u_slice3`` south-east R180). The north slices face the upper
part of the hub's west and east edges and the south slices the lower part,
across plain channels of at most 12 um. A band of top area runs between the
slice rows from the west edge to the east edge, cut by the hub. Above and
below the hub are top regions as wide as the hub and its channels.

* The north ports land in the top region above the hub. Their input
  registers sit along the hub's north edge, which they enter.
* The micromap ports land at the east end of the band. Their repeaters run
  along the band, their input registers sit at its hub end, and the band
  enters the hub's east edge.
* Fill and miss land below the hub, where the fill receiver, sequencer, miss
  arbiter, idle logic and root gates sit.
* The register port, clocks, resets and scan land at the west end of the
  band.
* The top's registers that drive one partition edge stand in a strip along
  that edge, and the partitions' reset synchronizer stands in the band beside
  the hub. :doc:`floorplan` gives these placement regions.

Slice macros stand along the slice's outer edges, in pairs that face each
other across a logic channel so that no pin faces another macro. Bank logic
lies toward the hub corner. Requests enter at the hub corner. Fill beats, miss
requests, the sequencer's handshakes, clock, reset and scan cross the same
edge farther from the band, facing the top region above or below the hub,
and ``quota`` enters from the band. The bus to the north slices crosses the
hub on the top's M7.

Pin slots
~~~~~~~~~

A pin slot is two tracks of its layer, so that every pin keeps a free track
beside it. The technology LEF gives pitches of 36 nm on M3, 48 nm on M4 and M5
and 64 nm on M6 and M7. Edges that run east to west take pins on the vertical
layers and the others on the horizontal ones. We plan no edge above 90% of
its slots.

.. list-table::
   :header-rows: 1
   :widths: 30 18 12 14 13 13

   * - Edge
     - Layers
     - Pins
     - Slots/um
     - Needs um
     - At 90%
   * - die north
     - M3, M5, M7
     - 1,872
     - 32.1
     - 58.3
     - 64.8
   * - die east (band)
     - M4, M6
     - 624
     - 18.2
     - 34.2
     - 38.0
   * - die south
     - M3, M5, M7
     - 309
     - 32.1
     - 9.6
     - 10.7
   * - die west (band)
     - M4, M6
     - 171
     - 18.2
     - 9.4
     - 10.4
   * - hub north
     - M3, M5
     - 1,872
     - 24.3
     - 77.0
     - 85.6
   * - hub east, two slice faces and the band
     - M4, M6
     - 1,932
     - 18.2
     - 106
     - 118
   * - hub west, two slice faces and ``quota``
     - M4, M6
     - 1,324
     - 18.2
     - 72.6
     - 80.7
   * - slice face toward the hub
     - M4, M6
     - 654
     - 18.2
     - 35.9
     - 39.9
   * - slice hub-side edge toward the top area
     - M4, M6
     - 387
     - 18.2
     - 21.2
     - 23.6
   * - slice edge toward the band (``quota``)
     - M5
     - 16
     - 10.4
     - 1.5
     - 1.7

A client port has 312 signals. The band's 624 micromap pins need 38 um, so
the band's floor of 45 um governs. It stays at least 45 um because revision B
keeps the east pins' heights. The hub is centred on the band and reaches into
each slice row far enough for that slice's 654 bank pins. The die's north pins
must lie over the span that both revisions' hubs share, and the south pins
below it.

Revision B
~~~~~~~~~~

Revision B cedes the eastern 8% of the width over the full height. No north,
south or west pin sits in that strip in either revision, and the east pins
keep their order, layer and height, so the band keeps its height. The RTL and
the synthesized netlists are frozen and proved equivalent, and placement,
clock tree and routing are redone with the partitions at 65%.

We size the hub for revision B before revision A's pins are placed. Its north
edge sets its width, at least 85.6 um, and its area at 65% sets its height.
Revision A keeps that height and takes its width from its own area at 60%. If
the north edge ever needs more room, the north ports' request signals (282
pins) can cross the hub on the top's M7 and enter its south edge, which
leaves 1,590 pins for the north edge.

Channels
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Channel
     - Width
     - Contents
   * - hub to each slice
     - at most 12 um
     - 654 bank wires straight across on M4 and M6, the top's M7 straps
   * - band between the slice rows
     - at least 45 um
     - top logic for the micromap and west ports, not a plain channel
   * - top regions above and below the hub
     - half of what the hub leaves of the die height
     - north port registers, fill and miss logic, root gates

Power
-----

Inside the partitions power uses M1 to M6, with M6 straps as the
partitions' pins. The top uses M7 to M9, with M8 and M9 as the mesh. Power
enters the top on M9 at feed points that stand for the chip's bumps, one a
rail every 40 um.

The static drop is taken at the typical corner (0.7 V), so the 3% of each rail
is 21 mV. We split it into 2% for the top and 1% for each partition, because
the drops of the levels add.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 64

   * - Level
     - Share
     - mV
     - Load and sources
   * - top
     - 2%
     - 14
     - the whole block, 224 mW of macros (320 mA) and the cells, fed at the
       M9 feed points
   * - slice
     - 1%
     - 7
     - 56 mW of macros (80 mA) and its cells, fed at the M7 via sites on its
       M6 straps
   * - dist
     - 1%
     - 7
     - cells only, fed like a slice

Current enters a partition's M6 strap only where a top M7 strap crosses it.
With M7 straps 40 um apart, the spreading along M6 under a slice's data
macros (48 mW) is about 6.6 mV, almost the whole partition share. The drop
scales with the square of the spacing, so we place the top's M7 straps at
20 um or less over the partitions, which leaves about 1.7 mV. Each
partition's drop is taken with its sources at those via sites and not over
all its M6 pins.

Timing budgets
--------------

Gate figures are ASAP7 LVT values at SS and light load: about 30 ps a logic
stage, 95 ps from clock to output of a scan flop, 45 ps setup, 52 ps setup
on an ICGx4 enable. Wire figures come from the platform's layer RC. A 100 um
segment of M5 with a BUFx4 repeater takes about 56 ps.

Tag compare and decision
~~~~~~~~~~~~~~~~~~~~~~~~

The bank registers the tag compare at edge 6 (a hit and a valid bit for each
way, and each way's owner class) and decides in the next cycle. The decision
cycle reads the miss-table matches, locks and ranks one stage early and
applies the op one stage ahead as a bypass, so two ops on one set need no
stall.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Compare, edge 5 to 6
     - ps
   * - tag macro clock to output, derated
     - 240
   * - XNOR of 26 tag bits
     - 40
   * - 26-bit AND in three stages, then the valid bit
     - 120
   * - setup
     - 45
   * - total, with 5% on the logic
     - 455
   * - available (833 less 25)
     - 808

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Decision, edge 6 to 7
     - ps
   * - compare register clock to output
     - 95
   * - bypass of the op one stage ahead
     - 60
   * - ways owned by each class in the set
     - 120
   * - quota compare and candidate filter
     - 90
   * - least recent candidate among eight
     - 120
   * - record write enables and fanout
     - 60
   * - setup
     - 45
   * - total, with 5% derate
     - 620
   * - available
     - 808

The compare keeps about 350 ps and the decision about 190 ps. The hit way
also addresses the data macros at edge 7, about 300 ps with the macros' 50 ps
setup.

Root-gate enable
~~~~~~~~~~~~~~~~

The root gates see the clock before the registers that form their enables.
We take about 300 ps of tree below a gate (an estimate until the tree is
built). Every term of an enable is therefore a flop, and the enable is a
shallow OR of them.

* The wake terms are copies of the port input registers' valid flags, loaded
  on the same edge. They are meant to stand beside the gates, so that the
  long wire from the ports falls on their inputs, which have the ports' own
  budgets.
* The partitions' busy flags, the top's hold terms, the counters and the
  terms of the cycle before are registered beside the gates, in the region
  below the hub.

The table follows the worst enable at the second placement (the gate of
``u_slice0``), by ideal clocks with wires estimated from placement.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ps
   * - period less setup uncertainty
     - 808
   * - wake copy clock to output, two loads
     - -176
   * - OR of the eight wake copies
     - -74
   * - repeated wire over about 170 um
     - -117
   * - OR with the other terms and the reset
     - -82
   * - ICG enable setup
     - -57
   * - slack by ideal clocks
     - 302
   * - clock at the gate ahead of the launching register, estimated
     - -300
   * - margin
     - 2

The five gates have 302 to 327 ps by ideal clocks, so the enables only just
fit the estimated lead. The placement regions put the wake copies beside the
port input registers that load the same data, at the hub's north edge and at
the hub end of the band, and not at the gates. Placed beside the gates they
would save the 117 ps of repeated wire on this path. This is still the path
with the least room for error.

Queue and allocator loop
~~~~~~~~~~~~~~~~~~~~~~~~

The pairwise order between the eight heads (urgent, then class, then turn)
is kept in registers and formed ahead of the pops, so a grant passes only an
AND-OR and each pop only selects.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ps
   * - head register clock to output
     - 95
   * - request qualify (held, credit, sequencer slot)
     - 30
   * - blocking AND-OR over seven other heads
     - 80
   * - grant back to the queue, OR over eight banks and 60 um of wire
     - 95
   * - pop selects the next head, order and wait count, with fanout
     - 65
   * - setup
     - 45
   * - total, with 5% derate
     - 431
   * - available
     - 808

The grant also steers an eight-way AND-OR of 51 bits into the bank request
register at the slice-facing edge, about 400 ps in all. The sequencer's
inputs arrive within their 250 ps budget and pass the same AND-OR.

Partition ports
~~~~~~~~~~~~~~~

Most partition paths start and end on a register at the boundary. A side that
holds only such a register and its buffer needs little of the cycle.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part
     - ps
   * - launching register with a port buffer, with 5% derate
     - 137
   * - receiving input buffer and setup, with 5% derate
     - 79
   * - wire across the 12 um channel (about 20 um of M4, 0.4 kohm, 3.8 fF)
     - 5
   * - port register spread of the two levels (30 ps each)
     - 60

We give a side that holds only a register 250 ps, and the side with logic
the rest of the cycle after uncertainty, 833 - 25 - 250 = 558 ps. A path with
registers on both sides is split evenly at 404 ps. The register side's spare
113 to 171 ps covers the channel, the spread between the levels and the
distance from the pin to the register. The busy flags keep only 150 ps
inside, so their registers sit at the partition edge, and 658 ps outside.
They were budgeted to reach the enables in that time, and now only need to
reach their registers beside the gates, 200 to 300 um away. Every minimum
delay is 0, like the top's ports, so hold at a boundary is met inside each
partition.

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - Ports
     - Delay
     - Inside
   * - dist inputs ``cli_*``, ``seq_*``, ``credit_return``, ``hit_*``,
       ``cfg_*``, slice inputs ``slice_id``, ``inval``, ``miss_req_taken``,
       ``op_grant``, ``fill_wr_entry``, ``fill_wr_data``
     - in 250
     - 558
   * - dist outputs ``cli_ready``, ``rsp_*``, slice outputs
       ``credit_return``, ``hit_*``, ``miss_req_*``, ``fill_buf_ready``,
       ``fill_drop``, ``op_*``, ``pending``
     - out 558
     - 250
   * - ``breq_*``, ``ret_*``, ``quota``, ``fill_wr_valid``, ``rst_n`` and
       the scan ports in functional mode
     - 404
     - 404
   * - ``busy``
     - out 658
     - 150

The dist's returns and ready go straight to the die, ready through one AND
with the top's flop (see Idle and invalidate). They leave
558 - 375 = 183 ps for about 100 um of top wire to the north pins, and
558 - 300 = 258 ps for about 250 um to the east pins (140 ps repeated). The
dist's request inputs come from the port input registers, which sit at the
hub's north edge and at the hub end of the band, so the top reaches the hub
within its 250 ps. The pins' 375 and 300 ps budgets leave 433 and 508 ps for
the wire from the pin to those registers. ``gmc_dist`` takes the slices'
returns on ``ret_valid``, ``ret_client``, ``ret_id`` and ``ret_data``, one
field per bank.

Open items
----------

The specification asks that revision B meet every target, the 1.6:1
outline included, and also that it cede the eastern 8% of the width over the
full height while the north, south and west pins keep their coordinates.
Both cannot hold. Ceding 8% of the width of a 1.6:1 die at the same height
leaves 0.92 x 1.6 = 1.47:1 (478.656 x 325.08 um), and a 1.6:1 outline of
that width would be 299.2 um high, which moves every east pin and the south
edge's pins off revision A's coordinates.

The Revision B section governs. It is the rule written for this revision,
the chip's integration depends on it (pins that keep their coordinates and
a strip of the die that is free), and the specification's outline goal for
revision B (156,400 um2, the eastern 8% ceded at full height) takes the same
outline. The 1.6:1 aspect is held in revision A only, by the floorplan
check, and revision B's aspect stays listed as an open item
(``outline_revision_b``).

Risks
-----

* The hub takes 8 x 256 bits from the slices and drives 8 x 265 bits to the
  ports, so it is pin-limited on the north and east edges.
* The root-gate enables against the early clock, whose lead is only
  estimated. They keep almost no margin while the wake copies stand beside
  the port input registers.
* The decision cycle after the tag compare, which holds the victim choice
  and its bypasses.
* Hold on every macro input at every corner, which needs room for about five
  buffers an input beside the macro pins.
* The top's drop on ASAP7's thin M9.
