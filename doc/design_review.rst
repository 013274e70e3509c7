Design review
=============

Each row is a fault of the plan shown by a concrete case that fails, or a
later change to the architecture with the case that called for it. The
plan now carries every fix. Severity is high where ordinary traffic loses,
corrupts or hangs a request, or where a level cannot be built as planned, and
medium otherwise. Bench runs are those of the top-level testbench, and the
models are those in :doc:`protocol`.

Plan
----

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A fill's beat left in its second slot, one cycle after the only
       cycle that held its client. The client's queue won another bank in
       that cycle, and both beats reached the port on one edge, with no ready
       to stall either.
     - high
     - The first slot acts as a hit (tag read, data write, beat from the
       fill buffer on the hit's return edge). The second slot only writes
       the tag back and holds no client.
     - bank model, bench run collide
   * - R2
     - With 8 entries a bank and about seven taken as credits by lookups in
       flight, eight requests for one missing line after reset used every
       entry. Fill and replay ops needed a credit, so the bank hung.
     - high
     - 16 entries a bank, a 7-bit miss tag, no credit for fill or replay
       ops.
     - liveness check of both models, bench run one_line followed by bench
       run workload
   * - R3
     - A class with no quota missed in a full set and owned no way to evict.
       A class whose only way was locked by its own miss had none unlocked.
       The pipeline cannot stall, so the request was lost.
     - high
     - Every quota is at least one. The victim falls back to the least
       recently used unlocked way of any class, and a fully locked set sends
       a no-allocate miss.
     - bank model, bench run quotas
   * - R4
     - A waiter replayed after the fill hit its way and also matched its own
       open entry, so it waited again forever and the way stayed locked. A
       lookup granted one cycle before the fill could miss the replay list.
     - high
     - The fill's tag write closes the entry and a tag hit wins. A lookup
       that matched before the close is a waiter. D2 later removed the
       replayed read.
     - bank model, bench run misses
   * - R5
     - A bank missed, the L1 held ``miss_ready`` low for over 64 cycles, and
       the slice's clock stopped with the request inside. When the arbiter
       took it the bank saw no edge, so it was sent twice or never.
     - high
     - A slice's gate stays open while a bank has an op in flight, an unsent
       miss or a pending replay, or the top holds a miss or fill for it.
     - bench run idle
   * - R6
     - A read was acknowledged, then ``rst_n`` fell. The core reset cleared
       the acknowledge and read data while a ``reg_clk`` edge could still
       sample them, so the requester took reset data.
     - medium
     - The core side of the handshake is reset by the register reset
       synchronized into ``clk``, and no access starts during a core reset.
     - bench runs core_reset and reg_reset, each reset asserted in every
       phase of the handshake
   * - R7
     - At the first sizes the revision-B hub was 75 um wide. Its north edge
       had fewer M3 and M5 slots than its 1,872 signals, the north die pins
       did not fit over the span both hubs share, and the hub would start at
       80% utilization.
     - high
     - The die height from R8 leaves a strip that revision B removes. The
       revision-B hub takes its width from its north edge at 90% slot use and
       its height from its area at 65%, and the north die pins use M3, M5
       and M7.
     - floorplan check of both revisions in CI, which also compares their
       die pins
   * - R8
     - The 624 micromap pins on M4 and M6 filled 98% of the slots of a
       35 um band, whose height revision B freezes.
     - medium
     - A band of at least 45 um, which sets the die's height.
     - floorplan check, counting pins against slots on every edge of every
       level in both revisions
   * - R9
     - Current enters a partition's M6 strap only where a top M7 strap
       crosses it. With M7 straps 40 um apart, about 0.95% of drop along M6
       under a slice's data macros was counted at neither level.
     - medium
     - Top M7 straps at 20 um or less over the partitions, and each
       partition's drop taken with its sources at those via sites.
     - sign-off IR runs of the partitions with those sources (slice 0.91%,
       hub 0.56%), and of the top with its feed points (open, since the
       check draws each partition's current at the middle of its pins)

Later findings
--------------

S6 to S10 come from a second review of the four changes that followed it
(invalidate-all, the urgency bound on queue heads, fill-buffer service of a
no-allocate entry's waiters, and the busy terms that keep the slices
clocked). That review read only the requirements, the plan and the
interface, and worked cases at limits, resets and mode changes. It also
worked cases that hold: the 24-grant bound (16 grants, one cycle of count
lag and seven urgent heads in round robin), an urgent head during an
invalidation, a register reset during an invalidation, and test mode, which
holds every gate open.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A second request for a line fetched by a no-allocate miss waited for
       a replayed read, which could only miss, since the line is never
       stored. It never got its data.
     - high
     - Waiters of every entry are served from the fill buffer, and lookups
       after the fill op no longer match the entry.
     - bench run quotas, bank model
   * - S2
     - A request waited in a client queue of ``gmc_dist`` behind a long
       drain while its slice had been idle for 64 cycles. The slice's clock
       stopped, and the request was granted into a slice that saw no edge.
     - high
     - Any occupied client queue or bank request register keeps the dist and
       all four slices clocked.
     - bench run idle
   * - S3
     - Software rewrote geometry in memory between frames. The cache kept
       the old lines and had no way to drop them, so later requests returned
       old data.
     - high
     - An invalidate-all register command, which drains the block and then
       clears every valid bit.
     - bench run registers
   * - S4
     - A stream of class-0 requests to one bank held a class-3 head at
       another port without limit.
     - medium
     - Each queue counts the lookups its bank grants to others while its
       head waits. After 16 the head is urgent and ranks above every class,
       with turns among urgent heads. :doc:`interface` states the bound.
     - bench run starve
   * - S5
     - A fill for a miss sent before a core reset, or any stray fill, waited
       in the fill receiver while its entry sent a new miss. The bank took it
       as that miss's data and returned the wrong line. The miss tag has no
       sequence number, so no bank logic can tell the two apart.
     - high
     - A rule of the interface: every fill names a miss that the block sent
       after the last core reset and that has had no fill yet. The block
       drops only fills whose entry awaits none.
     - hazard case stray_fill_race of the message model, bench run
       registers (fills that name no outstanding miss are dropped and
       counted), bench run core_reset (the bench's L1 drops its outstanding
       misses)
   * - S6
     - Bank 3 had every way of a set locked by held misses and a
       no-allocate entry for a ninth line with no waiter. Its replay closed
       the entry while a lookup of the line, granted in the next slot, was
       at tag compare. As the plan read, the replay's beat was the last, so
       the record and the fill-buffer entry were freed on the edge at which
       the lookup joined as a waiter. Its beat was then lost, or read from a
       buffer entry that the next fill had taken.
     - high
     - None in the RTL, which frees the primary's record and buffer entry
       only on an edge after the primary's beat, and only while no waiter
       record names the entry. The late waiter's record is written on the
       beat's edge and holds both until its own replay. The plan now gives
       that rule.
     - bench run misses, which sweeps a lookup across such a replay in two
       passes, with a fill to another set of the bank just after it.
       Lookups up to 8 cycles after the fill join the entry, and later ones
       miss.
   * - S7
     - The block was idle for over 66 cycles with every gate closed, and
       ``COMMAND`` was written. The dist gate has no term for an
       invalidation, so a ready registered in the dist would stay high, and
       a request accepted after the write would hit a line before the clear.
     - medium
     - None in the RTL. Each port's ready is ANDed with a top flop on the
       ungated clock that loads "no core reset and no invalidation", so it
       falls a cycle after the write whatever the dist's clock does. The
       plan now gives that rule.
     - bench run idle (from idle, ready is low on every port from the
       second edge after the write, and a request swept across it hits when
       taken before and misses when taken after the clear)
   * - S8
     - "The core side of the register handshake is reset by the register
       reset synchronized into ``clk``." A core reset falls during the drain
       of an invalidation, or in its eight quiet cycles, and clears
       ``invalidate_busy`` with no clear pulse. The acknowledge either never
       comes or comes while ``rst_n`` is still low.
     - high
     - None in the RTL. The handshake completes an access only while the
       register file's copy of the core reset is released, and the reset
       clears ``invalidate_busy``, so the write is acknowledged on the edge
       after that copy rises. The plan now says so.
     - bench run invalidate_reset (a reset with a fill held, and at ten
       offsets after ready falls)
   * - S9
     - "Ready and ``fill_ready`` rise within 8 cycles after ``rst_n``
       rises." A ``COMMAND`` write raised during a core reset is performed
       on the fourth edge after it at the earliest. Its invalidation holds
       ready low for its eight quiet cycles, so ready is back 14 cycles after
       the reset at the earliest.
     - medium
     - The interface makes this the one exception. If no request is
       accepted meanwhile, ready is back within 16 cycles after ``rst_n``
       rises or within one ``reg_clk`` period and 16 cycles after
       ``reg_req`` rose, whichever is later. Acknowledging such a write at
       once would need the port valids in the invalidation's decode, and
       requests taken on the write's edge and the next would keep lines that
       the command must clear.
     - bench run invalidate_reset (a write raised during a reset and held
       over it, not within a ``reg_clk`` period of its end)
   * - S10
     - "The dist gate stays open for ... the dist's own busy flag." The
       quota computation (124 cycles for an epoch with no hits) is not in
       that flag, so the gate stops it partway, and ``QUOTA_NOW`` keeps the
       old quotas through the idle stretch, where "at most 128 cycles" was
       read as time.
     - medium
     - None in the RTL. The computation counts the dist's clock cycles like
       the epoch, and goes on with the next work. A gate held open for it
       would never close with a 64-cycle epoch. The interface and the plan
       now say so.
     - bench run quota_idle

Architecture changes
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Case
     - Severity
     - Change
     - Covered by
   * - D1
     - The plan kept each way's valid bit in the tag word. The tag macro has
       no reset and no write mask, so after a core reset a lookup could hit
       on old or random contents, and invalidate-all needed a read and a
       write of every set of every bank.
     - high
     - Valid bits are flops, cleared in one cycle by the core reset and by
       invalidate-all.
     - bench runs core_reset and registers, the four-state simulation after
       reset
   * - D2
     - The plan replayed each waiter as an ordinary read after the fill's
       tag write. That read misses for a no-allocate fill (S1), had to be
       kept from matching its own entry (R4), and kept the way locked until
       the last waiter had read it.
     - high
     - Each waiter gets a replay op of one slot that sends the beat from the
       fill buffer (two entries a bank). The way unlocks at the tag write,
       and the buffer entry and the primary's record are freed once every
       beat has been sent.
     - bank model, bench runs misses and quotas
   * - D3
     - At the first placement the one-cycle turns between the slices at the
       corners and the arbiter, sequencer, fill receiver and gating logic
       below the hub, 200 to 300 um apart, missed by up to 647 ps.
     - high
     - Transport registers at both ends of each turn, with a bank left out
       while its registered copy is stale, registered choices, wake copies of
       the port valids for the root gates and placement regions for the
       registers. Misses, fills and replays take two to four more cycles, and
       hits keep their latency.
     - second placement of every level, every bench run
