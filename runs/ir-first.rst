First IR runs with the plan's feed points
=========================================

Until now each level's IR check fed its supply nets over all of its own
top-layer pins. A partition's M6 straps were then held at the supply along
their whole length, so the drop along M6 between the top's M7 vias was
counted at neither level (design review, finding R9). Each configuration now
includes a generated feed-point file (commit f4b57cc):

- Each partition is fed at the M6 to M7 vias that the top places over it,
  taken from the top's routed DEF and converted into the partition's own
  coordinates.
- The top is fed on M9 at one point a rail every 40 um.

The top's M7 straps already stand 10.8 um apart over the whole die, so the
grid needed no change. We ran the power and IR checks alone, one level at a
time on two cores, on the layouts routed at 14:02 (slice), 14:03 (hub) and
14:18 (top). The SRAMs' power is their typical-only Liberty figure plus the
fixed figures of the specification, so every drop below is an estimate.

Partitions
----------

Both partitions pass their 1% share. The slice is fed at the sites of
``u_slice1``. The east slices see one VDD via fewer on each strap than the
west slices, and their straps run on past the last via by up to 7.7 um
(VSS) and 8.3 um (VDD) at the edge that faces the hub, against 5.4 and
4.8 um in the west slices. The worst cells of the east run stand at that
edge (the clock root and a leaf buffer). The east sites read 0.03 (VDD) and
0.08 (VSS) points more than the west ones, so they stand for all four
copies.

Against the old feed over all M6 pins, the via sites add 0.76 mV on VDD and
0.68 mV on VSS. This is the spreading along M6 that R9 was about. The plan
put it at about 1.7 mV for M7 straps 20 um apart, and the 10.8 um pitch
keeps it under 1 mV.

.. code-block:: text

   gmc_slice, sites of u_slice1
   PASS  power        3 of 3 items passed, 925 s
   PASS  ir           2 of 2 items passed, 1108 s
           note: static, with ideal supplies: VDD at the 416 points of power.sources; VSS at the 442 points of power.sources
   drop/VDD  0.824 % (at most 1), 5.77 mV at clkbuf_4_15__f_clk (173.664, 99.63)
   drop/VSS  0.91057 % (at most 1), 6.37 mV at clkbuf_0_clk (180.198, 54)

   gmc_dist
   drop/VDD  0.56086 % (at most 1), 3.93 mV at port_buffer_710 (0.783, 145.53)
   drop/VSS  0.562 % (at most 1), 3.93 mV at u_return.rsp_data[936]$_DFF_P_ (22.059, 147.42)

.. list-table::
   :header-rows: 1

   * - level
     - feed
     - power (mW)
     - VDD drop
     - VSS drop
     - share
   * - gmc_slice
     - all M6 pins (before)
     - 114.12
     - 0.715% (5.01 mV)
     - 0.813% (5.69 mV)
     - 1%
   * - gmc_slice
     - M7 vias of ``u_slice0`` (west)
     - 114.12
     - 0.795% (5.57 mV)
     - 0.834% (5.84 mV)
     - 1%
   * - gmc_slice
     - M7 vias of ``u_slice1`` (east)
     - 114.12
     - 0.824% (5.77 mV)
     - 0.911% (6.37 mV)
     - 1%
   * - gmc_dist
     - M7 vias of ``u_dist``
     - 47.16
     - 0.561% (3.93 mV)
     - 0.562% (3.93 mV)
     - 1%

The slice's power includes 89.85 mW of SRAMs.

Top
---

The top's own configuration did not run:

.. code-block:: text

   ERROR power        0 of 1 items passed, 10 s
           error run: corner TT: there is no file build/flow/abstract/gmc_slice_typical.lib

The flow run builds only the partitions' slow and fast views, and the
partitions have no whole sign-off run from which the check could take their
power. For a first figure we ran a copy of the configuration, kept outside
the project, that names the slow views in place of the typical ones and
gives each partition the power of its run above as fixed macro power. It
reads far over the top's 2% share:

.. code-block:: text

   PASS  power        4 of 4 items passed, 320 s
   FAIL  ir           0 of 2 items passed, 801 s
           fail drop/VDD: 8.4303 % (at most 2), 59 mV at u_slice1 (387.624, 256.212)
           fail drop/VSS: 15.993 % (at most 2), 112 mV at u_slice2 (90.72, 69.204)
   figures: power_mw=522.06

The worst nodes are the partitions themselves, because the check draws each
partition's current at the middle of each of its M6 pins (x = 90.72 um in
the west slices, 387.62 um in the east slices and 239.18 um in the hub). In
the current files, every M6 segment over a partition that carries more than
1 mA lies within 27 um of that middle, and so does every M7 segment that
carries more than 3 mA. A slice's 163 mA thus climbs through two or three
columns of M7 instead of its 17, so this figure does not show the top's real
share.

Top, own check
--------------

``make top-ir`` solves the top's grid on its own, one net at a time, as a
network of resistors. It reads the VDD and VSS straps on M7, M8 and M9 from
the top's routed DEF with the vias between them, holds the M9 feed points of
``signoff/gmc_top.sources.toml`` at the supply (0 V for VSS), and draws each
partition copy's current evenly over the M6 to M7 vias above it, the sites
that ``scripts/power_sources.py`` finds. Each site gets a node below its via,
so the via counts. The top's own current is spread along its rows, and each
5.4 um piece of row hangs on the nearest M6 to M7 via outside the
partitions. The network is solved by conjugate gradients to a residual of
1e-10 of the load, and the current that the feed points deliver must match
the load.

