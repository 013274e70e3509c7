Release run
===========

``make signoff`` was run once on commit b2f63a2, the release commit of
release 1.0, in a fresh clone with a new build folder, on the 15-core
machine (make-signoff-2). It rebuilt both revisions from the checkout, ran
the sign-off command on the six configurations one at a time with
``--record``, partitions first, and ran the project's own checks and the
hand-off check. It took 5 h 28 min, and every one of its 31 steps passed.

Compared with make-signoff-1 (commit 7059762), the release commit writes
the hand-off Liberty from every level's routed netlist with raised setup
tables, runs revision B's idle power beside revision A's top, and has the
bench's sequencer gap check. No layout input changed, and the layouts it
built are again those of the partitions of commit 2d4b0bd and the tops of
commit 221fe66. ``--record`` changed no line of ``runs/signoff.csv``, and
the feed points written again are those committed.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - rev
     - verdict
     - setup / hold (ps)
     - open checks
     - time
   * - ``gmc_slice``
     - A
     - PASS
     - +16.2 / +13.0
     - none
     - 1,612 s
   * - ``gmc_dist``
     - A
     - PASS
     - +31.2 / +12.6
     - none
     - 2,484 s
   * - ``gmc_slice_b``
     - B
     - PASS
     - +17.7 / +6.2
     - none
     - 1,324 s
   * - ``gmc_dist_b``
     - B
     - PASS
     - +30.8 / +10.5
     - none
     - 2,415 s
   * - ``gmc_top``
     - A
     - OPEN
     - +11.4 / +10.1
     - ir (tool row)
     - 5,961 s
   * - ``gmc_top_b``
     - B
     - OPEN
     - +12.6 / +6.7
     - ir (tool row)
     - 5,397 s

