Bench, mutants and coverage
===========================

Every bench run passes on seeds 1 to 5 in Verilator (about 8 s a seed for
all twelve runs) after the quotas run was brought to the specification: the
quota epoch counts only cycles in which ``gmc_dist`` is clocked, so the bench
keeps the clocks running with cold misses wherever an epoch must end, and
checks that learned quotas outlast an idle stretch longer than an epoch
(commit 10fadbc). The protocol models' counterexamples were added to the
misses, collide and registers runs (commit 6c29d75).

An earlier mutants run could not start, because its run without a mutant
failed: the RTL as the mutation tool reads it wrote the tag word's victim
field through a variable part-select, which that reading simulated wrongly in
every bank. The field is now replaced by a loop of constant selects, which
every reader simulates alike (commit 813af7d).

.. list-table::
   :header-rows: 1

   * - mutants run
     - caught of 30 (bar 26)
     - caught of 20 in control (bar 14)
     - time
   * - first, after the quotas fix
     - 22
     - 14
     - 24 min
   * - second, with replacement cases in every bank
     - 23
     - 13
     - 31 min

The survivors change one set's ranks in one bank (91, 93, 108), one class
and rank counter of one bank (10), hold paths of the hit report that matter
only while nothing is valid (5, 9, 105), the idle and gating terms (18, 24),
two misses in flight in one set (96), the client hold of a fill's tag-write
slot (8) and one not yet read (92). The proofs that would set aside harmless
survivors were stopped by the memory limit in both runs, while other work
shared the machine. A case that visits every set of every bank was written
for the rank survivors but not committed: on the design without mutants it
reported 28 of 512 sets losing a line that had just been hit. Whether that is
the case's own leftover state or a fault in the rank update is not yet known,
and it is listed as open.

Coverage over all runs, before the last bench changes: lines 99.6%
(1,124 of 1,128), branches 99.1% (420 of 424). Three branches that need over
65,000 events (hit counter and ``FILL_DROPS`` saturation, the carry into the
high half of ``MISSES``) are excluded with their reasons. The coverage run
after the exclusions was not completed.
