Interface
=========

``gmc_top`` is a read-only cache of 32-byte lines with eight client ports, a
miss port and a fill port toward the shader engine's L1, and a register port.
Everything runs on ``clk`` except the register port, which runs on
``reg_clk``. Signals are active high unless their name ends in ``_n``. All
inputs are sampled on the rising edge of their clock.

Ports
-----

Client ports
~~~~~~~~~~~~

Each client port ``P`` (``tri0`` to ``tri3``, ``sta0``, ``sta1``, ``umm0``,
``umm1``, clients 0 to 7 in that order) has these signals, all on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``P_req_valid``
     - in
     - 1
     - request valid
   * - ``P_req_ready``
     - out
     - 1
     - the request is accepted on an edge where both are high
   * - ``P_req_addr``
     - in
     - 35
     - line address (byte address bits 39:5)
   * - ``P_req_id``
     - in
     - 8
     - returned with the beat
   * - ``P_req_class``
     - in
     - 2
     - traffic class, for priority and way quotas
   * - ``P_rsp_valid``
     - out
     - 1
     - beat valid for this one cycle, no backpressure
   * - ``P_rsp_id``
     - out
     - 8
     - the request's ID
   * - ``P_rsp_data``
     - out
     - 256
     - the line, bit for bit as the L1 returned it on ``fill_data``

Miss and fill ports
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``miss_valid``
     - out
     - 1
     - miss request valid
   * - ``miss_ready``
     - in
     - 1
     - the L1 takes the request on an edge where both are high
   * - ``miss_addr``
     - out
     - 35
     - line address to fetch
   * - ``miss_tag``
     - out
     - 7
     - bank in bits 6:4, miss-table entry in bits 3:0
   * - ``fill_valid``
     - in
     - 1
     - fill beat valid
   * - ``fill_ready``
     - out
     - 1
     - the beat is taken on an edge where both are high
   * - ``fill_tag``
     - in
     - 7
     - the ``miss_tag`` of the request that this beat answers
   * - ``fill_data``
     - in
     - 256
     - the line at ``miss_addr``

Register port
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``reg_req``
     - in
     - 1
     - access request, four-phase
   * - ``reg_ack``
     - out
     - 1
     - access done
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high after a read

All register port signals are on ``reg_clk``.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``reg_clk``
     - in
     - 1
     - register clock, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - core reset, asynchronous at the pin
   * - ``reg_rst_n``
     - in
     - 1
     - register reset, asynchronous at the pin
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional operation
   * - ``test_mode``
     - in
     - 1
     - holds every clock gate open, low in functional operation
   * - ``scan_in``
     - in
     - 45
     - chain inputs
   * - ``scan_out``
     - out
     - 45
     - chain outputs

Chains 7:0 run through ``u_slice0``, 15:8 through ``u_slice1``, 23:16
through ``u_slice2``, 31:24 through ``u_slice3``, 39:32 through ``u_dist``
and 43:40 through the top's ``clk`` flops. Chain 44 holds the top's
``reg_clk`` flops. The chains are stitched in the layout, so ``scan_out`` is
tied low in the RTL. :doc:`scan` gives their lengths and the inversion of an
odd chain.

Requests
--------

A request is accepted on a rising edge of ``clk`` at which ``P_req_valid``
and ``P_req_ready`` are both high. A port accepts at most one request a cycle.

* Ready is formed from registers alone and never depends on valid.
* The block samples a request only on its accepting edge. A client may change
  or withdraw a request that has not been accepted.
* Ready falls when the port's queue of 16 requests cannot take two more,
  while the core is in reset and during an invalidation.
* Requests to the same line, from one port or several, need no spacing.

Responses
---------

Every accepted request gets exactly one beat on its own port, with its ID and
the line's data, unless a core reset intervenes.

* ``P_rsp_valid`` has no ready. A port carries at most one beat a cycle, and
  the client must take every beat, so it keeps room for every request it has
  outstanding.
* Responses to one port may come back in any order, whatever their banks,
  lines or classes.
* The data is the line as the L1 returned it in a fill. The cache never
  writes memory, so it can return a line that has since been rewritten in
  memory, until an invalidate-all.

Latency
-------

We count rising edges of ``clk`` from the edge that accepts a request to the
edge that loads its beat onto ``P_rsp_*``. The beat is then on the port for
the following cycle.

