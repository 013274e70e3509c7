Protocol models
===============

The miss, fill and replay protocol and the bank pipeline are checked with two
Murphi models in ``model/murphi``. The message model follows a request from
the allocator through the bank, the miss arbiter, the L1 and the fill buffer
to its beat, with every message taken in any order that the protocol allows.
The bank model steps one bank edge by edge, with all of its tables, from the
allocator's grant to the data register. Both run with ``make model`` (Debian
package ``rumur``, outside CI). ``make model-hazards`` turns off, one at a
time, each rule that the models found necessary and expects its
counterexample, so every check has been seen to fail.

In both models a message or an op that the receiving state does not expect
is an error, for example a fill slot whose record holds no fill, a replay for
a free record or a fill for a record that awaits none. Fields of a record,
slot or buffer that is not in use are undefined, and reading one is also an
error.

Message model
-------------

``messages.m`` holds one bank with one set, and these units:

* clients, which send requests and check every beat,
* the allocator, which grants a lookup only against a credit,
* the bank at tag compare, taking lookups, fill, tag-write and replay ops in
  grant order: hit, waiter, or new primary with a victim or no-allocate,
* the miss arbiter's output register and the L1, which answers misses in any
  order and may send one fill that names no outstanding miss,
* the fill receiver and the fill buffer, which drops a fill that its record
  does not await,
* the sequencer, which grants a fill op (two consecutive slots) or a replay.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Size
     - Value
   * - clients and outstanding requests
     - 1 client, 4 request IDs (symmetric)
   * - lines, all in one set
     - 3
   * - ways
     - 2
   * - miss-table records and credits
     - 3
   * - ops in flight between grant and compare
     - 3
   * - fill-buffer entries
     - 1
   * - stray fills
     - 1

Bank model
----------

``bank.m`` is one set of one bank. Each rule firing is one clock edge, in
which the allocator grants a lookup or a sequencer slot or nothing, the L1 may
write a fill into a free fill-buffer entry, and the sequencer may grant the
bank's requested op. The sequencer's choice stands for the other banks that
compete for it. Every stage reads the tables as they were before the edge.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Bank model
   * - 2
     - grant, a lookup takes its credit
   * - 3, 4
     - transport
   * - 5
     - tag macro read, and copies of valid, owner, lock, LRU ranks, the
       miss-table match and the free record. A TAGWR slot writes the tag word
       here instead.
   * - 6
     - decision and every table update (hit, waiter, primary and victim,
       close, tag-write updates)
   * - 7
     - data macro read for a hit, write for a fill
   * - 8
     - data register, fill and replay ops read the fill buffer, the beat is
       checked, records and the fill buffer are freed

The bank's RTL takes its copies at edge 6 and decides at edge 7. Every op
moves by the same edge, so the order and spacing of the ops, which is what
the hazards depend on, are unchanged.

The tables are the tag word (one line a way), valid and owner class of each
way, locks, LRU ranks, the miss table with primaries, waiters and their
phases, the dist's credit count, the fill buffer, the FIFO of granted ops and
the op request toward the sequencer. Client 0 sends class 0 and may have two
requests outstanding. Client 1 sends class 1 and may have one. Quotas are
fixed at one way each (two ways for class 0 in the three-way run).

Each switch at the top of ``bank.m`` is a rule of the design. All are on in
``make model``.

Properties
----------

Both models check:

* every beat is for an outstanding request and carries the line it asked for,
  and a request leaves the outstanding set at its beat, so a second beat is an
  error,
* credits are conserved (the dist's count, lookups between grant and compare
  and records in use add up to the number of records) and never negative,
* a locked way belongs to an open allocating primary, and a new victim is
  never locked,
