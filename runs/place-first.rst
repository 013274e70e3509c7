First placement of every level
==============================

Every level of both revisions was floorplanned and placed at commit 24915d9,
with scan flops swapped in, chains stitched by location, slew and fanout
repaired, and ideal clocks. The top was placed on abstracts and timing views
of the placed partitions. Timing repair was not run at this stage.

.. list-table::
   :header-rows: 1

   * - level
     - rev
     - utilization at start
     - WNS (ps)
     - TNS (ps)
     - most tracks over capacity in a gcell
   * - gmc_slice
     - A
     - 59.9%
     - -31.4
     - -123
     - 4
   * - gmc_dist
     - A
     - 59.8%
     - -7.3
     - -13
     - 6
   * - gmc_top
     - A
     - 1.1%
     - -647.2
     - -41,277
     - 6
   * - gmc_slice
     - B
     - 64.6%
     - -101.6
     - -809
     - 3
   * - gmc_dist
     - B
     - 64.4%
     - +3.9
     - 0
     - 5
   * - gmc_top
     - B
     - 1.3%
     - -579.5
     - -36,622
     - 5

Capacity is the router's less its 25% reserve. Every such gcell still had
free tracks, and global routing ended without overflow.

The slice misses at its miss request. The address leaves a 1x scan flop
against the 250 ps output budget, and the miss table's entry select reaches
the request registers through about fifteen gates. The hub misses by 7 ps on
the paths from the clients' class inputs into the queue order registers.

The top misses by 650 ps on single-cycle loops between the slices at the
corners and the logic below the hub, 200 to 300 um apart: the miss arbiter
and its eight-way address multiplexer, the fill sequencer's op grant, the
fill receiver's turn from a bank's ready to the fill write, and the idle and
root-gate enables. The floorplan sets those distances, so the fix is in the
top's RTL, with transport registers near the slices.

Not run: clock tree, routing, hold, decap and fill.
