Top IR drop, VDD against VSS
============================

The top's own IR check (``make top-ir``) passed on the dense M8 and M9 mesh,
but VSS read 13.94 mV (1.99%) against the 14 mV of the top's 2% share, while
VDD read 10.66 mV (1.52%). We looked for the cause of the difference on the
top's routed layout in the main build (written at 16:32), with the slice's
and the hub's power from their whole sign-off runs (114.12 and 47.16 mW) and
the top's own 18.50 mW from signoff-top-A. The SRAMs' power is their
typical-only Liberty figure, so every drop here is an estimate.

Cause
-----

The grid is not weaker on VSS. VSS has one M8 and one M9 strap more than VDD
(58 against 57, 87 against 86) and more vias between M7, M8 and M9 (2,784
against 2,760 from M7 to M8, 5,046 against 4,902 from M8 to M9). Its M7
straps cross every partition, with 442 via sites over each slice against 416
for VDD over the east slices. We solved the same network with other sets of
feed points, and the drop followed the feed points and not the net:

.. list-table::
   :header-rows: 1

   * - feed points
     - VDD drop
     - VSS drop
   * - as generated, VDD lattice from (10.3, 12.5), VSS from (30.3, 32.5)
     - 10.66 mV at (392.14, 323.71)
     - 13.94 mV at (2.70, 1.70)
   * - the two lattices swapped
     - 14.01 mV at (3.34, 1.32)
     - 9.94 mV at (67.50, 323.33)
   * - both rails on the VDD lattice (no stagger, a test only)
     - 10.66 mV
     - 9.94 mV

``scripts/power_sources.py`` laid a field of 26 by 16 positions, 20 um
apart, centred on the 520.56 by 325.08 um die, and gave VDD the even and VSS
the odd positions. The die has room for 27 by 17, so one column and one row
were left out, and each rail's 40 um lattice stood 10 um off the centre. VDD's
points came within 12 um of the west and south edges and stopped 28.6 um short
of the east edge and 32.5 um short of the north edge. VSS's did the opposite,
stopping 33 um short of the west edge and 32.5 um short of the south edge.

The load is not symmetric either. The west slices reach the die's west edge,
while the last 42 um of the die in the east is top logic, whose M7 straps
have 30 via sites each, against 56 over the slices, and share the top's own
26 mA. VDD's far
edges are the north edge and this light strip, so only the north edge over
the slices was hot. VSS's far edges are the south and west edges, both over
slices, and the south-west corner of ``u_slice2`` was about 43 um from the
nearest VSS point. The worst M6 site within 40 um of each edge shows it:

.. list-table::
   :header-rows: 1

   * - rail
     - west
     - east
     - south
     - north
     - inside
   * - VDD, before
     - 10.08
     - 3.94
     - 7.10
     - 10.66
     - 6.96
   * - VSS, before
     - 13.94
     - 4.82
     - 13.94
     - 10.12
     - 8.04
   * - VDD, after
     - 7.32
     - 2.29
     - 8.67
     - 8.92
     - 6.93
   * - VSS, after
     - 8.58
     - 3.57
     - 8.49
     - 8.58
     - 7.22

The figures are in mV.

Fix
---

The generator now takes every position of the field that lies on the die,
27 by 17 from (0.28, 2.54). Both rails' lattices are then centred on the die,
the VSS points still stand 20 um from the VDD points in x and in y, and each
rail keeps one point every 40 um. VDD takes 14 by 9 points, up to the die's
edges, and VSS 13 by 8, at most 22.5 um from any edge. For any outline this
leaves every edge within about 30 um of a point of each rail, where the old
count allowed 40 um. A point whose M9 strap does not reach it is now an
error. Such a point used to be dropped without a word, which had not happened
on either layout.

The grid script did not change, so the layout and its routing did not change.

.. list-table::
   :header-rows: 1

   * - feed points
     - points (VDD, VSS)
     - VDD drop
     - VSS drop
     - result
   * - 26 by 16 field (before)
     - 104, 104
     - 10.66 mV (1.523%)
     - 13.94 mV (1.991%)
     - pass
   * - 27 by 17 field (after)
     - 126, 104
     - 8.92 mV (1.275%)
     - 8.58 mV (1.225%)
     - pass

.. code-block:: text

   VDD: 20265 nodes, 27734 resistors, 126 feed points, 878 iterations to a residual of 9.8e-11, 745.90 mA fed
   pass drop/VDD: 8.92 mV, 1.275% (at most 2%), on M6 at (381.34, 323.712) over u_slice1
   VSS: 20664 nodes, 28301 resistors, 104 feed points, 922 iterations to a residual of 9.3e-11, 745.90 mA fed
   pass drop/VSS: 8.58 mV, 1.225% (at most 2%), on M6 at (2.7, 323.328) over u_slice0

Giving VSS the 14 by 9 lattice instead read 7.93 mV (VDD) and 6.10 mV (VSS).
We kept VDD on the even positions, as before, since both choices pass with
more than 5 mV to spare.

The bad case still fails on the drop alone (``make top-ir-bad``, every other
point removed): 15.75 mV (2.25%) on VDD and 25.86 mV (3.70%) on VSS.

