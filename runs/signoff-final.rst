Whole sign-off runs on the final layouts
========================================

Each level went through a whole run of the sign-off command with
``--record``, one run at a time and partitions first, on the layouts of
commit 2d4b0bd (the partitions of both revisions) and e61da3b (the tops,
with the ECO stage's hold margin of 08f4b26 and the grid stage's blocked
edge rows). Each run's figures are in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - rev
     - verdict
     - setup / hold (ps)
     - failed checks
     - time
   * - signoff-slice-final
     - ``gmc_slice``
     - A
     - PASS
     - +16.2 / +13.0
     - none
     - 45 min, six cores
   * - signoff-hub-final-1
     - ``gmc_dist``
     - A
     - stopped
     - -
     - rtl, on the pending row only
     - 42 min
   * - signoff-hub-final-2
     - ``gmc_dist``
     - A
     - PASS
     - +31.2 / +12.6
     - none
     - 89 min, six cores
   * - signoff-slice-b-final
     - ``gmc_slice``
     - B
     - PASS
     - +17.7 / +6.2
     - none
     - 46 min, six cores

Slice
-----

Every check passed: mutants 96.7% and 75.0% in control, coverage 100% of
lines and branches, 24 of 24 gate-level tests, the RTL comparison, DRC on
sampled windows (0 violations), LVS by tracing, IR drop 0.75% with the feed
points at the top's M7 via sites, and clock skew 19.5 ps with 8.7 ps at the
port registers.

Revision B's slice passed every check as well, frozen included (its ports
and logic against revision A's final slice): mutants 96.7% and 75.0% in
control, 24 of 24 gate-level tests, DRC and LVS, IR drop 0.89% (6.26 mV),
clock skew 20.0 ps with 9.7 ps at the port registers, and 114.1 mW.

Hub
---

The first hub run reads the pending list when it starts. The row for the
hub's RTL comparison, which the order-matrix fix had made unnecessary, was
still there, so the comparison passed but the run failed on the row:

.. code-block:: text

   FAIL  rtl          6 of 7 items passed, 1941 s
     fail pending/*: nothing fails under the pending row gmc_dist:rtl: remove the row

The run was stopped there and started again once the row was gone.

The second run passed every check: the RTL comparison (6 of 6 items, 1,450 s),
mutants 100% and 95.0% in control, coverage 100%, 24 of 24 gate-level
tests, DRC on sampled windows, IR drop 0.59% and clock skew 18.1 ps with
11.8 ps at the port registers. Its timing audit of the constraints, one
mode and corner a job, took most of the 89 minutes.

Top
---

The top's whole run (revision A, layout of 08f4b26, three cores) started at
02:33 after the hub's pass. By 04:00 every check it had finished passed
(lock, design, structure, equiv, rtl, crossings, placement, grid, routing,
LVS, parasitics, corners, slack, electrical, clocks, constraints, power,
macros, bench, coverage and gate-level simulation) except the IR check,
which is open on its pending rows:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 3756 s
     fail drop/VDD: 5.3224 % (at most 2), 37.3 mV at u_slice1 (387.624, 256.212)
     fail drop/VSS: 10.721 % (at most 2), 75 mV at hold11083 (228.285, 325.08)

VDD shows the tool's spreading of a slice's current from its pin middles,
as before. VSS is new: 251 nodes of the top row's M1 rail at the north edge,
x 184 to 268 um over the hub, read over 30 mV, up to 75 mV at the hold
buffers that the ECO stage now puts beside the north input pins. That
stretch of rail is fed only from far away. It is a fault of the layout, not
of the tool, and it is listed as such; the project's own IR check stops at
the M6 to M7 vias and does not see it (it reads 1.28% VDD and 1.23% VSS with
the final partition powers). The fix is a connection for that rail in the
top's grid, or keeping the hold buffers off the last row.

The mutants and DRC checks were still running when this was written.
