Release notes
=============

Release 1.2
-----------

Release 1.2 is commit 730e73b (tag ``v1.2``). **It is signed off**: its
release run, make-signoff-5, is one ``make signoff`` on the release commit
in a new clone with a new build folder, and it gave SIGNOFF PASS for all
six configurations, with the project's own checks and ``make
handoff-check`` passing in the same run (run record Release run of release
1.2).

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* RTL: the core side of the register handshake takes no access while the
  register reset is asserted (commit 551a24d). Before, a register reset
  performed the last register access again on every ``clk`` edge for some
  cycles, an acknowledged one included, so a ``COMMAND`` write could run a
  second invalidate-all and a ``MISSES`` write clear the counter again (run
  record Register resets during a register write). The partitions' RTL is
  unchanged.
* Bench: the reg_reset run resets the register domain in each phase of a
  ``COMMAND`` and a ``MISSES`` write, at 100 MHz and 2.5 MHz; 8 of its 12
  rounds fail on the RTL before the fix. The quotas run saturates the quota
  controller's hit counters and checks the quotas that saturation gives
  (run record Saturation of the quota controller's hit counters), and both
  top configurations no longer exclude that branch from coverage. The
  misses run has the case gap at every record, and the invalidate from idle
  sweep offers its request at every offset in every bank.
* Interface and plan: eight rules are stated where a reader had to guess,
  among them the ready bound after a ``COMMAND`` write held over a core
  reset, which counts from the request when that is later. Ready can be
  high for up to one ``reg_clk`` period and two cycles before such a write
  takes it down.
* Flow: the top's ECO stage reads the constraints again on the extracted
  wires, so that the port budgets' reference register is chosen from them,
  upsizes the clock buffers above port registers more than 35 ps late, and
  repairs hold with 20 ps of margin (:doc:`floorplan`, ECO stage). The
  partitions' sign-off figures equal those of release 1.1.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - revision A
     - revision B
   * - ``gmc_slice``
     - PASS, +16.2 ps setup, +13.0 ps hold
     - PASS, +17.7, +6.2
   * - ``gmc_dist``
     - PASS, +31.2, +12.6
     - PASS, +30.8, +10.5
   * - ``gmc_top``
     - PASS, +3.8, +12.4
     - PASS, +12.3, +11.0

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - revision A
     - revision B
   * - full-load power (sign-off)
     - 524.40 mW
     - 523.37 mW
   * - idle power of the standard cells
     - 8.8% of full load
     - 9.0%
   * - die
     - 520.56 x 325.08 um (169,224 um2)
     - 478.656 x 325.08 um (155,601 um2)
   * - SLVT share
     - 6.73% of 269,824 cells
     - 6.52% of 262,885 cells
   * - flat timing between registers
     - +34.7 ps setup, +13.0 ps hold
     - +30.1 ps, +8.8 ps
   * - static IR drop of the top, sign-off
     - 1.149% VDD, 1.088% VSS
     - 1.146%, 1.241%
   * - static IR drop of the top, own check to the M6-M7 vias
     - 1.279% VDD, 1.229% VSS
     - 1.287%, 1.558%
   * - static IR drop of the partitions (worse rail)
     - slice 0.737%, hub 0.594%
     - slice 0.894%, hub 0.983%

The bench sustains 4.95 requests a cycle with a hit latency of 11 cycles,
covers every line and branch, and catches 96.7% of the slice's mutants
(80% in control), every mutant of the hub (95% in control) and 86.7% of the
top's (90% in control).

Open items and known limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``outline_revision_b`` stays in ``signoff/pending``. Revision B is
  1.47:1, since the specification keeps the die's height and cedes 8% of
  its width, which cannot also give 1.6:1. The Revision B section governs.
* The tops' margins are thin in sign-off: revision A's setup is +3.8 ps at
  ``miss_ready`` into the clock gating's hold registers, and hold is
  +12.4 ps (A) and +11.0 ps (B).
* Top mutants 5, 9, 18, 24, 91 and 105, slice mutants 8, 90, 94, 102 and
  106 and hub mutant 108 survive. They are shown from the RTL to be
  invisible at every port, by reasoning, not by a proof.
* The hub's own timing view reads ``credit_return[10]`` and ``[11]`` up to
  25.5 ps (A) and 18.1 ps (B) optimistic at setup, where flat timing has at
  least +90.2 ps (A) and +58.2 ps (B) on every path across the hub's
  boundary (make-signoff-5).
* The limits of release 1.0's views below still hold: typical-only SRAM
  views, functional-mode Liberty without on-chip variation, the 23 nm GDS
  overhang at the north and south edges, and no chip-level DRC or trial
  route.

Release 1.1
-----------

Release 1.1 is commit 014cb93 (tag ``v1.1``). **It is signed off**: its
release run, make-signoff-3, is one ``make signoff`` on the release commit
in a fresh clone with a new build folder, and it gave SIGNOFF PASS for all
six configurations, with the project's own checks and ``make
handoff-check`` passing in the same run (run record Release run of release
1.1). Its layouts are those of the partitions of commit 2d4b0bd and of the
tops of commit b43609d.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

* The partition abstracts write each M6 supply strap as one pin shape for
  each of the partition's M5 straps of the same net, so that the sign-off
  IR check draws a partition's current where the partition takes it. The
  two IR tool rows of release 1.0 left ``signoff/pending``.
* The top's M5 straps stand every 5.4 um instead of 10.8, which took the
  drop at the top's own cells between revision B's north slices from 2.36%
  to 1.28% (revision A 0.99%).
* In revision A, 832 M6-M7 via arrays over the east slices have 4x5 cuts
  instead of 4x7, and 416 of the slice's VSS feed points moved by 88 nm.
  The partitions' layouts are unchanged.
* ``make signoff`` gives each top ten cores (3 h 42 min for the whole run).
* ``make partition-shortfall`` and ``make port-slack`` are new
  measurements: the partitions' timing view shortfall, and the port budgets
  used by each port group, read from the tops' sign-off runs.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - revision A
     - revision B
   * - ``gmc_slice``
     - PASS, +16.2 ps setup, +13.0 ps hold
     - PASS, +17.7, +6.2
   * - ``gmc_dist``
     - PASS, +31.2, +12.6
     - PASS, +30.8, +10.5
   * - ``gmc_top``
     - PASS, +36.0, +2.3
     - PASS, +47.8, +4.0

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - revision A
     - revision B
   * - full-load power (sign-off)
     - 524.07 mW
     - 522.77 mW
   * - idle power of the standard cells
     - 8.6% of full load
     - 8.7%
   * - die
     - 520.56 x 325.08 um (169,224 um2)
     - 478.656 x 325.08 um (155,601 um2)
   * - SLVT share
     - 6.77% of 269,239 cells
     - 6.54% of 261,521 cells
   * - flat timing between registers
     - +34.7 ps setup, +12.8 ps hold
     - +30.1 ps, +7.9 ps
   * - static IR drop of the top, sign-off
     - 0.914% VDD, 0.991% VSS
     - 1.123%, 1.276%
   * - static IR drop of the top, own check to the M6-M7 vias
     - 1.279% VDD, 1.229% VSS
     - 1.287%, 1.558%
   * - static IR drop of the partitions (worse rail)
     - slice 0.737%, hub 0.594%
     - slice 0.894%, hub 0.983%

The bench sustains 4.95 requests a cycle with a hit latency of 11 cycles,
covers every line and branch, and catches 96.7% of the slice's mutants
(80% in control), every mutant of the hub (95% in control) and 86.7% of the
top's (85% in control).

Open items and known limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``outline_revision_b`` stays in ``signoff/pending``. Revision B is
  1.47:1, since the specification keeps the die's height and cedes 8% of
  its width, which cannot also give 1.6:1. The Revision B section governs.
* The tops' hold margins at the fill port inputs are thin in sign-off:
  +2.3 ps in revision A (``fill_data[200]``) and +4.0 ps in revision B
  (``fill_data[221]``), into the fill receiver.
* Top mutants 18 and 92 survive and have no bench case yet. The other
  survivors are shown from the RTL to be invisible at every port, by
  reasoning, not by a proof.
* The hub's own timing view reads ``credit_return[10]`` and ``[11]`` up to
  25.5 ps (A) and 18.1 ps (B) optimistic at setup, where flat timing has at
  least +97.7 ps (A) and +74.6 ps (B) on every path across the hub's
  boundary (make-signoff-3).
* The limits of release 1.0's views below still hold: typical-only SRAM
  views, functional-mode Liberty without on-chip variation, the 23 nm GDS
  overhang at the north and south edges, and no chip-level DRC or trial
  route.

Release 1.0
-----------

Release 1.0 is commit b2f63a2 (tag ``v1.0``). It holds the RTL of the
geometry and micromap cache, the testbench and reference model, the
constraints of each level in the functional and scan-shift modes, the flow
that takes every level of both revisions from the RTL to GDS, the sign-off
configurations, our own checks and the scripts that write the hand-off
views. Nothing built is committed. ``make signoff`` and ``make handoff``
rebuild every result from a clean checkout, and :doc:`integration` says how
the chip takes the block.

The release run is make-signoff-2, one ``make signoff`` on the release
commit in a fresh clone with a new build folder (run record Release run).
Its layouts are those of the partitions as of commit 2d4b0bd and of the
tops as of commit 221fe66.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - revision A
     - revision B
   * - ``gmc_slice``
     - PASS, +16.2 ps setup, +13.0 ps hold
     - PASS, +17.7, +6.2
   * - ``gmc_dist``
     - PASS, +31.2, +12.6
     - PASS, +30.8, +10.5
   * - ``gmc_top``
     - OPEN on the IR tool row only, +11.4, +10.1
     - OPEN on the IR tool row only, +12.6, +6.7

The four partitions are signed off. The two tops are not, so the block as a
whole is not signed off. Our own checks (route, equivalence, reset, scan
shift, SLVT share, floorplan, idle power, the top's IR share and flat
timing) and ``make handoff-check`` passed in the same run.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - revision A
     - revision B
   * - full-load power (sign-off)
     - 524.37 mW
     - 523.03 mW
   * - idle power of the standard cells
     - 8.8% of full load
     - 8.9%
   * - die
     - 520.56 x 325.08 um (169,224 um2)
     - 478.656 x 325.08 um (155,601 um2)
   * - SLVT share
     - 6.82% of 269,533 cells
     - 6.58% of 262,425 cells
   * - flat timing between registers
     - +34.7 ps setup, +9.8 ps hold
     - +30.1 ps, +6.6 ps
   * - static IR drop of the top, own check
     - 1.279% VDD, 1.229% VSS
     - 1.287%, 1.558%
   * - static IR drop of the partitions
     - slice 0.75%, hub 0.59%
     - slice 0.89%, hub 0.98%

The bench sustains 4.95 requests a cycle with a hit latency of 11 cycles,
covers every line and branch, and catches 96.7% of the slice's mutants
(80% in control) and every mutant of the hub (95% in control).

Open items
~~~~~~~~~~

These rows stand in ``signoff/pending`` and failed in the release run:

* ``gmc_top:ir`` and ``gmc_top_b:ir`` (tool rows). The sign-off IR check
  draws each hardened partition's current at the middle of its M6 pins, and
  reads 5.32% (VDD) and 5.12% (VSS) in revision A and 3.77% and 4.55% in
  revision B at a slice's pin middle, against the top's 2%. ``make top-ir``,
  with each partition's current spread over the top's via sites, stands in.
* ``outline_revision_b``. Revision B is 1.47:1, since the specification
  keeps the die's height and cedes 8% of its width, which cannot also give
  1.6:1. The Revision B section governs.

Known limits of the views
~~~~~~~~~~~~~~~~~~~~~~~~~

* The SRAMs have a typical-only timing and power view, so every slow and
  fast figure through them is an estimate, and idle power leaves out their
  leakage.
* The Liberty views are of the functional mode. Shift budgets, paths
  between the two clocks and paths from the resets are not in them, and
  their delay arcs carry no on-chip variation.
* The top's Liberty setup tables are raised by the shortfall that the
  model writer leaves at the full adder's carry-to-sum arcs. The
  partitions' own views, which the top's sign-off reads, are not raised.
  The hub's reads ``credit_return[10]`` and ``[11]`` up to 25.5 ps
  optimistic, where flat timing has at least +80.6 ps (A) and +69.5 ps (B)
  on every path across the hub's boundary.
* The GDS reaches 23 nm past the die at the north and south edges, where
  the edge rows' followpins are centred on the die's edge. The LEF gives
  the die itself.
* No chip-level DRC of the GDS and no trial route of the LEF were run.
* Five slice mutants and one hub mutant survive. Each is shown from the RTL
  to be invisible at every port, by reasoning, not by a proof.