Resistances come from the platform's layer RC where it has them: M7 at
12.53 ohm/um at its 0.032 um minimum width (0.401 ohm a square), and 8.2 ohm
a cut on V6 and V7 and 6.3 ohm on V8. The extraction rules agree within
0.2%. The platform gives M8 and M9 no resistance, so both take the sign-off
check's 0.01 kohm/um at 0.04 um (0.4 ohm a square). The extraction rules'
lower M8 and M9 figures read 2.0 mV (VDD) and 4.1 mV (VSS) less, which does
not change the verdict.

The loads are the slice's 114.12 mW and the hub's 47.16 mW from the runs
above, and the top's own 18.42 mW, which is the top estimate's
``power_mw`` (522.06) less the partitions' 503.64 mW. At 0.7 V that is
163.02 mA for each slice, 67.38 mA for the hub and 26.32 mA for the top's
cells, 745.79 mA in all. Both nets fail the top's 2% share:

.. code-block:: text

   VDD: 7308 nodes, 8406 resistors, 104 feed points, 494 iterations to a residual of 7.8e-11, 745.79 mA fed
   VDD: worst drop 18.25 mV on M9, 18.43 mV on M8, 23.45 mV on M7, 23.56 mV on M6
   fail drop/VDD: 23.56 mV, 3.366% (at most 2%), on M6 at (392.14, 323.712) over u_slice1
   VSS: 7372 nodes, 8466 resistors, 104 feed points, 597 iterations to a residual of 8.8e-11, 745.79 mA fed
   VSS: worst drop 31.61 mV on M9, 33.85 mV on M8, 36.96 mV on M7, 37.07 mV on M6
   fail drop/VSS: 37.07 mV, 5.296% (at most 2%), on M6 at (2.7, 1.704) over u_slice2

Most of the drop is in the M8 and M9 mesh, which carries each feed point's
share (about 10 mA over a slice) into a single 1.6 um M9 strap. The rest is
on M7, where the straps run past the last M8 strap of their net at the north
and south edges (11.3 um for VDD at the north, 8.8 and 13.9 um for VSS).
VSS is the worse net because its staggered feed points start at (30, 32.54),
so the south-west corner is about 30 um from its nearest feed point in both
directions. To separate the two parts we fed each net at all 416 of its M8
to M9 vias, which the plan does not allow:

.. list-table::
   :header-rows: 1

   * - feed
     - VDD drop
     - VSS drop
     - result
   * - plan's M9 points, one a rail every 40 um
     - 3.37% (23.56 mV)
     - 5.30% (37.07 mV)
     - fail
   * - every M8 to M9 via
     - 1.26% (8.83 mV)
     - 1.42% (9.95 mV)
     - pass
   * - every other plan point (bad case)
     - 10.20% (71.42 mV)
     - 9.32% (65.25 mV)
     - fail

Denser mesh
-----------

M8 and M9 carry only power, so we made their straps as wide and as close as
the rules allow (commit 295bf16): M9 at its 2.0 um width limit every 6.0 um,
M8 at 1.8 um every 5.6 um. A 2.0 um M8 left 26 M7 pins at the north edge
with no access point, and the router stopped. Narrow M9 straps (0.48 um
every 1.12 um) were worse, because a feed point then enters a single thin
strap. The M7 straps and the partitions' via sites did not change, and the
partitions' feed points came out the same.

.. list-table::
   :header-rows: 1

   * - top grid
     - VDD drop
     - VSS drop
     - result
   * - M8 and M9 1.6 um every 20 um
     - 3.37% (23.56 mV)
     - 5.30% (37.07 mV)
     - fail
   * - M8 and M9 1.8 um every 5.6 um
     - 1.59% (11.12 mV)
     - 2.01% (14.08 mV)
     - fail
   * - M9 0.48 um every 1.12 um, M8 1.8 um every 5.6 um
     - 2.27% (15.89 mV)
     - 3.26% (22.81 mV)
     - fail
   * - M9 2.0 um every 6.0 um, M8 1.8 um every 5.6 um (kept)
     - 1.52% (10.66 mV)
     - 1.99% (13.94 mV)
     - pass

VSS passes with 0.06 mV to spare, at the die's south-west corner, about
44 um from the nearest VSS feed point. Feeding each bump over its pad, as a
real bump does, would leave more margin, but the plan gives one point a
rail. The top's routed setup slack moved from +27.4 to +17.4 ps (revision
A) and +13.8 ps (revision B), with hold met.

We checked the solver on a hand case, a single M9 strap 100 um long and
1.6 um wide fed at one end. With 10 mA at the far end it gave 250.000 mV, and
with 1 mA at each of ten points 10 um apart 137.500 mV, both equal to the
hand figures (62.5 ohm times 10 mA, and times 5.5 mA).

Not checked
-----------

- The top's share in the sign-off check itself, which cannot spread a
  hardened block's current over its via sites. The own check stands in.
- In the own check, the top's M1 to M6 below its M6 to M7 vias, and the
  top's M6 straps as paths in parallel with M7. Wide straps take the sheet
  resistance of the minimum width.
- The top's own power from a whole sign-off run. It comes from the estimate
  run above, which used the partitions' slow views.
- The top's own configuration, which needs the partitions' typical views
  (``make gmc_slice-views gmc_dist-views``) and their whole sign-off runs.
- The hub fed over all its pins, which was not run.
- Revision B, whose layouts place the east slices and the hub elsewhere.
  Its feed points would come from its own DEFs, and its sign-off
  configurations do not exist yet.