A request that hits, finds its port's queue empty, and meets no other
request, fill or replay at its bank or its port when it is allocated takes 11
edges. The same request accepted while the block is idle, with its clock
gates closed, takes at most 12. A miss waits for the L1, and conflicts at a
bank add the cycles spent waiting for the grant.

Priority
--------

Each bank grants one request a cycle. Among the heads of the port queues
that wait for a bank, class 0 has the highest priority and class 3 the
lowest, and ports of equal class take turns.

A head that waits does not starve. It is granted after at most 24 lookups of
its bank have been granted to other ports. Each cycle in which its own port is
held to return one of that port's miss beats can add 8 more. Cycles in which
the bank serves fills or has no free miss-table entry grant no lookup, so they
add to the wait in cycles but not to the count.

Misses and fills
----------------

A miss sends one miss request for its line. ``miss_valid`` stays high, with
``miss_addr`` and ``miss_tag`` stable, until ``miss_ready`` is high on an
edge. Several requests for a line that is already being fetched share one
miss request.

* ``miss_valid`` is low for at least one cycle after each request is taken,
  so the port sends at most one request every two cycles.
* Requests from one bank (one value of ``miss_tag`` bits 6:4) are valid on
  the port at least five cycles apart, counted from the first cycle in which
  each is valid.

The bank field of ``miss_tag`` has three bits. With one bank a slice only four
banks exist, and bit 6 is zero. An entry is in use from its miss request until
its fill has been returned to every request that waits for it, so a tag is
not sent again before its fill has arrived.

The L1 must answer every miss request with exactly one fill, whose
``fill_tag`` equals the request's ``miss_tag`` and whose ``fill_data`` is the
line at ``miss_addr``.

* Fills may come in any order and after any delay.
* ``fill_ready`` comes from a register and never depends on ``fill_valid``.
  The port takes at most one beat every two cycles. Ready stays low while an
  earlier beat waits for its bank and while the core is in reset.
* Beats for one bank are passed on to it at least four cycles apart. A beat
  right behind one for the same bank therefore waits, and keeps
  ``fill_ready`` low for two more cycles than a beat for another bank would.
  A beat also waits while its bank's fill buffer is full.
* A fill whose tag names no bank, or an entry with no miss request
  outstanding, is dropped and counted in ``FILL_DROPS``. No beat results.
* The L1 must send no other fill. Every fill must name a miss request that
  the block sent after the last core reset and that has had no fill yet. A
  stray or repeated fill is checked only when it reaches its bank, and if its
  entry has sent a new miss request by then, the block takes it as that
  miss's data. The miss tag carries no sequence number, so the block cannot
  tell the two apart.

Replacement and way quotas
--------------------------

Which requests hit follows from these rules. Each set of a bank has eight
ways.

* Each way of a set has a recency rank from 0 (most recent) to 7. A core
  reset gives each way the rank of its way number, and invalidate-all keeps
  the ranks. A hit, and the tag write of an allocating fill, give the way rank
  0, and every way that had a lower rank than it goes up by one.
* A class owns the valid ways whose lines were fetched by its misses. A way
  chosen as a victim keeps its old line, owner and valid bit until the tag
  write of its fill, and is locked until then.
* A miss replaces the least recent way among the candidates of the first of
  these rules that has any, and does not allocate if every way is locked.

  1. invalid unlocked ways
  2. if the request's class owns fewer ways of the set than its quota, the
     unlocked ways of classes that own more than theirs
  3. unlocked ways of the request's class
  4. all unlocked ways

The way-partitioning controller counts, for each class and each rank, the
lookups that hit a way of that rank (the rank before the hit), over all
banks, in 16-bit saturating counters. Waiters, replays and misses are not
counted. After 2 to the power ``EPOCH`` cycles of counting it computes new
quotas, which takes at most 128 cycles, and hits in that time are not
counted. The new quotas are then in force and in ``QUOTA_NOW``, the counters
are cleared and counting starts again.

The epoch and the computation count only the cycles in which the
distribution partition's clock runs (see Idle). Both stand still while that
clock is stopped, so an idle stretch adds at most the 66 cycles before the
clock stops to an epoch. A computation that the stop cuts short goes on
when the clock starts again, and the old quotas stay in force and in
``QUOTA_NOW`` until it ends.

* Every class starts with one way, and the other four ways are handed out
  in steps.