* a line sits in at most one way and has at most one open primary,
* from every reachable state some continuation ends with no request
  outstanding (Rumur's ``liveness``), which covers deadlock and a waiter that
  is never served, including a waiter of a no-allocate miss.

The bank model adds:

* the victim rules find a candidate whenever an unlocked way exists, and
  otherwise give a no-allocate miss,
* a lookup never misses a line that the bank holds valid,
* LRU ranks follow the order in which ways were used,
* a fill or replay slot holds the client that its beat goes to, so the
  sequencer's hold on that client's queue covers the return,
* a waiter always belongs to a primary, no record is taken twice, and the fill
  buffer still holds the line when a beat reads it at edge 8,
* the tag macro is not read and written at one edge.

Per-port order is not checked because responses to one port may return in any
order.

Results
-------

The figures are from ``make model`` runs on four threads. The times vary with
the load of the machine.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Model
     - States
     - Time
     - Result
   * - messages
     - 1,816,330
     - 80 to 160 s
     - no error
   * - bank
     - 777,428
     - 50 to 65 s
     - no error

Cover points in the bank model show that the run reaches two waiters on one
primary, a filled no-allocate miss, a waiter on a no-allocate miss, and a hit
on a way whose new line is still pending. Most of the time goes into the
liveness proof, which runs on one thread. The
liveness check was seen to fail on a property that is false (a way that holds
a line can become invalid again), and it then printed a path.

``make model-hazards`` builds each case below with one rule off and passes
only if the verifier stops with the named error. All ten cases were shown.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Case
     - Rule turned off
     - Error shown
   * - ``no_lock_bypass``
     - ``BYPASS_LOCK``
     - victim way is locked
   * - ``no_entry_bypass``
     - ``BYPASS_NEW_ENTRY``
     - primary takes a record that is in use
   * - ``no_valid_bypass``
     - ``BYPASS_VALID``
     - lookup misses a line that the bank holds
   * - ``no_rank_bypass`` (three ways)
     - ``BYPASS_RANK``
     - LRU ranks follow the order of use
   * - ``free_at_compare``
     - ``FREE_AT_DATA``
     - fill buffer no longer holds the line at the data register
   * - ``op_repick``
     - ``OP_HOLD``
     - replay slot holds another client than its record
   * - ``no_sequencer_gap``
     - ``SEQUENCER_GAP``
     - op grant with no op requested
   * - ``late_tag_write``
     - ``TAG_WRITE_EARLY``
     - tag write and tag read at one edge
   * - ``retire_on_lock``
     - ``RETIRE_ON_TAG_WRITE`` (messages)
     - deadlock
   * - ``stray_fill_race``
     - ``STRAY_FILL_HELD`` (messages)
     - beat carries the wrong line

Findings
--------

Each finding below is a hazard that the bank model showed with its rule off,
as the shortest path (one-thread breadth-first search). A cycle number is
the cycle in which the allocator grants the op. Each one is a testbench case.

**Lock bypass.** Two lookups to lines 1 and 0 are granted in cycles 0 and 1
and both miss in an empty set. The first locks way 0 at its decision. The
second decides from copies taken on that same edge, sees way 0 invalid and
unlocked and takes it too. The decision must see the lock set by the op one
stage ahead.

**New-entry bypass.** Two lookups to one missing line are granted in
consecutive cycles. The second decides from a free-record copy and a
miss-table match taken before the first opened its primary. It takes the same
record, or opens a second primary for the line. The decision must see the
record opened by the op one stage ahead, both for the match and for the free
record.

**Valid and owner bypass.** A primary and a waiter for line 1 are filled. The
FILL slot is granted in cycle g and its TAGWR in g+1, and another client's
lookup to line 1 is granted in g+2. Its tag read sees the new tag, but its
valid copy is taken on the edge at which the TAGWR sets the valid bit. The
lookup misses a line that the bank holds and sends a needless miss. The
decision must see valid and owner from a tag write one stage ahead. Setting
the valid bit on the tag-write edge, where the owner class is written with
the tag, removes the hazard as well.

**LRU bypass.** With three ways, a fill's TAGWR slot in cycle g+1 and a hit
to another way granted in g+2 decide on consecutive edges. The hit updates
the ranks from a copy taken before the TAGWR made its way the most recent,
so the filled way ends up least recent and is the next victim. Two hits in
consecutive cycles lose an update the same way. With two ways both orders
give the same ranks, so this case runs at three ways. The decision must take
the ranks written by the op one stage ahead.

**Free at edge 8.** An allocating fill with no waiters is granted in cycle
g. Its TAGWR slot decides one edge before the FILL slot's beat reads the fill
buffer at edge 8. If records and the fill-buffer entry are freed at the
decision, the entry is free (and can take the next fill) when the beat reads
it. Records and the entry must be freed no earlier than the edge at which the
last beat of the entry loads the data register. The RTL frees a primary's
record and its buffer entry one edge after that beat, and only while no
waiter names the entry.

**No close bypass.** A lookup granted in the cycle after a no-allocate
replay decides from a copy taken before the replay closed the entry, and
joins it as a waiter. Because the entry cannot be freed before the replay's
edge 8, the new waiter is counted and served from the fill buffer. The bank
needs no bypass of the close. The model passes with that switch off, so it is
not in the hazard run.

**Op request held until granted.** The bank's op request (record, kind and
client) must keep its op until the sequencer grants it. When the bank picked a
better head in the meantime, the sequencer held the first op's client while
the slot served the second op's client, and that beat could meet a hit at the
return register (the design review, R1).

