One make signoff from a clean checkout
======================================

``make signoff`` was run once on commit 7059762, in a fresh clone with a new
build folder, on the 15-core machine (make-signoff-1). It rebuilt both
revisions from the checkout, ran the sign-off command on the six
configurations one at a time with ``--record``, partitions first, and ran
the project's own checks. The layouts it built are those of the partitions
of commit 2d4b0bd and the tops of commit 221fe66, and every figure that the
earlier whole runs of these layouts gave came out the same.

Commit 7059762 changed only the order of ``scripts/signoff.sh``. The own
checks that read only the layouts run one after another beside the sign-off
runs, revision A's idle power follows its partitions' runs, and the
partitions take eight cores instead of six. The machine's memory is logged
once a minute.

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
     - 1,456 s
   * - ``gmc_dist``
     - A
     - PASS
     - +31.2 / +12.6
     - none
     - 2,975 s
   * - ``gmc_slice_b``
     - B
     - PASS
     - +17.7 / +6.2
     - none
     - 1,370 s
   * - ``gmc_dist_b``
     - B
     - PASS
     - +30.8 / +10.5
     - none
     - 2,911 s
   * - ``gmc_top``
     - A
     - OPEN
     - +11.4 / +10.1
     - ir (tool row)
     - 5,662 s
   * - ``gmc_top_b``
     - B
     - OPEN
     - +12.6 / +6.7
     - ir (tool row)
     - 5,191 s

Each partition run reports the same slacks, power, area and IR drop as its
earlier whole run (signoff-slice-final-2, signoff-hub-final-3,
signoff-slice-b-final-2, signoff-hub-b-final-2), so ``--record`` changed no
figure in ``runs/signoff.csv``. The hub's exceptions check is most of its
run (2,956 s of 2,975), and eight cores did not shorten it. The slice's
mutants passed with 29 of 30 (one more proved equivalent) and 15 of 20 in
control, the hub's with 30 of 30 and 19 of 20; the survivors are answered
in ``bench-mutants.rst``. Revision B's partitions passed the frozen check
against revision A's final layouts (0 changes).

.. code-block:: text

   SIGNOFF PASS gmc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gmc_dist: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gmc_slice_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gmc_dist_b: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

Revision A's top
----------------

The top's run took 94 minutes on three cores. Every check passed but the IR
check, which failed on the two items of the listed tool row with the same
figures as signoff-top-final-3, so the row was tried again and still holds:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 2259 s
     fail drop/VDD: 5.3221 % (at most 2), 37.3 mV at u_slice1 (387.624, 256.212) [open: tool: ...]
     fail drop/VSS: 5.1177 % (at most 2), 35.8 mV at u_slice1 (387.624, 255.828) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 4997 s
   PASS  drc          3 of 3 items passed, 5656 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF OPEN gmc_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are those of signoff-top-final-3: 524.37 mW, a die of
169,223.6 um2 and 1,791.6 um2 of cells. The mutants (83 minutes) and the
DRC of 350 sampled windows (the last 58 minutes) are most of its time. The
machine's memory in use peaked at 26.2 GB during this run, with revision
B's top power runs beside it.

Revision B's top
----------------

Revision B's top ran in 87 minutes and, like revision A's, passed every
check but the IR check, open on the listed tool row with the figures of
signoff-top-b-final-1. The frozen check held it to revision A's final
layout (5 of 5 items).

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 67 s
   OPEN  ir           0 of 2 items passed, 2255 s
     fail drop/VDD: 3.767 % (at most 2), 26.4 mV at u_slice0 (87.696, 256.212) [open: tool: ...]
     fail drop/VSS: 4.546 % (at most 2), 31.8 mV at u_slice1 (372.072, 255.828) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 5014 s
   PASS  drc          3 of 3 items passed, 5185 s
   SIGNOFF OPEN gmc_top_b (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Its figures are those of signoff-top-b-final-1: +12.6 ps setup, +6.7 ps
hold, 523.03 mW, a die of 155,601.5 um2 and 1,737.5 um2 of cells.

Own checks
----------

The checks that read only the layouts ran one after another beside the
slice's run and all passed, and after revision A's top run its own IR check
and flat timing followed:

.. code-block:: text

   route-revision-A   ROUTE CHECK PASS revision A: 0 failed
   route-revision-B   ROUTE CHECK PASS revision B: 0 failed
   equivalence        PASS equiv-gmc_slice, equiv-gmc_dist, equiv-gmc_top (final netlists)
   reset-x            checks 634, unknowns 0, beats 8
   scan-shift-A       SHIFT PASS 8 chains, 8 chains, 45 chains; every broken run fails
   scan-shift-B       SHIFT PASS 8 chains, 8 chains, 45 chains; every broken run fails
   vt-share-A         PASS vt_share: SLVT 6.82% of 269533 cells, at most 25%
   vt-share-B         PASS vt_share: SLVT 6.58% of 262425 cells, at most 25%
   floorplan-A/B      every item passes
   handoff-A/B        views written
   top-ir-A           pass drop/VDD: 8.95 mV, 1.279%; pass drop/VSS: 8.61 mV, 1.229%
   flat-timing-A      registers +34.7 ps setup (slow), +9.8 ps hold (fast), sign-off parasitics; PASS
   top-ir-B           pass drop/VDD: 9.01 mV, 1.287%; pass drop/VSS: 10.90 mV, 1.558%
   flat-timing-B      registers +30.1 ps setup (slow), +6.6 ps hold (fast), sign-off parasitics; PASS

Revision A's idle power followed its partitions' runs, on three cores
beside revision B's partition runs, and took 52 minutes:

.. code-block:: text

   gmc_top         1    18.596    11.618   62.5%  (3336.0 / 333.6)
   gmc_slice       4    24.652     0.648    2.6%  (3336.0 / 333.6)
   gmc_dist        1    47.744     0.339    0.7%  (3336.0 / 333.6)
   block               164.947    14.548    8.8%
   PASS idle_power: revision A's idle standard-cell power is 8.8% of full load, at most 15%

The machine's memory peaked at 28.1 GB in use while the partitions' runs,
the own checks and other work shared it.

Outside the run
---------------

Revision B's idle power and its top's own IR drop need the partition runs
of revision B, and the script runs them only after revision B's top. They
were measured on the same layouts in the main build as soon as
make-signoff-1's partition reports of revision B existed, beside the run of
revision A's top:

.. code-block:: text

   gmc_top         1    17.854    11.727   65.7%  (3336.0 / 333.6)
   gmc_slice       4    24.269     0.614    2.5%  (3336.0 / 333.6)
   gmc_dist        1    48.636     0.339    0.7%  (3336.0 / 333.6)
   block               163.566    14.521    8.9%
   PASS idle_power: revision B's idle standard-cell power is 8.9% of full load, at most 15%
   pass drop/VDD: 9.01 mV, 1.287% (at most 2%), on M6 at (68.14, 323.712) over u_slice0
   pass drop/VSS: 10.90 mV, 1.558% (at most 2%), on M6 at (2.7, 323.328) over u_slice0

Not finished at the time of this record
---------------------------------------

The run's last steps, revision B's idle power (six power runs, which this
commit's script runs after revision B's top) and ``make handoff-check``,
were still running when this record was landed, and their results were not
read. Revision B's idle power is given above from the same layouts outside
the run. Commit 7059762's hand-off views lack the two corrections that
``handoff-views.rst`` describes, so its hand-off check cannot be expected
to pass its timing item. The release bar (one ``make signoff`` that
finishes with every configuration passing or open on listed rows only, and
every own check passing) is therefore not shown by this run, and no release
is made from it.