* In each step, for every class c that holds q ways and every k from 1 to
  the ways still left, the utility is the sum of the counts of class c at
  ranks q to q+k-1, divided by k.
* The largest utility takes its k ways. Ties go to the lower class, then to
  the smaller k, so with no hits class 0 takes all four.

After a core reset the quotas are 2 ways each. While ``quota_fixed`` is set,
``QUOTA`` is in force instead. The controller goes on counting meanwhile,
and its latest quotas apply again when ``quota_fixed`` is cleared.

Register port
-------------

The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable, and holds all four until ``reg_ack`` is high. The block
performs the access and then raises ``reg_ack``. After a read ``reg_rdata``
is valid while ``reg_ack`` is high. The requester then lowers ``reg_req``, and
the block lowers ``reg_ack``. A new access may start once ``reg_ack`` is low.

A write has taken effect in the register file when ``reg_ack`` rises. Register
fields that steer the banks reach them a few cycles later.

Registers
~~~~~~~~~

Addresses are word addresses on ``reg_addr``. Bits not listed read 0 and
ignore writes. Other addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 14 12 14 52

   * - Addr
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x474D4301
     - design identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``quota_fixed``, the banks use ``QUOTA`` instead of the
       controller's quotas
   * - 0x02
     - ``QUOTA``
     - RW
     - 0x2222
     - fixed way quota of class c in bits 4c+3:4c
   * - 0x03
     - ``EPOCH``
     - RW
     - 12
     - bits 4:0, log2 of the cycles counted in each epoch
   * - 0x04
     - ``QUOTA_NOW``
     - RO
     - 0x2222
     - quotas in force, laid out as ``QUOTA``
   * - 0x05
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 0 ``idle`` (every clock gate closed), bit 1
       ``invalidate_busy``, bit 2 ``quota_error`` (write 1 to clear)
   * - 0x06
     - ``COMMAND``
     - WO
     - 0
     - bit 0 starts invalidate-all, reads 0
   * - 0x07
     - ``FILL_DROPS``
     - RO, write clears
     - 0
     - dropped fills, 16 bits, saturating
   * - 0x08
     - ``MISSES``
     - RO, write clears
     - 0
     - miss requests taken by the L1, 32 bits, wrapping

* A write to ``QUOTA`` is taken only if every field is at least 1 and the
  four add up to 8 (the ways of a set). Otherwise it is ignored and sets
  ``quota_error``.
* A write of a value below 6 to ``EPOCH`` stores 6.
* A write to ``FILL_DROPS`` or ``MISSES`` clears it, whatever the data. An
  event in the cycle of the clearing write may be counted.
* A write to ``COMMAND`` with bit 0 set is acknowledged only once the
  invalidation has finished, or once a core reset that ends it is over.

Idle
----

Each partition's clock stops when the partition has had nothing to do for
64 cycles. The gates learn of that work one or two cycles late, so the clock
stops 65 or 66 cycles after the last work. It starts again when a request, a
fill, a pending miss or a write to ``CONTROL``, ``QUOTA`` or ``EPOCH`` needs
it. An accepted request starts every clock at once.

The effects seen at the ports are the latency from idle (see Latency) and the
pause of the quota epoch. A slice whose bank holds a miss request that the L1
has not taken keeps its clock.

Invalidate-all
--------------

Writing ``COMMAND`` bit 0 invalidates every line. Ready on every client port
falls one cycle after the ``clk`` edge at which the block performs the write,
so a request can still be accepted on the edge after it. Requests already
accepted, that one included, are served as usual with their misses, whose
fills the L1 must still return. When nothing is queued, in flight or
outstanding, every line is made invalid at once and ready rises, and
``reg_ack`` follows through the register port's synchronizer. Requests
accepted after that miss. Fills are taken throughout. Software issues the
command after it has rewritten memory that the cache may hold.

Resets
------

