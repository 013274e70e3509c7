Transport registers at the top
==============================

The first placement left the top 647 ps short in revision A (580 ps in B).
Its worst paths were one-cycle loops between the slices at the corners and
the arbiter, sequencer, fill receiver and gating logic below the hub, 200 to
300 um apart:

- the miss arbiter's choice among eight banks and its 35-bit address
  multiplexer, fed straight from the slices' miss requests;
- the fill sequencer's op grant, turned around from the slices' op requests;
- the fill receiver's turn from a bank's ``fill_buf_ready`` to its
  ``fill_wr_valid``;
- the root-gate enables, formed from port valids at three edges of the die
  and from the partitions' busy flags.

The fixes, in the top's RTL and its placement (commits d1f9cdc, 398d443,
edd0a1b, 19b7dbb, e868eac):

- The slices' miss requests, op requests, fill-buffer ready and busy flags
  are registered before the logic below the hub reads them, and a bank is
  masked for the cycles its registered copy is stale. Taken, grant, fill and
  invalidate pulses leave through registers beside each slice.
- The miss choice and the sequencer choice are registered before the address
  multiplexer and the allocator slot.
- The root gates wake from copies of each port's valid-and-ready, loaded on
  the same edge as the port input registers, so the gates still open in the
  cycle after a request is accepted. The placement regions keep these copies
  beside the port input registers, about 170 um from the gates. The busy flags
  that only keep a gate open are registered beside the gates, and the idle
  count covers the extra cycle.
- The partitions get a reset synchronizer of their own, and wide fan-outs
  (port ready, the fill holding register's enable, the dist's settings) come
  from several flops.
- Placement regions, found by connectivity (``flow/gmc_top/regions.tcl``),
  hold each group of transport registers along the partition edge it drives,
  and the arbiter, fill and gating logic below the hub.

RTL alone did not help much: the placer put the new registers at the wrong
end of their wires. The regions did.

.. list-table::
   :header-rows: 1

   * - top placement
     - rev
     - WNS (ps)
     - TNS (ps)
     - functional paths WNS (ps)
   * - before
     - A
     - -647
     - -41,277
     - -647
   * - registers in RTL, no regions
     - A
     - -594
     - -32,800
     - -594
   * - registers and regions
     - A
     - -458
     - -13,299
     - -127
   * - all fixes
     - A
     - -372
     - -11,253
     - -2.8
   * - all fixes, scan ports without functional budget (place-2)
     - A
     - -5.4
     - -5.4
     - -5.4
   * - all fixes, scan ports without functional budget (place-2)
     - B
     - +11.2
     - 0
     - +11.2

The remaining -372 ps came from the scan ports, which the functional
constraints had given half the period as an outside budget. They carry no
data in functional mode, so that budget was removed (commit 907602f); in shift mode they keep the specification's
4 ns. Place-2 was run at commit 1151052 on every level of both revisions.
The root-gate enables have +278 to +335 ps by ideal clocks, which the early
clock at the gates will take most of once the tree is built.

The top's always-clocked flops grew from 955 to 2,047, which adds to idle
power, and a bank can now send one miss request every five cycles and one op
request every four.
Not run: clock tree, routing and hold at the top.
