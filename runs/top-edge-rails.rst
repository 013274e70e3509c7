Top edge rails
==============

The top's whole run on the layout of 08f4b26 read 75 mV (10.7%) of VSS drop
at a hold buffer on the north edge, far above the tool's own spreading of
the partitions' current (about 5% on both rails). This record covers the
cause, the fix in the power grid stage at e61da3b, and a new IR run on the
rebuilt top.

Cause
-----

The top's die edge is a row boundary, so the north and south edge rails are
VSS followpins on M1 and M2. The grid generator drops a rail's M2 to M5 via
stack where it would touch a pin shape, and the north and south pins stand
between the slices on M3 and M5. A scan of the routed DEF for gaps between
M2 to M5 via stacks along each followpin found two rails, both on the edges
and both in each revision:

.. list-table::
   :header-rows: 1

   * - rail
     - span without a via stack (A)
     - longest gap
   * - VSS, y = 325.08 um (north)
     - x 189.0 to 275.4 um
     - 86.4 um
   * - VSS, y = 0 (south)
     - x 189.0 to 210.6, 221.4 to 264.6 and 264.6 to 286.2 um
     - 43.2 um

Every other rail of the top, the slice and the hub has a via stack at each
M5 strap, 10.8 um (top) or 5.4 um (partitions) apart. The ECO stage's hold
buffers for the north inputs stood on the north span and drew their current
along 40 um of 18 nm rail from each end. The project's own IR check models
the grid only from the M9 feed points to the M6 to M7 vias, so it could not
see this.

Fix
---

The top's power grid stage now finds each followpin's via stacks by query
after the grid is built, and puts a hard placement blockage over the rows
along every gap longer than 1.5 strap pitches (16.2 um), cut around the taps
already placed there. It blocks four spans in each revision, three on the
south rail and one on the north rail. No cell
but taps, decaps and fillers stands on them in the rebuilt layouts. Both
tops were rebuilt from the grid stage; the partitions did not change.

.. list-table::
   :header-rows: 1

   * - figure
     - A, 08f4b26
     - A, e61da3b
     - B, 08f4b26
     - B, e61da3b
   * - flow setup slack, SS (ps)
     - +28.1
     - +22.6
     - +24.0
     - +20.6
   * - flow hold slack, FF (ps)
     - +10.6
     - +10.9
     - +11.2
     - +10.8
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - sign-off IR drop, VSS
     - 10.72% (75 mV at hold11083, north edge)
     - 5.12% (35.8 mV at u_slice1)
     - not run
     - not run
   * - sign-off IR drop, VDD
     - 5.32%
     - 5.32%
     - not run
     - not run

The IR figures are from ``signoff run signoff/gmc_top.toml --only ir``
(sign-off command 1.6d) on the rebuilt layout:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1053 s
     fail drop/VDD: 5.3221 % (at most 2), 37.3 mV at u_slice1 (387.624, 256.212)
     fail drop/VSS: 5.1177 % (at most 2), 35.8 mV at u_slice1 (387.624, 255.828)

The worst VSS node is now the slice's pin middle, as for VDD.

The partitions' current
-----------------------

The check's VDD and VSS figures are the listed tool fault of
``top-ir-grid.rst``, and the same with sign-off command 1.6d. Its
``ir/VDD.current.csv`` still shows the slice's pin current entering at the
pin middle (x = 387.624 um) and flowing along the M6 pin to the nearest M7
vias, and ``ir/VSS.current.csv`` shows the same on the VSS pin at
y = 12.504 um:

.. code-block:: text

   M6,381.3400,12.1200,M6,387.6240,12.1200,2.514e-03
   M6,387.6240,12.1200,M6,392.1400,12.1200,3.484e-03
   M6,380.7000,12.5040,M7,380.7000,12.5040,1.816e-03
   M6,391.5000,12.5040,M7,391.5000,12.5040,2.882e-03
   M6,456.3000,12.5040,M7,456.3000,12.5040,2.596e-05

The pending row for the top's IR check is now one 'tool:' row for both
rails, and ``make top-ir`` stands in for it.

Not done
--------

- Revision B's top had no IR run on its rebuilt layout before its whole run.
- The own IR check was not extended to M1 and M2. It still stops at the M6
  to M7 vias, so a rail without vias is found only by the sign-off check and
  by the grid stage's own scan.
- The GDS still reaches up to 23 nm past the die at the north and south
  edges. The edge followpins and their via stacks are centred on the die's
  edge, so half of each stands outside it. Moving them in would need a core
  inset by one row, which changes the frozen outline's rows, and was not
  done.
