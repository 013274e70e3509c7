Whole runs on the tops with the new grid
========================================

Commit b43609d rebuilt both tops from their power grid stage, with the
partitions' abstracts written as one pin shape for each M5 strap and the
top's M5 straps every 5.4 um (``top-ir-pins.rst``). The partitions' layouts,
GDS and timing views did not change. All six configurations were then run
whole, one at a time with ``--record``, partitions first, in the main build
on the 15-core machine (runs signoff-grid-1). Each partition run took eight
cores and each top run ten.

The hub's run started on commit 5a97260, a few minutes before b43609d
landed. Every one of its 41 inputs in ``report.json`` has the same content
at b43609d. The slice's first run on 5a97260 passed too, but b43609d moved
416 of its feed points by 88 nm, so it was run again and only the second run
stands here.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - rev
     - verdict
     - setup / hold (ps)
     - IR drop, VDD / VSS
     - time
   * - ``gmc_slice``
     - A
     - PASS
     - +16.2 / +13.0
     - 0.653% / 0.737%
     - 1,222 s
   * - ``gmc_dist``
     - A
     - PASS
     - +31.2 / +12.6
     - 0.594% / 0.518%
     - 2,879 s
   * - ``gmc_top``
     - A
     - PASS
     - +36.0 / +2.3
     - 0.914% / 0.991%
     - 1,851 s
   * - ``gmc_slice_b``
     - B
     - PASS
     - +17.7 / +6.2
     - 0.833% / 0.894%
     - 1,280 s
   * - ``gmc_dist_b``
     - B
     - PASS
     - +30.8 / +10.5
     - 0.983% / 0.902%
     - 2,026 s
   * - ``gmc_top_b``
     - B
     - PASS
     - +47.8 / +4.0
     - 1.123% / 1.276%
     - 1,842 s

.. code-block:: text

   SIGNOFF PASS gmc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gmc_dist: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gmc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS gmc_slice_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gmc_dist_b: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gmc_top_b: 30 passed; not applicable: antenna, rebuilt, faults, record

Revision A's top
----------------

The top passed every check, the IR check among them:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1025 s
   PASS  drc          3 of 3 items passed, 1738 s
   PASS  mutants      2 of 2 items passed, 1846 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s

Its setup slack rose from +11.4 to +36.0 ps, and its hold slack fell from
+10.1 to +2.3 ps. The worst hold path is the fill port's input
``fill_data[200]`` into ``u_fill_receiver.data[200]``. The port's minimum
input delay of 0 counts from the clock at the reference register
(``u_miss_arbiter.request_addr[8]``, 306 ps at the fast corner), and the
receiving register is clocked 49 ps after it (355 ps), so the path needs
more than that delay and gets 67 ps through the port buffer, one AO32 and
one hold buffer. The router's own final timing, which does not take the
port budgets' reference register, read +11.5 ps at the fast corner. The
figure passes, but it is the thinnest margin of any level.

Power is 524.07 mW (524.37 before), the cell area 1,735.1 um2 (1,791.6),
and the wire length 692,553 um (693,436).

Revision B
----------

Revision B's partitions passed with the figures of make-signoff-2, and their
frozen checks held them to revision A's final layouts. Its top passed every
check, the frozen check against revision A's new top among them. Its setup
slack rose from +12.6 to +47.8 ps and its hold slack fell from +6.7 to
+4.0 ps, again at the fill port's inputs. Power is 522.77 mW (523.03
before), and the cell area 1,683.1 um2 (1,737.5). A slack-only run before the
whole runs had read the same +47.8 and +4.0 ps.

Own checks
----------

The checks that read only the layouts ran beside the hub's run, and the
others after the runs that they read. All passed:

.. code-block:: text

   route-revision-A   ROUTE CHECK PASS revision A: 0 failed (top +26.3 ps setup, +11.5 ps fast hold)
   route-revision-B   ROUTE CHECK PASS revision B: 0 failed (top +37.1 ps setup, +11.0 ps fast hold)
   equivalence        PASS equiv-gmc_top: build/flow/gmc_top/final.v equals the RTL (and each partition)
   scan-shift-A/B     SHIFT PASS 8 chains, 8 chains, 45 chains; every broken run fails
   vt-share-A         PASS vt_share: SLVT 6.77% of 269239 cells, at most 25%
   vt-share-B         PASS vt_share: SLVT 6.54% of 261521 cells, at most 25%
   floorplan-A/B      FLOORPLAN CHECK PASS, 0 failed
   idle-power-A       PASS idle_power: revision A's idle standard-cell power is 8.6% of full load
   idle-power-B       PASS idle_power: revision B's idle standard-cell power is 8.7% of full load
   top-ir-A           pass drop/VDD 1.279%, drop/VSS 1.229% (M9 to the M6-M7 vias)
   top-ir-B           pass drop/VDD 1.287%, drop/VSS 1.558%
   flat-timing-A      registers +34.7 ps setup, +12.8 ps hold; u_dist boundary +97.7 ps
   flat-timing-B      registers +30.1 ps setup, +7.9 ps hold; u_dist boundary +74.6 ps
   handoff-check      PASS handoff ports, pins, outline, timing

``make port-clocks`` was run again on both tops for the integration notes.
The memory in use peaked at 32.4 GB, during revision A's top run with its
idle power runs beside it.

Not run
-------

- One ``make signoff`` from a clean checkout of b43609d, which the project's
  rule asks for before the block counts as signed off. With the tops at ten
  cores it should take about three and a half hours here.
- The local fresh-clone CI run, which needs about 26 GB and could not share
  the machine with the whole runs.
- The figures by port group of the tops' whole runs were not read.