**Sequencer gap.** The op grant is registered, and the bank updates its op
request one edge later. In the cycle after a grant the sequencer still sees
the granted op. A single no-allocate replay was then granted twice, and the
second grant found no op. The sequencer must not grant a bank in the cycle
after it granted that bank. A FILL is followed by its TAGWR, so the gap only
matters after a replay.

**Tag write at the TAGWR slot's tag edge.** The TAGWR slot writes the tag
word on its own tag edge (edge 5 of slot g+1), with the word that the FILL
slot read one edge earlier and the victim from the head of the granted-op
FIFO. If the write moves to the decision edge it meets the tag read of a
lookup granted in g+2 on the single port.

**Retire on the tag write.** In the message model, a primary that retired
when its way was unlocked never retired once a new miss locked the same way
right after the tag write. The fill buffer stayed held and the block
deadlocked. A primary retires when it is closed, its tag write is done (or it
does not allocate) and it has no waiters left.

**Stray fill race.** A fill that names an entry whose miss has not gone out is
dropped. A stray fill that is still in the fill receiver when its entry sends
a new miss is taken as that miss's data, because the miss tag carries no
sequence number. No bank logic can tell the two apart, so the message model
leaves that race out and the interface must forbid it.

Decisions
---------

These were taken to write the models, and the RTL must match them.

* Breq carries no record number. The bank pushes the granted record into a
  FIFO at op grant and pops it when the FILL or REPLAY slot decides. The
  TAGWR slot uses the record of the FILL ahead of it.
* The bank asks for the FILL (or the no-allocate replay) of a primary before
  any replay of its waiters, and asks for a waiter's replay only once the
  primary's op has been granted. Lower record numbers go first.
* A fill is taken only by a primary whose miss the arbiter has taken. Any
  other fill is dropped.
* A waiter may join an entry that is closed but not yet freed. It is served
  like any other waiter.
* Owned ways are counted by the owner class in the tag word, with locked ways
  counted for their old owner until the tag write.
* For the victim, "failing both" is read as: a class below its quota first
  tries the least recent unlocked way of a class above its quota, then its
  own least recent unlocked way, then the least recent unlocked way of any
  class.
* The tag macro powers up with undefined contents. Valid bits in flops decide
  a hit.

What the models leave out
-------------------------

* One bank and one set. Collisions of beats from two banks at one port are
  covered only by the check that a slot holds the client of its beat.
* Edges 9 to 11, the return crossbar and the client queues. Credits come back
  to the dist in the cycle they are freed.
* In the bank model the miss request goes to the L1 at the decision, without
  the arbiter's register. The message model has that register.
* Quotas are fixed, so a quota change in mid-flight is not modeled. At two
  ways the quota steps of the victim rules are reached only in their
  fallback. The three-way run has only the LRU case.
* Invalidate-all, resets, the register port and clock gating.
* Fairness. The liveness check shows that every request can finish, not
  that it must under any schedule. Starvation is bounded by the allocator and
  checked in the testbench.
* The message model has one client with four IDs, cut from two clients with
  two IDs each, which ran past five minutes. Clients only name beats there.
