Release run make-signoff-4
==========================

``make signoff`` was run once on commit ef07c6d in a new clone beside the
locked limits with a new build folder, on the 15-core machine
(make-signoff-4). It rebuilt both revisions from the RTL of commit 551a24d
(register handshake fix) with the bench and configurations of ef07c6d, ran
the sign-off command on the six configurations one at a time with
``--record``, partitions first, and ran the project's own checks and the
hand-off check. It took 4 h 21 min (07:22 to 11:44 UTC), and 30 of its 31
steps passed. **Revision A's top fails sign-off**, so the design at this
commit is not signed off.

Two earlier starts did not finish. The first, on commit 551a24d, was stopped
after its slice run had passed. The second, on ef07c6d, passed every layout
step and own check on the layouts and the slice's run, and died with the
machine during the hub's run. Both built the same routed slacks as this run.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - rev
     - verdict
     - setup / hold (ps)
     - IR drop VDD / VSS
     - time
   * - ``gmc_slice``
     - A
     - PASS
     - +16.2 / +13.0
     - 0.653% / 0.737%
     - 1,850 s
   * - ``gmc_dist``
     - A
     - PASS
     - +31.2 / +12.6
     - 0.594% / 0.518%
     - 2,993 s
   * - ``gmc_slice_b``
     - B
     - PASS
     - +17.7 / +6.2
     - 0.833% / 0.894%
     - 1,904 s
   * - ``gmc_dist_b``
     - B
     - PASS
     - +30.8 / +10.5
     - 0.983% / 0.902%
     - 3,179 s
   * - ``gmc_top``
     - A
     - FAIL
     - +18.9 / -13.0
     - 1.148% / 1.099%
     - 2,581 s
   * - ``gmc_top_b``
     - B
     - PASS
     - +15.4 / +8.0
     - 1.156% / 1.274%
     - 2,618 s

.. code-block:: text

   SIGNOFF FAIL gmc_top (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record
   hold/func/FF fail -0.012965 ns (at least 0), fill_data[104] to u_fill_receiver.data[104]$_DFFE_PP_/D; 84 of 8260 endpoints miss, by 0.2802 ns in all
   hold/func/TT fail -0.001842 ns (at least 0), fill_data[198] to u_fill_receiver.data[198]$_DFFE_PP_/D; 2 of 8260 endpoints miss
   port_skew/func/SS/clk fail 0.050452 ns (at most 0.04165), u_fill_receiver.data[104]$_DFFE_PP_/CLK at 0.5947, mean 0.5443; 58 of 709 port registers over
   SIGNOFF PASS gmc_top_b: 30 passed; not applicable: antenna, rebuilt, faults, record

The partitions' figures equal make-signoff-3's. Revision A's top was placed
and routed again from the new RTL, and its clock tree now reaches the fill
receiver's registers through a slow branch (clkbuf_5_0_0, clkbuf_6_0_0, a
buffer with one load, and clkbuf_7_0__f): they are clocked 79 ps after the
port budgets' reference register at the fast corner. The router's own
timing of the final layout gave +12.1 ps of fast hold, so its hold repair
did not act on those paths; why its figure differs from sign-off's by 25 ps
was not found. No ECO was made.

Bench, coverage and mutants
---------------------------

Every bench run passed at every level. Coverage of the top's configuration,
now without the saturation exclusion, is 1,116 of 1,116 lines and 421 of 421
branches in both revisions. The mutants check caught 96.7% of the slice's
(80% in control), all of the hub's (95%) and 86.7% of the top's (90% in
control). Survivors: slice 8, 90, 94, 102, 106; hub 108; top 5, 9, 18, 24,
91, 105.

Own checks
----------

.. code-block:: text

   route-revision-A/B  ROUTE CHECK PASS; top routed +31.1 / +12.1 (A), +29.2 / +10.1 (B)
   equivalence         PASS equiv-gmc_slice, equiv-gmc_dist, equiv-gmc_top (final netlists)
   reset-x             checks 634, unknowns 0, beats 8
   scan-shift-A/B      SHIFT PASS 8 chains, 8 chains, 45 chains; each broken run fails
   vt-share-A          PASS vt_share: SLVT 6.76% of 268859 cells, at most 25%
   vt-share-B          PASS vt_share: SLVT 6.54% of 262046 cells, at most 25%
   floorplan-A/B       FLOORPLAN CHECK PASS
   idle-power-A        PASS 8.7% of full load (14.258 of 164.705 mW)
   idle-power-B        PASS 8.9% of full load (14.634 of 163.767 mW)
   top-ir-A            1.279% VDD, 1.229% VSS;  B 1.287%, 1.558%
   flat-timing-A       registers +34.7 ps setup, +8.7 ps hold; u_dist boundary setup +90.2
   flat-timing-B       registers +30.1 ps setup, +5.6 ps hold; u_dist boundary setup +58.0
   handoff-check       PASS ports, pins, outline, timing

``make port-clocks`` on this run's layouts puts revision A's ``clk`` port
registers at a mean of 506.4 ps at the slow corner, within 69.3 ps of it
(revision B 476.7 ps, within 36.0 ps).

Machine
-------

Memory in use peaked at 39.6 GB (8.7 GB available) at 10:27 UTC.

Not run
-------

- An ECO of revision A's top and a new sign-off of it.
- ``make port-slack`` on this run; the integration notes keep release 1.1's
  tables.
- ``signoff run --release`` on any level, the local fresh-clone CI, a
  chip-level DRC or trial route.