Revision B's top is 478.66 um wide, so its field grows from 23 to 24
columns. With revision A's power reports standing in, its feed points read
12.09 mV (VDD) and 17.54 mV (2.51%, fail) on VSS with the old count, whose VSS
points stopped 39 um short of the west edge, and 9.01 mV and 10.90 mV (pass)
with the new one.

Sign-off's own check
--------------------

Sign-off's IR check on the top (``signoff run signoff/gmc_top.toml --only ir
-j 3``, 20 minutes, 2.9 GB, on the old feed points) still reads 4.97% on VDD
and 4.83% on VSS:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1197 s
           fail drop/VDD: 4.9671 % (at most 2), 34.8 mV at u_slice3 (387.624, 68.82) [open: tool: ...]
           fail drop/VSS: 4.8331 % (at most 2), 33.8 mV at u_slice3 (387.624, 69.204) [open: tool: ...]
           note: static, with ideal supplies: VDD at the 104 points of power.sources; VSS at the 104 points of power.sources

Both worst nodes lie at x = 387.624 um, the middle of ``u_slice3``
(296.904 + 181.44 / 2). Its ``ir/VDD.current.csv``
shows where the slice's current enters. On the slice's VDD pin at
y = 12.12 um, the only M6 node that is not under an M7 via is that middle.
The pin's whole 6.61 mA enters there, and 5.45 mA of it rises through the two
M7 vias beside it, against 0.02 mA at a via 69 um away:

.. code-block:: text

   Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current
   M6,370.5400,12.1200,M6,381.3400,12.1200,6.447e-04
   M6,381.3400,12.1200,M6,387.6240,12.1200,2.929e-03
   M6,387.6240,12.1200,M6,392.1400,12.1200,3.683e-03
   M6,392.1400,12.1200,M6,402.9400,12.1200,5.158e-04
   M6,381.3400,12.1200,M7,381.3400,11.9020,2.285e-03
   M6,392.1400,12.1200,M7,392.1400,11.9020,3.167e-03
   M6,456.9400,12.1200,M7,456.9400,11.9020,1.970e-05

``ir/VSS.current.csv`` shows the same on the VSS pin at y = 12.504 um:

.. code-block:: text

   M6,369.9000,12.5040,M6,380.7000,12.5040,3.209e-04
   M6,380.7000,12.5040,M6,387.6240,12.5040,2.150e-03
   M6,387.6240,12.5040,M6,391.5000,12.5040,3.565e-03
   M6,391.5000,12.5040,M6,402.3000,12.5040,4.139e-04
   M6,380.7000,12.5040,M7,380.7000,12.5040,1.829e-03
   M6,391.5000,12.5040,M7,391.5000,12.5040,3.151e-03
   M6,456.3000,12.5040,M7,456.3000,12.5040,8.573e-06

Over the whole of ``u_slice3``, the 26 pin middles of each rail take
163.03 mA (VDD) and 163.02 mA (VSS), the slice's whole current. The 26 M7 vias
within 6 um of the middles carry 79.09 mA of VDD (48%, from 416 vias) and
94.77 mA of VSS (58%, from 442 vias), and those within 27 um carry 96% and
94%. The check therefore does not spread a partition's current over its via
sites, and its figure is not the top's share. The pending row's 'tool:'
reason holds, with ``make top-ir`` standing in.

We ran the same check once more on the new feed points, from a copy of the
configuration kept outside the project that names them (19 minutes). It reads
5.3039% on VDD and 5.1001% on VSS, both at the middle of ``u_slice1``
(387.624, 256.2), and its current files show the same entry at the pin
middles. The row stays, and it must carry these figures once the committed
feed points are written again.

Tried again with signoff 1.6d
-----------------------------

The check was run once more on each top of make-signoff-1 (run ir-retry-3,
``signoff run signoff/gmc_top.toml --only ir -j 4`` and the same for
``gmc_top_b``, each with its own ``--out``, on the layouts and feed points
of that run). Its settings offer no way to spread a hardened partition's
current (``signoff help settings`` lists ``power.corner``, ``macro_mw``,
``mode``, ``sources``, ``volts``, ``workload`` and the window, nothing per
macro pin). The figures are those of make-signoff-1 to the last digit::

    OPEN  ir           0 of 2 items passed, 693 s
            fail drop/VDD: 5.3221 % (at most 2), 37.3 mV at u_slice1 (387.624, 256.212)
            fail drop/VSS: 5.1177 % (at most 2), 35.8 mV at u_slice1 (387.624, 255.828)

    OPEN  ir           0 of 2 items passed, 626 s
            fail drop/VDD: 3.767 % (at most 2), 26.4 mV at u_slice0 (87.696, 256.212)
            fail drop/VSS: 4.546 % (at most 2), 31.8 mV at u_slice1 (372.072, 255.828)

Both rows stay open as tool rows. Each run took about 11 minutes and
peaked at 2.9 GB.

Not checked
-----------

- The layout was not rebuilt and its routing not checked again, because
  nothing in it changed.
- ``signoff/gmc_top.sources.toml`` in the tree still holds the old points.
  The figures above use points written by the new generator into a build
  folder.
- Revision B's own power runs, which do not exist yet. Its figures above use
  revision A's.
