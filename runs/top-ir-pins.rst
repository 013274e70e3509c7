Top IR drop: the partitions' pin shapes and the top's M5 pitch
==============================================================

The sign-off IR check of both tops had stood open on a 'tool:' row, because
it drew each hardened partition's current at the middle of each of its M6
pins (``top-ir-grid.rst``, ``top-edge-rails.rst``). The row was tried again on
this machine, its cause was taken up on the design side, and the check then
found a real drop among the top's own cells that the project's own check
(``make top-ir``) does not reach. Both were fixed in commit b43609d.

Every figure below is from ``signoff run ... --only ir`` (sign-off command
1.6d) on the layouts named, with copies of the top's configurations kept
outside the project that differ from the committed ones only in the partition
views and powers named in each case. The partitions' powers are those of
their own power runs on the same layouts: 114.51 and 47.744 mW (A), 114.14
and 48.636 mW (B), which equal the release run's. The SRAMs' power is their
typical-only Liberty figure, so every drop is an estimate.

Tried again
-----------

On the layouts of commit 5a97260, which are the release's, with each
partition at its own run's power, the check reads what it read in the release
run, to the last digit (run ir-retry-4):

.. code-block:: text

   A  fail drop/VDD: 5.3223 % (at most 2), 37.3 mV at u_slice1 (387.624, 256.212)
   A  fail drop/VSS: 5.1177 % (at most 2), 35.8 mV at u_slice1 (387.624, 255.828)
   B  fail drop/VDD: 3.7671 % (at most 2), 26.4 mV at u_slice0 (87.696, 256.212)
   B  fail drop/VSS: 4.5461 % (at most 2), 31.8 mV at u_slice1 (372.072, 255.828)

A first try gave the partitions' power only by pointing ``[[macro]] report``
at the partitions' power-only runs, whose verdict is PARTIAL. The check then
counted each partition at 0 W (``u_slice0 0.0`` in its ``ir/VDD.tcl``, and a
total of 17.9 mW on revision B's VSS, the top's own cells alone) and said
nothing of it. Those figures (A 1.42% and 1.60%, B 1.87% and 2.08%) are not
used. The runs above give the powers by ``power.macro_mw`` instead. In a
whole run the top reads its partitions' whole runs, which are PASS.

Cause: one shape a strap
------------------------

``write_abstract_lef`` wrote each of a partition's M6 supply straps as one
rectangle across the whole partition: 26 shapes a rail for the slice, 28 for
the hub. The check draws a partition's current at the middle of each shape,
so a slice's 163 mA entered at 26 points in the middle of the slice and
climbed through the few M7 vias beside them.

The partition itself takes its current from each M6 strap through the vias
down to its own M5 straps, every 5.4 um. ``flow/common/abstract.tcl`` now
writes each M6 strap as one shape for each M5 strap of the same net, cut
halfway between neighbouring M5 straps: 858 shapes a rail for the slice and
476 for the hub in revision A, 832 and 448 in revision B. The shapes of a
strap abut, and together they are the strap, so the metal, the GDS and the
partitions' own runs do not change; only the pin's description does. The
script fails when a rail has fewer than two upright M5 straps, when a pin
shape cannot be read, or when an M6 shape has no M5 strap under it.

With these abstracts and the tops unchanged, the check reads:

.. code-block:: text

   A  pass drop/VDD: 1.5787 % (at most 2), 11.1 mV at rebuffer5559 (250.101, 268.11)
   A  pass drop/VSS: 1.8371 % (at most 2), 12.9 mV at rebuffer5970 (287.685, 166.32)
   B  fail drop/VDD: 2.0646 % (at most 2), 14.5 mV at rebuffer6057 (239.139, 257.31)
   B  fail drop/VSS: 2.3551 % (at most 2), 16.5 mV at rebuffer5803 (226.125, 257.58)

The worst node is no longer a partition's pin but one of the top's own
cells, so the check now serves the design, and the 'tool:' rows' reason no
longer holds.

Cause: the top's own cells
--------------------------

Revision B's worst cells lie in the band of top logic between the two north
slices, from x = 222.7 to 249.6 um and y = 257.6 to 269.5 um, where 189
cells read more than 11 mV. A window of 40 by 25 um there holds 2.2 mW of the
top's 17.9 mW: a row of twelve clock buffers at y = 256.5 um
(``clkbuf_leaf_88`` to ``_96``, ``clkbuf_6_6_0`` and ``_6_7_0``) and the
timing repair's buffers around them. The grid there was regular, with M5,
M6 and M7 straps every 10.8 um, so a cell could stand up to 5.4 um along its
18 nm M1 and M2 rails from the nearest via stack down from M5. The drop from
M6 to the cells' rails is most of the figure: with the partitions at 0 W the
same cells read 14.6 mV, against 16.5 mV with them.

``make top-ir`` stops at the M6 to M7 vias, so it cannot see this. Its
weakness had been listed ('not extended to M1 and M2'), and this is the drop
that it left out.

Fix: M5 every 5.4 um
--------------------

``flow/gmc_top/settings.tcl`` now gives the top's M5 straps a pitch of
5.4 um, as in the partitions, and the top was rebuilt from its power grid
stage in both revisions. With the new abstracts too:

.. list-table::
   :header-rows: 1

   * - layouts
     - VDD, A
     - VSS, A
     - VDD, B
     - VSS, B
   * - release (5a97260), abstracts of one shape a strap
     - 5.3223%
     - 5.1177%
     - 3.7671%
     - 4.5461%
   * - release tops, abstracts of one shape an M5 strap
     - 1.5787%
     - 1.8371%
     - 2.0646%
     - 2.3551%
   * - commit b43609d (M5 every 5.4 um)
     - 0.91429%
     - 0.99129%
     - 1.1233%
     - 1.2763%

The worst cells of commit b43609d are ``rebuffer4977`` (216.297, 263.25) and
``rebuffer4917`` (215.541, 263.52) in revision A and ``rebuffer5242``
(200.043, 269.73) and ``rebuffer5201`` (199.827, 269.46) in revision B, in
the same band of top logic.

What else changed
-----------------

- The power grid stage's scan of unfed rails blocks rows along a rail gap
  longer than one and a half M5 pitches, now 8.1 um. It blocked six spans in
  each revision, against four, all on the die's north and south edge rails
  between the slices.
- In revision A, the VSS M7 straps over 16 of the 17 VSS via columns of
  each east slice now cross a cut between two pin shapes, and the grid
  builder places a 4 by 5 cut array there instead of 4 by 7 (832 arrays on
  the two east slices). Their centres moved 88 nm, so
  ``scripts/power_sources.py`` moved 416 of the slice's 442 VSS feed points
  by that much, and the slice's whole run was made again. Revision B's
  arrays are all 4 by 7, and its feed points did not change.
- The routed tops meet timing with more setup slack than before
  (``make route-check``): revision A +26.3 ps setup, +11.5 ps hold at the fast
  corner (before +22.6 and +10.9), revision B +37.1 and +11.0 (before +21.4
  and +10.8), with no router violation at any level.
- The partitions' layouts, GDS and timing views did not change.
