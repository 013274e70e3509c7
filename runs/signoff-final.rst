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
   * - signoff-slice-final-2
     - ``gmc_slice``
     - A
     - PASS
     - +16.2 / +13.0
     - none
     - 30 min, six cores
   * - signoff-hub-final-3
     - ``gmc_dist``
     - A
     - PASS
     - +31.2 / +12.6
     - none
     - 50 min, six cores
   * - signoff-top-final-3
     - ``gmc_top``
     - A
     - OPEN (pending row only)
     - +11.4 / +10.1
     - ir, the listed tool row
     - 89 min, three cores
   * - signoff-slice-b-final-2
     - ``gmc_slice``
     - B
     - PASS
     - +17.7 / +6.2
     - none
     - 51 min, six cores
   * - signoff-hub-b-final-2
     - ``gmc_dist``
     - B
     - PASS
     - +30.8 / +10.5
     - none
     - about 50 min, six cores
   * - signoff-top-b-final-1
     - ``gmc_top``
     - B
     - OPEN (pending row only)
     - +12.6 / +6.7
     - ir, the listed tool row
     - 91 min, three cores
   * - signoff-hub-b-final
     - ``gmc_dist``
     - B
     - not read
     - +30.8 / +10.5
     - none among those read
     - about 89 min, six cores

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

Revision B's hub had a whole run on the same layouts (six cores, from
07:18). It ran to its end and wrote its figures to ``runs/signoff.csv``
(+30.8 ps setup, +10.5 ps hold, 48.6 mW, 12,998 um2 of die), but the build
machine was replaced before its report and verdict line were read, so its
verdict is not known. Every check whose line had been read by then had
passed, frozen included. The run is to be repeated for its verdict.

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

The first whole run of the top (revision A, layout of 08f4b26, three cores)
started at 02:33 after the hub's pass. By 04:00 every check it had finished
passed except the IR check, which read 75 mV (10.7%) of VSS drop on the
north edge rail between the slices:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 3756 s
     fail drop/VDD: 5.3224 % (at most 2), 37.3 mV at u_slice1 (387.624, 256.212)
     fail drop/VSS: 10.721 % (at most 2), 75 mV at hold11083 (228.285, 325.08)

The grid had left that rail without via stacks for 86 um, where the north
pins stand, and the ECO stage's hold buffers stood on it. The run ended
with the working session before its verdict. The grid stage now blocks the
rows along such rails (e61da3b, record ``top-edge-rails.rst``), and an IR
run of the rebuilt top reads 5.32% VDD and 5.12% VSS, both at a slice's pin
middle, which is the listed tool row.

The second whole run, on the top of e61da3b, was stopped 45 minutes in,
once its electrical check had failed on one pin:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 2360 s
     fail slew/func/SS: 1 pins over; worst u_dist/ret_data[1277] 0.304 ns (at most 0.3035)
     fail slew/shift/SS: 1 pins over; worst u_dist/ret_data[1277] 0.304 ns (at most 0.3035)

Every other check that had finished by then passed (lock, size, structure,
design, placement, grid, crossings, LVS, RTL comparison, parasitics, slack
and corners). The limit is the hub view's on its input pin. The flow's
extraction read the pin below it, while sign-off derates by 5% and extracts
on its own. The ECO stage's repair of slew and capacitance now keeps 15%
clear of each limit (221fe66), which buffered 11 nets in A and 8 in B. A
run of the slack and electrical checks on the rebuilt top then passed:

.. list-table::
   :header-rows: 1

   * - top, revision A
     - electrical
     - setup (ps)
     - hold (ps)
   * - e61da3b
     - fail, 1 pin 0.5 ps over
     - not read
     - not read
   * - 221fe66
     - pass, 13 of 13
     - +11.4
     - +10.1

Revision B's top of 221fe66 passed the same run with its frozen check
(ports, logic, pins and pin order against revision A's top of 221fe66):
electrical 13 of 13, frozen 5 of 5, +12.6 ps setup and +6.7 ps hold.

The worst setup path is now the input ``tri2_req_valid`` into
``u_client_ports.cli_id[16]``, a port path of the top.

Third whole run of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~

The build folder was made again from the checkout of fd4d566 (layouts:
partitions as in 2d4b0bd, tops as in 221fe66). The stages gave the same
results as before: the partitions' whole runs, repeated on this build and
recorded again, left their rows of ``runs/signoff.csv`` unchanged (slice
A PASS in 30 minutes, hub A PASS in 50, six cores each). The top's whole
run then followed on three cores and ended in 89 minutes:

.. code-block:: text

   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN gmc_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  ir           0 of 2 items passed, 2301 s
     fail drop/VDD: 5.3221 % (at most 2), 37.3 mV at u_slice1 (387.624, 256.212) [open: tool: ...]
     fail drop/VSS: 5.1177 % (at most 2), 35.8 mV at u_slice1 (387.624, 255.828) [open: tool: ...]

Every other check passed: electrical 13 of 13, slack 36 of 36 (+11.4 ps
setup at SS, +10.1 ps hold at FF), corners, clocks, the RTL comparison,
LVS, DRC on 350 of 1,749 windows (its 303,206
markers lie in 14 rules that the command does not judge), mutants, coverage,
24 of 24 gate-level tests, power (524.4 mW with each partition at its own
run's power) and levels, which reads the partitions' passes of this build.
The only open item is the IR check, on the listed tool row: both worst
points are at ``u_slice1``'s pin middle, where the check draws the slice's
current (record ``top-edge-rails.rst``), and the north edge's VSS rail,
which read 10.7% in the first run, no longer appears. ``make top-ir``
stands in for the top's share.

.. list-table:: The top of revision A, whole runs
   :header-rows: 1

   * - run
     - layout
     - electrical
     - setup / hold (ps)
     - IR, worst point
     - verdict
   * - signoff-top-final-1
     - 08f4b26
     - not read
     - not read
     - VSS 10.7% at the north edge rail
     - none (ended with the session)
   * - signoff-top-final-2
     - e61da3b
     - 1 pin 0.5 ps over
     - not read
     - not reached
     - stopped
   * - signoff-top-final-3
     - 221fe66
     - 13 of 13
     - +11.4 / +10.1
     - VDD 5.32%, VSS 5.12% at a slice's pin middle (tool row)
     - OPEN on the tool row only



Revision B's partitions on the rebuilt folder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the top's run, revision B's slice and hub ran whole again on the
same build, one at a time, with ``--record``:

.. code-block:: text

   SIGNOFF PASS gmc_slice_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gmc_dist_b: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

This gives the hub's verdict that the earlier run's lost report did not.

Revision B's top then ran whole on three cores (91 minutes), its levels
check reading the two passes above:

.. code-block:: text

   SIGNOFF OPEN gmc_top_b (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
   OPEN  ir           0 of 2 items passed, 1699 s
     fail drop/VDD: 3.767 % (at most 2), 26.4 mV at u_slice0 (87.696, 256.212) [open: tool: ...]
     fail drop/VSS: 4.546 % (at most 2), 31.8 mV at u_slice1 (372.072, 255.828) [open: tool: ...]

Every other check passed, frozen included (+12.6 ps setup, +6.7 ps hold,
523.0 mW, 155,601 um2). Both worst IR points stand at a slice's pin
middle, as in revision A, which is the listed tool row ``gmc_top_b:ir``.