The register file is in the core domain. Each reset must be held low for at
least 4 cycles of its own clock, with ``clk`` running for both. Counting
rising edges after the pin falls, ready on every client port and
``fill_ready`` are low at the fourth ``clk`` edge at the latest, so that edge
takes no request or fill beat, and ``P_rsp_valid`` and ``miss_valid`` are low
at the fifth. Beats can appear on ``P_rsp_*`` until then. Ready and
``fill_ready`` rise within 8 cycles after ``rst_n`` rises, except for ready
after a ``COMMAND`` write held over the reset (see below). ``reg_ack`` is low
from the fourth ``reg_clk`` edge after ``reg_rst_n`` falls.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - 
     - ``rst_n`` alone
     - ``reg_rst_n`` alone
   * - client ports
     - ready low
     - run on
   * - requests
     - every request accepted before the reset is lost
     - run on
   * - miss port
     - ``miss_valid`` low, outstanding misses are forgotten
     - runs on
   * - fill port
     - ``fill_ready`` low
     - runs on
   * - cache
     - every line invalid, quotas back to 2 ways a class, epoch restarted
     - unchanged
   * - registers
     - every register back to its reset value
     - unchanged
   * - register access
     - waits until the core reset ends, then completes
     - ``reg_ack`` low, the access in progress is abandoned and the
       handshake starts again from idle
   * - clock gates
     - held open
     - unchanged

* The L1 must be reset with ``rst_n`` and must drop the misses outstanding
  at the reset (see Misses and fills). A miss request or fill beat that
  passes after ``rst_n`` falls is dropped with the reset.
* A register access that the core took before its reset completes with the
  data it read. One that it had not taken is performed after the reset, on
  reset values. A core reset during an invalidation ends it, since the reset
  clears every line, and the access is acknowledged once the reset ends.
* A write to ``COMMAND`` that the core had not taken before the reset starts
  an invalidation after it, as in Invalidate-all. Ready can then be high for
  up to one ``reg_clk`` period and two cycles before it falls. If no request
  is accepted meanwhile, it is back within 16 cycles after ``rst_n`` rises or
  within one ``reg_clk`` period and 16 cycles after ``reg_req`` rose,
  whichever is later.
* After a register reset the requester must repeat any access in progress,
  which may or may not have taken effect. An invalidation that has started
  runs to its end and holds ready low meanwhile, without an acknowledge. An
  access started meanwhile is acknowledged once the invalidation has ended,
  and a read returns the value from when the core took it.
* A request on the first edge at which ready is high after a reset, and a
  register access started in the first ``reg_clk`` cycle after
  ``reg_rst_n`` rises, are served like any other.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - the same line from two ports in one cycle
     - The bank grants them in turn. If the line is absent, the first to
       reach tag compare sends the one miss request, and the other waits for
       its fill or, if it reaches the bank after the fill, hits. Each port
       gets one beat, in either order.
   * - a request for a line whose miss is outstanding
     - It waits without a new miss request and gets its beat from the fill
       buffer after the fill arrives, in any order with the other requests
       that wait for that line.
   * - a request for the line that a pending miss will evict
     - It hits and returns the old line until the fill writes the new tag.
       After that it misses.
   * - a fill and a lookup of its line at once
     - A lookup that reaches tag compare before the fill closes the entry
       waits and is served from the fill buffer. A later lookup hits.
   * - a fill whose tag is unknown
     - dropped and counted, no beat
   * - two fills for one tag
     - The first is used. The second is dropped and counted while the
       entry is not awaiting data (see Misses and fills for a reused entry).
   * - a miss in a set whose eight ways all wait for fills
     - The miss request goes out as usual and its fill returns the beat
       without storing the line. Requests that the bank takes before the
       replay that sends that beat, or in the cycle after it, are served
       from the fill buffer. Later requests miss again.
   * - invalidate-all with requests queued and misses outstanding
     - All of them are served first, as in Invalidate-all.
   * - a write to ``QUOTA``, ``CONTROL`` or ``EPOCH`` during an epoch
     - Fixed quotas take effect in the banks a few cycles after the write
       and only steer later victim choices. A write to ``QUOTA`` while
       ``quota_fixed`` is 0 only stores the value, and clearing
       ``quota_fixed`` brings back the controller's quotas at once. A new
       ``EPOCH`` value ends the epoch in progress when the number of cycles
       counted in it next reaches a multiple of the new length. No
       request is lost or held by any of these writes.
   * - requests of one port to different banks
     - served in any order
   * - a miss request held by ``miss_ready`` low while the block is idle
     - It stays on the miss port unchanged and is sent exactly once. Its
       slice keeps its clock, and the rest of the block may stop.
   * - a fill for a bank whose fill buffer is full
     - It waits in the fill receiver with ``fill_ready`` low, which also
       holds fills for other banks.
   * - a register access during a core reset
     - as in Resets
