Slice handshake pins on the band edge
=====================================

The slice's fill, miss and op handshakes were moved from its hub-facing east
edge to its band-facing edge next to the hub corner (commit b61799d), so that
they would face the band, where the top's fill and miss logic was expected to
gather.

.. list-table::
   :header-rows: 1

   * - slice handshake pins
     - top WNS (ps)
     - top TNS (ns)
   * - east edge (before)
     - -689
     - -29.3
   * - band edge
     - -966
     - -47.1

The top's worst paths grew longer. The fill receiver, sequencer and miss
arbiter sit below the hub, and from the band edge of the north slices their
wires cross the band and run around the hub's south-west corner. The pins
went back to the east edge (commit b1b9906). The figures are from placement
on the same netlists, before the first placement record.
