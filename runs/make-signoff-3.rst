Release run of release 1.1
==========================

``make signoff`` was run once on commit 014cb93, the release commit of
release 1.1, in a fresh clone with a new build folder, on the 15-core
machine (make-signoff-3). It rebuilt both revisions from the checkout, ran
the sign-off command on the six configurations one at a time with
``--record``, partitions first, and ran the project's own checks and the
hand-off check. It took 3 h 42 min (15:05 to 18:48 UTC), and every one of
its 31 steps passed. **All six configurations give SIGNOFF PASS**, so the
design is signed off by the project's rule.

Commit 014cb93 is the layouts' commit b43609d with the records of
signoff-grid-1 and the ``make port-slack`` table added; neither changes an
input of a layout. The layouts that it built are again those of the
partitions of commit 2d4b0bd and the tops of commit b43609d: every
partition's and top's figures below equal signoff-grid-1's. ``--record``
changed no line of ``runs/signoff.csv``, and the feed points written again
are those committed.

A first start, in a clone whose parent folder held no locked limits, was
stopped after its slice run had passed: the sign-off command then reports
its lock check as not applicable ("there is no ../shared/lock, so nothing
was compared"), 27 checks passed instead of 28. The run above was started
again from the beginning, with a new build folder, in a clone beside the
locked limits, and its lock check passed at every level.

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
     - 1,359 s
   * - ``gmc_dist``
     - A
     - PASS
     - +31.2 / +12.6
     - 0.594% / 0.518%
     - 2,960 s
   * - ``gmc_slice_b``
     - B
     - PASS
     - +17.7 / +6.2
     - 0.833% / 0.894%
     - 1,347 s
   * - ``gmc_dist_b``
     - B
     - PASS
     - +30.8 / +10.5
     - 0.983% / 0.902%
     - 2,644 s
   * - ``gmc_top``
     - A
     - PASS
     - +36.0 / +2.3
     - 0.914% / 0.991%
     - 2,221 s
   * - ``gmc_top_b``
     - B
     - PASS
     - +47.8 / +4.0
     - 1.123% / 1.276%
     - 2,283 s

.. code-block:: text

   SIGNOFF PASS gmc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gmc_dist: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gmc_slice_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gmc_dist_b: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gmc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS gmc_top_b: 30 passed; not applicable: antenna, rebuilt, faults, record

The tops' figures:

.. code-block:: text

   gmc_top    power_mw=524.07 die_area_um2=1.6922e+05 cell_area_um2=1735.1 setup_slack_ns=0.036044 hold_slack_ns=0.002268
   gmc_top_b  power_mw=522.77 die_area_um2=1.556e+05  cell_area_um2=1683.1 setup_slack_ns=0.047827 hold_slack_ns=0.003989
   PASS  frozen       5 of 5 items passed, 115 s      (gmc_top_b)
           note: pins: frozen.except allows 624 changes

The partitions' powers are 114.51, 47.744, 114.14 and 48.636 mW, their die
areas 25,376, 13,978, 24,530 and 12,998 um2. The bench gave 4.95 requests a
cycle and a hit latency of 11 cycles (11 from idle) at every level, and
coverage of 100% of lines and branches. The mutants check caught 96.7% of
the slice's mutants (80% in control), all of the hub's (95% in control) and
86.7% of the top's (85% in control), with the survivors of signoff-grid-1:
slice 8, 90, 94, 102 and 106, hub 108, top 5, 9, 18, 24, 91, 92 and 105.

The worst hold path of each top starts at a fill port input
(``fill_data[200]`` in revision A, ``fill_data[221]`` in revision B) into
the fill receiver. Both pass, with margins of a few picoseconds.

Port budgets
------------

``make port-slack`` read the functional timing tables of both tops' runs.
Its tables equal those that it read from signoff-grid-1 and stand in the
integration notes (Port timing). Revision A:

.. code-block:: text

   group          budget share used_in used_out setup_in setup_out hold_in hold_out
   tri*+sta*      375    433   390.6   323.4    +42.4    +109.6    +10.2   +77.5
   umm*           300    508   381.0   397.5    +127.0   +110.5    +20.7   +104.9
   fill_*+miss_*  455    353   317.0   274.4    +36.0    +78.6     +2.3    +62.2
   reg_*          4000   5975  680.0   349.9    +5295.0  +5625.1   +16.7   +63.1

Own checks
----------

The checks that read only the layouts ran one after another beside the
slice's run and all passed:

.. code-block:: text

   route-revision-A   ROUTE CHECK PASS revision A: 0 failed
   route-revision-B   ROUTE CHECK PASS revision B: 0 failed
   equivalence        PASS equiv-gmc_slice, equiv-gmc_dist, equiv-gmc_top (final netlists)
   reset-x            checks 634, unknowns 0, beats 8
   scan-shift-A/B     SHIFT PASS 8 chains, 8 chains, 45 chains; each run with a broken chain fails
   vt-share-A         PASS vt_share: SLVT 6.77% of 269239 cells, at most 25%
   vt-share-B         PASS vt_share: SLVT 6.54% of 261521 cells, at most 25%
   floorplan-A        FLOORPLAN CHECK PASS revision A: 0 failed
   floorplan-B        FLOORPLAN CHECK PASS revision B: 0 failed
   handoff-A          views written; 31, 23 and 21 setup tables raised (slow, typical, fast)
   handoff-B          views written; 31, 31 and 21 setup tables raised (slow, typical, fast)

Idle power followed each revision's partition runs:

.. code-block:: text

   revision A (2,907 s)
   gmc_top         1    18.296    11.290   61.7%  (3336.0 / 333.6)
   gmc_slice       4    24.652     0.648    2.6%  (3336.0 / 333.6)
   gmc_dist        1    47.744     0.339    0.7%  (3336.0 / 333.6)
   block               164.648    14.220    8.6%
   PASS idle_power: revision A's idle standard-cell power is 8.6% of full load, at most 15%

   revision B (3,638 s, beside revision A's top)
   gmc_top         1    17.589    11.438   65.0%  (3336.0 / 333.6)
   gmc_slice       4    24.269     0.614    2.5%  (3336.0 / 333.6)
   gmc_dist        1    48.636     0.339    0.7%  (3336.0 / 333.6)
   block               163.301    14.232    8.7%
   PASS idle_power: revision B's idle standard-cell power is 8.7% of full load, at most 15%

After each top's run, its own IR check and flat timing:

.. code-block:: text

   A  pass drop/VDD: 8.95 mV, 1.279% (at most 2%), on M6 at (381.34, 323.712) over u_slice1
   A  pass drop/VSS: 8.61 mV, 1.229% (at most 2%), on M6 at (2.7, 323.328) over u_slice0
   A  slow setup registers worst 34.7, fast hold registers worst 12.8; slow setup u_dist boundary worst 97.7
   B  pass drop/VDD: 9.01 mV, 1.287% (at most 2%), on M6 at (68.14, 323.712) over u_slice0
   B  pass drop/VSS: 10.90 mV, 1.558% (at most 2%), on M6 at (2.7, 323.328) over u_slice0
   B  slow setup registers worst 30.1, fast hold registers worst 7.9; slow setup u_dist boundary worst 74.6

``make handoff-check`` ran last, on the views of this run:

.. code-block:: text

   PASS handoff ports
   PASS handoff pins
   PASS handoff outline
   PASS handoff timing
   PASS handoff-check
   0 failing step(s): none
   31 passed, 0 failed

Machine
-------

The partition runs took eight cores each and the tops ten, with the
layout-only checks and the idle power runs on three beside them. The
memory in use peaked at 41.8 GB (6.5 GB available) at 17:43 UTC, while
revision A's top ran beside revision B's idle power runs, against 37.5 GB
in make-signoff-2. The run took 3 h 42 min, against 5 h 28 min for
make-signoff-2, nearly all of the gain from the tops' ten cores.

Not run
-------

- ``signoff run --release`` on any level.
- The local CI in a fresh clone, for lack of memory beside the run; CI runs
  on every landing.
- No chip-level DRC of the GDS and no trial route of the LEF.
