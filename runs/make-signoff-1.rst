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

Own checks
----------

The checks that read only the layouts ran one after another beside the
slice's run and all passed:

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
