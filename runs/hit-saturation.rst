Saturation of the quota controller's hit counters
=================================================

Both top configurations excluded the saturation of the way-partitioning
controller's 16-bit hit counters (``hit_count[i] <= count_sum[i][HIT_COUNT_BITS]
? '1`` in ``gmc_dist_quota``) from coverage. The written reason, that 65,535
hits at one rank take longer than any run, was untrue: with ``EPOCH`` at 14
an epoch lasts 16,384 cycles, and the misses run alone takes about 101,000.
The 100% branch coverage rested partly on that exclusion, so a counter that
wrapped would have passed every check.

Case
----

The quotas run now ends with a case, hit saturation (commit ef07c6d). A core
reset starts an epoch, and ``CONTROL`` 0 and ``EPOCH`` 14 follow. The fills
go in with no hits, draining after each tag so that the ranks come out in a
known order. Then 65,541 hits of class 1 land at rank 1 (the two lines of
every set of all eight banks taken in turn) and ten hits of class 2 at each
of ranks 1 to 4. The hits end 11,640 to 11,915 cycles into the epoch on
seeds 1 to 5. Cold misses keep the clocks running to the epoch's end, and
``QUOTA_NOW`` must then read 0x1421, the quotas that the interface's rules
give with saturated counters. A counter that wraps holds 5 and gives 0x1511.

The exclusion is gone from both configurations. The two exclusions of the
register file's event counters stay.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - the quotas run on a scratch copy whose counter wraps
     - fails: ``hit saturation: QUOTA_NOW 00001511 after 65541 class 1 hits at rank 1, expected 00001421``
   * - all 14 bench runs, seed 1, and the quotas run on seeds 2 to 5
     - pass
   * - quotas run, seed 1
     - 110,660 cycles and 8.2 s, from 93,493 cycles and 7.2 s
   * - ``signoff run --only bench,coverage`` on revision A's configuration
     - lines 100% (1,116 of 1,116), branches 100% (421 of 421), the saturation branch hit

The coverage run was made on commit 551a24d with this case and the changed
configuration applied, before the reg_reset run's new rounds were added.
Revision B's configuration has the same change and was checked only in
make-signoff-4.

Weakness
--------

The case tells a wrapping counter from a saturating one only while the true
class 1 count stays between 65,536 and 65,545. A later change of the
stimulus or the ranks that loses six or more of those hits would let a
wrapping counter give 0x1421 as well, and the bench cannot read the counters
to guard against that.