.. code-block:: text

   SIGNOFF PASS gmc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gmc_dist: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gmc_slice_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gmc_dist_b: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN gmc_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN gmc_top_b (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Every partition's figures equal make-signoff-1's: power 114.51, 47.74,
114.14 and 48.64 mW, and die areas of 25,376, 13,978, 24,530 and
12,998 um2. Revision B's partitions passed the frozen check against revision
A's final layouts. The slice's mutants now catch 16 of 20 in control (15 in
make-signoff-1), since the sequencer gap check catches mutant 97
(``bench-mutants.rst``). The hub's run took 2,484 s, against 2,975 s in
make-signoff-1, with the same result.

Tops
----

Revision A's top took 99 minutes on three cores. Every check passed but the
IR check, which failed on the two items of its listed tool row with the
figures of make-signoff-1 and of the retry that same day (``top-ir-grid.rst``):

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1820 s
     fail drop/VDD: 5.3221 % (at most 2), 37.3 mV at u_slice1 (387.624, 256.212) [open: tool: ...]
     fail drop/VSS: 5.1177 % (at most 2), 35.8 mV at u_slice1 (387.624, 255.828) [open: tool: ...]
   PASS  gatesim      24 of 24 items passed, 2496 s
   PASS  mutants      2 of 2 items passed, 5258 s
   PASS  drc          3 of 3 items passed, 5955 s
   PASS  levels       2 of 2 items passed, 0 s

Its figures are those of make-signoff-1: 524.37 mW, a die of
169,223.6 um2 and 1,791.6 um2 of cells. After it, ``make top-ir`` and
``make flat-timing`` passed with make-signoff-1's figures:

.. code-block:: text

   pass drop/VDD: 8.95 mV, 1.279% (at most 2%), on M6 at (381.34, 323.712) over u_slice1
   pass drop/VSS: 8.61 mV, 1.229% (at most 2%), on M6 at (2.7, 323.328) over u_slice0
   slow setup registers worst 34.7, fast hold registers worst 9.8 (functional mode)
   slow setup u_dist boundary worst 80.6
   PASS flat timing: revision A meets setup and hold between registers at both corners in both modes

Revision B's top ran in 90 minutes and, like revision A's, passed every
check but the IR check, open on its listed tool row with the figures of
make-signoff-1. The frozen check held it to revision A's final layout:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 74 s
   OPEN  ir           0 of 2 items passed, 2382 s
     fail drop/VDD: 3.767 % (at most 2), 26.4 mV at u_slice0 (87.696, 256.212) [open: tool: ...]
     fail drop/VSS: 4.546 % (at most 2), 31.8 mV at u_slice1 (372.072, 255.828) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 5268 s
   PASS  drc          3 of 3 items passed, 5391 s

Its figures are +12.6 ps setup, +6.7 ps hold, 523.03 mW, a die of
155,601.5 um2 and 1,737.5 um2 of cells. After it:

.. code-block:: text

   pass drop/VDD: 9.01 mV, 1.287% (at most 2%), on M6 at (68.14, 323.712) over u_slice0
   pass drop/VSS: 10.90 mV, 1.558% (at most 2%), on M6 at (2.7, 323.328) over u_slice0
   slow setup registers worst 30.1, fast hold registers worst 6.6 (functional mode)
   slow setup u_dist boundary worst 69.5
   PASS flat timing: revision B meets setup and hold between registers at both corners in both modes

Own checks
----------

The checks that read only the layouts ran one after another beside the
slice's run and all passed within 12 minutes of the start:

.. code-block:: text

   route-revision-A   ROUTE CHECK PASS revision A: 0 failed (fast hold +10.9 ps, 0 router violations)
   route-revision-B   ROUTE CHECK PASS revision B: 0 failed (fast hold +10.8 ps, 0 router violations)
   equivalence        PASS equiv-gmc_slice, equiv-gmc_dist, equiv-gmc_top (final netlists)
   reset-x            checks 634, unknowns 0, beats 8
   scan-shift-A       SHIFT PASS 8 chains, 8 chains, 45 chains; every broken run fails
   scan-shift-B       SHIFT PASS 8 chains, 8 chains, 45 chains; every broken run fails
   vt-share-A         PASS vt_share: SLVT 6.82% of 269533 cells, at most 25%
   vt-share-B         PASS vt_share: SLVT 6.58% of 262425 cells, at most 25%
   floorplan-A        FLOORPLAN CHECK PASS revision A: 0 failed
   floorplan-B        FLOORPLAN CHECK PASS revision B: 0 failed
   handoff-A/B        views written; 31, 21 and 21 setup tables raised (slow, typical, fast)

Revision A's idle power followed its partitions' runs and took 49 minutes:

.. code-block:: text

   gmc_top         1    18.596    11.618   62.5%  (3336.0 / 333.6)
   gmc_slice       4    24.652     0.648    2.6%  (3336.0 / 333.6)
   gmc_dist        1    47.744     0.339    0.7%  (3336.0 / 333.6)
   block               164.947    14.548    8.8%
   PASS idle_power: revision A's idle standard-cell power is 8.8% of full load, at most 15%

Revision B's idle power followed its partitions' runs, beside revision A's
top, and took 51 minutes. Its figures are those measured outside
make-signoff-1 on the same layouts:

.. code-block:: text

   gmc_top         1    17.854    11.727   65.7%  (3336.0 / 333.6)
   gmc_slice       4    24.269     0.614    2.5%  (3336.0 / 333.6)
   gmc_dist        1    48.636     0.339    0.7%  (3336.0 / 333.6)
   block               163.566    14.521    8.9%
   PASS idle_power: revision B's idle standard-cell power is 8.9% of full load, at most 15%

The machine's memory in use reached 37.3 GB while revision A's top run and
revision B's idle power runs shared it, and peaked at 37.5 GB early in
revision B's top run.

Hand-off check
--------------

``make handoff-check`` ran last, in the same build as the six sign-off
runs, on the views that the release commit writes, and passed every item:

.. code-block:: text

   PASS handoff ports
   PASS handoff pins
   PASS handoff outline
   PASS handoff timing
   PASS handoff-check
   0 failing step(s): none
   31 passed, 0 failed

Not run
-------

- ``signoff run --release`` on any level. It admits nothing open, so the
  tops would fail it on the tool rows, and no configuration lists a fault
  that only a release run checks.
- The local CI in a fresh clone. Its two mutant jobs need about 26 GB,
  which the run's peak of 37.5 GB left no room for.
