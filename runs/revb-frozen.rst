Revision B held to revision A
=============================

Each revision B configuration has a frozen table that compares B's final
netlist with revision A's final layout (ports and logic, and at the top also
pins and pin order). Only sizes, buffers, inverter pairs, cloned gates and
swaps of like pins may differ. The first layouts of revision B failed it at
every level:

.. code-block:: text

   FAIL  frozen       1 of 2 items passed, 131 s
     fail logic: 9207 changes: busy (its cell or an input differs),
       fill_data[0] (its cell or an input differs), ... and 9202 more

Cause
-----

Two steps of the flow made B's netlist differ from A's.

- Timing repair rebuilt cones of logic and swapped pins on its own in each
  revision (RSZ-9903 reported 422 rebuilt cones in the hub's tree stage of
  revision A), so the two revisions held different gates.
- Each revision stitched its scan chains by its own placement. The scan
  input of 9,229 of the slice's 9,528 flops then came from another flop in
  B than in A.

Attempts
--------

All trial runs were made in a scratch build from the same synthesized
netlists, and judged by the frozen check alone (``--only frozen``) and by the
flow's route reports.

.. list-table::
   :header-rows: 1

   * - attempt
     - scan wire, slice B (mm)
     - scan wire, hub B (mm)
     - result
   * - B stitched by its own placement
     - 18.6 (A's own)
     - 15.7 (A's own)
     - frozen fails: 9,207 changed cells in the slice, 9,577 against the
       synthesized netlist
   * - A's chain order on B's own global placement
     - 140.5 (9.7 to 26.9 a chain)
     - not reached
     - global routing fails in the slice and the hub (GRT-0116, 24% of the
       slice's die over capacity)
   * - A's order, global placement started from A's places
     - 49.6
     - 58.4
     - the hub's detailed route leaves 86 violations and its extraction
       stops
   * - A's order on A's placement stretched to B's width and legalized
     - 19.1
     - 15.7
     - frozen passes at every level; routing clean

Fix
---

- Repair keeps the synthesized logic in both revisions
  (``set_opt_config -keep_logic 1`` in the stage set-up), so it sizes and
  buffers only.
- Revision A's placement stage writes each chain's order
  (``scan_order.txt``). Revision B stitches in that order, and the stitch
  stops if a chain would hold other flops than A's.
- A partition of revision B takes A's placement, stretched in x to its
  narrower die (0.967 for the slice, 0.930 for the hub), in place of a
  global placement of its own. The 65 buffers of the slice and 214 of the
  hub that A's timing-driven placement had taken out are put among the cells
  they connect, and detailed placement legalizes the whole.
- The top keeps its own global placement inside its regions and takes A's
  order, which lengthens its own chains from 10.0 to 30.5 mm and routes
  clean. Its shift clock of 100 MHz leaves ample room for that.

Results
-------

Route reports of the flow (``make route-check``), slow-corner setup and
fast-corner hold, and the frozen check on the scratch build. The rebuild of
both revisions in the main build gave the same slacks to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - level
     - before: setup / hold (ps)
     - after: setup / hold (ps)
     - frozen after
   * - ``gmc_slice``, A
     - +14.8 / +12.7
     - +10.7 / +13.3
     - -
   * - ``gmc_dist``, A
     - +5.8 / +14.2
     - +13.1 / +14.8
     - -
   * - ``gmc_top``, A
     - +26.6 / +1.8
     - +27.9 / +7.2
     - -
   * - ``gmc_slice``, B
     - +10.7 (sign-off)
     - +1.7 / +10.4
     - pass (2 of 2)
   * - ``gmc_dist``, B
     - +19.5 (sign-off)
     - +8.7 / +11.5
     - pass (2 of 2)
   * - ``gmc_top``, B
     - +42.1 / +8.7
     - +26.5 / +7.0
     - pass (5 of 5, the 624 east pins excepted from pin shapes)

The "before" figures of revision A are route-5's, and those of B's
partitions come from their sign-off slack runs. Revision B's slice keeps
only 1.7 ps of setup slack in the flow's report. Its whole sign-off run
decides it.
