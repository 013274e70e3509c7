CI in a fresh clone
===================

``.ci/run`` was run once end to end in a fresh clone of commit a4c3d39, with
an empty ``HOME``, ``CI=true`` and a new build folder, on the 15-core
machine while other work shared it. It took 3,399 s (57 min) and failed one
step of 20:

.. code-block:: text

   PASS synthesis (36 s)
   PASS flow-revision-A (393 s)
   PASS partition-views (24 s)
   PASS flow-revision-B (392 s)
   PASS route-revision-A (2 s)
   FAIL route-revision-B (1 s)
       FAIL gmc_dist revision B: slow setup slack -1.6 ps, not pending
   ...
   PASS function-gmc_top (3398 s)
   PASS equivalence (94 s)
   PASS early-gmc_slice (267 s)
   PASS early-gmc_dist (428 s)
   PASS early-gmc_top (133 s)
   1 failing step(s): route-revision-B
   19 passed, 1 failed

Time
----

The function check of the top (bench, coverage and mutants, on two cores)
runs in the background from the first step and takes 57 minutes, which is
the whole run's time. The flow of both revisions, the route checks, the
floorplan, scan and SLVT checks took 16 minutes beside it, and the
equivalence proof and the three early constraint checks 7 minutes more.
Before the function check was moved to the background, the same steps ran
one after another, and an earlier CI run of them took 4,316 s.

Failure
-------

Revision B's hub missed setup by 1.6 ps in the flow. Its netlist was new
(the order matrix's pair flops, commit 81394e9, had changed the names and
the timing-driven placement), and timing repair rebuilt cones of logic in it.
The flow now keeps the synthesized logic and revision B takes revision A's
placement (``revb-frozen.rst``). With that, the hub of revision B routes
with +8.7 ps of setup slack. CI was not run again end to end after that
change.

Later runs
----------

The CI service runs ``.ci/run`` on every landing. Its run on commit bbf260d
passed in 2,653 s (44 min), and its run on the landing of commit b2f63a2
in 2,537 s (42 min). Both are inside the three-hour bound and the
90-minute aim. Its step log is kept by the service, not here. The
fresh-clone run on this machine was not repeated, because its two mutant
jobs (about 13 GB each) cannot share the machine with a whole sign-off run.

Runs on daad4ec and 4e1e30d
---------------------------

After the machine was replaced, with an empty build cache, ``.ci/run`` was
run twice more end to end, each in a fresh clone with an empty ``HOME``,
``CI=true`` and a new build folder. Both passed every step.

.. list-table::
   :header-rows: 1

   * - commit
     - time
     - steps
     - function check of the top
     - beside it
   * - daad4ec
     - 3,135 s (52 min)
     - 21 of 21 passed
     - 3,133 s (bench 1,076 s, coverage 1,118 s, mutants 3,132 s)
     - two bench builds and bench runs
   * - 4e1e30d
     - 2,828 s (47 min)
     - 21 of 21 passed
     - 2,826 s (bench 1,295 s, coverage 1,294 s, mutants 2,825 s)
     - nothing

The step lines of the run on 4e1e30d:

.. code-block:: text

   PASS function-gmc_dist (5 s)
   PASS function-gmc_slice (6 s)
   PASS stage-records (2 s)
   PASS stage-check-fails-on-bad-case (1 s)
   PASS synthesis (15 s)
   PASS flow-revision-A (175 s)
   PASS partition-views (15 s)
   PASS flow-revision-B (212 s)
   PASS route-revision-A (1 s)
   PASS route-revision-B (1 s)
   PASS route-check-fails-on-bad-case (1 s)
   PASS floorplan-A (18 s)
   PASS floorplan-B (17 s)
   PASS floorplan-check-fails-on-moved-pins (9 s)
   PASS scan-shift (22 s)
   PASS vt-share (1 s)
   PASS function-gmc_top (2826 s)
   PASS equivalence (45 s)
   PASS early-gmc_slice (126 s)
   PASS early-gmc_dist (217 s)
   PASS early-gmc_top (58 s)
   0 failing step(s): none
   21 passed, 0 failed

The function check of the top is again the whole run's time; the other
steps end within 16 minutes beside it. Its mutants part took 5 minutes
less on 4e1e30d than on daad4ec although the misses run is longer, because
nothing else shared the machine. Its lock step reads N/A in a clone that
has no locked limits beside it, as in every CI run. The mutants figures of
both runs are in ``bench-mutants.rst``, Top mutants 18 and 92.

Run on 7edd165
--------------

``.ci/run`` was run once more end to end on commit 7edd165, in a fresh
clone with an empty ``HOME``, ``CI=true`` and a new build folder, with
nothing else running on the machine. It passed all 21 steps in about
3,330 s (18:42 to 19:38 UTC, 56 min); the function check of the top took
3,331 s of it, and the other steps ended within 13 minutes beside it. This
is the first fresh-clone run on the bench of ef07c6d (register reset
rounds and hit saturation case), which 7edd165 keeps unchanged.

