Project checks
==============

The sign-off command judges most targets of the specification. Six short
checks of our own cover the rest: the SLVT share of the whole block, idle
power against full load, unknown handshake outputs after reset, flat timing
across the hierarchy, the equivalence of every netlist with the RTL and the
top's share of static IR drop. Each
has a make target, and ``make checks`` runs them one after another. Outputs
go to ``build/checks/`` (``CHECKS_DIR``). A check that cannot find or read its inputs fails,
and each one was seen to fail on a deliberate bad input, which is kept in
``tests/cases/`` where it is small.

The summary table at the end gives each check's result on the final
layouts, those of commit 730e73b, release 1.2, whose top ECO stage balances
late port registers' clocks (:doc:`floorplan`, ECO stage). Each check ran
on them in make-signoff-5, one ``make signoff`` on that commit
(``runs/make-signoff-5.rst``), after the whole runs that it reads.
Unless a result names another run, the detailed results in the sections
below come from one ``make signoff`` on commit 7059762 in a clean checkout
with a new build folder (make-signoff-1 in the runs table), on the earlier
tops of commit 221fe66, and the release runs make-signoff-2 and
make-signoff-3 gave every one of them again.

Every target runs on revision A by default and on revision B with
``REVISION=B``, and ``make checks REVISION=B`` passes the revision on to each
check. Revision B's results go beside revision A's under names that end in
``-revB``, so that neither overwrites the other. How each check finds
revision B's inputs is described in the section on revision B below.

.. list-table::
   :header-rows: 1

   * - check
     - target
     - script
     - limit
   * - SLVT share
     - ``make vt-share``
     - ``scripts/vt_share.py``
     - at most 25% of cells
   * - idle power
     - ``make idle-power``
     - ``scripts/idle_power.py``
     - idle standard-cell power at most 15% of full load
   * - unknowns after reset
     - ``make reset-x``
     - ``tests/gmc_reset_x_tb.sv``
     - no unknown handshake output
   * - flat timing
     - ``make flat-timing``
     - ``scripts/flat_timing.sh``, ``scripts/flat_timing.tcl``
     - no negative setup or hold slack
   * - equivalence
     - ``make equiv``, ``make equiv-NAME``
     - ``tools/equiv.mk``
     - proved equal, with nothing left open
   * - top IR drop
     - ``make top-ir``
     - ``scripts/top_ir.py``
     - the top's share, 2% of the supply on each net

SLVT share
----------

The share is counted over every cell of the block as it stands on silicon,
so each partition counts once for each copy. The script reads the top's DEF
(``final.def``, or ``5_place.def`` before routing), finds the partitions
among its components and reads their own DEFs in turn, so the four slices
and the hub are multiplied by the number of instances that the top holds.
Fill, tap and decap cells hold no logic and are left out, which can only
raise the SLVT share. SRAM masters are left out too. Any other master, a
COMPONENTS count that does not match the lines read, or a missing DEF fails
the check.

Two bad cases fail it. ``tests/cases/vt_share_over`` is a top with two
slices whose cells are half SLVT (40%), and ``tests/cases/vt_share_unread``
declares three components and lists two::

   scripts/vt_share.py --flow tests/cases/vt_share_over
   scripts/vt_share.py --flow tests/cases/vt_share_unread

The spare cells are RVT and count like any other cell.

Results of ``make vt-share`` and ``make vt-share REVISION=B`` on the final
DEFs of every level (make-signoff-1):

.. list-table::
   :header-rows: 1

   * - revision
     - cells
     - SLVT
     - LVT
     - RVT
     - result
   * - A
     - 269,533
     - 6.82%
     - 9.43%
     - 83.75%
     - pass
   * - B
     - 262,425
     - 6.58%
     - 10.06%
     - 83.36%
     - pass

On the tops of e61da3b, before the ECO stage's slew margin, the same
targets read 6.82% of 269,548 cells and 6.58% of 262,415, and on the tops of
08f4b26 6.74% of 269,346 and 6.86% of 262,218.

Idle power
----------

The specification compares the standard-cell power of an idle block, with
its clocks running and no request for 64 cycles, with the power at full
load. We take both figures from the sign-off command's power check on each
level's final layout, which runs the bench on the final netlist and reads
the extracted parasitics. Each level's configuration names its power run and
window through three variables, so the check runs the power check twice per
level:

- full load: the ``workload`` run, from ``workload_start_ns`` to
  ``workload_end_ns``, which is the measured window of the sustained workload
- idle: the ``idle`` run, from ``idle_start_ns`` to ``idle_end_ns``, a
  stretch of 400 cycles that begins 64 cycles after the last beat

The standard-cell power of a level is ``power_mw`` less ``macro_power_mw``
and ``pad_power_mw``. The block's figure adds the top, four times the slice
and the hub. A partition's run measures the copy that its design file names
(``u_slice0`` for the slices), and that copy stands for the other three.
The check fails when any level has no final layout, since the block's share
is then incomplete.

Each power run takes 5 to 21 minutes. Results of ``make idle-power`` in
make-signoff-1, where the six power runs of revision A took 52 minutes on
three cores beside revision B's partition runs:

.. list-table::
   :header-rows: 1

   * - level
     - copies
     - full load (mW)
     - idle (mW)
     - idle share
   * - ``gmc_slice``
     - 4
     - 24.65
     - 0.65
     - 2.6%
   * - ``gmc_dist``
     - 1
     - 47.74
     - 0.34
     - 0.7%
   * - ``gmc_top``
     - 1
     - 18.60
     - 11.62
     - 62.5%
   * - block
     -
     - 164.95
     - 14.55
     - 8.8%

The check passes::

   PASS idle_power: revision A's idle standard-cell power is 8.8% of full load, at most 15%

On the top of e61da3b the top idled at 11.62 of 18.61 mW (62.4%), and on
the top of 08f4b26 at 11.54 of 18.61 mW and the block at
14.47 of 164.96 mW. Before the top's power run the check failed, as it must,
because the top was not measured. The top's own registers and the clock
root keep running while the block idles, so most of the idle power is the
top's. The last earlier run that measured every level, on the first routed
layouts, read 9.2% (15.56 of 168.22 mW).

Idle partition power is mostly leakage, because the root gates stop the
partitions' clocks. The top's own registers and the clock root keep running
while the block idles, so in that earlier run the top idled at over half of
its full-load power and gave most of the block's idle power. An earlier
layout of the top stopped its power run on the extracted parasitics, where
1,094 nets that join partition pins to top buffers had no connections, and
the next layout extracted cleanly. Note that the SRAMs' power rests
on their typical-only Liberty views and fixed per-macro figures, which this
check leaves out anyway.

Unknown outputs after reset
---------------------------

A small bench, ``tests/gmc_reset_x_tb.sv``, runs ``gmc_top`` from power-up
in the simulator's four states. Both resets are held for 64 cycles of
``clk``, long enough for five edges of ``reg_clk``, with every input at a
known value. From cycle 48 of the reset onward, at every falling edge of
``clk``, the bench checks that these outputs are known:

- ``P_req_ready`` and ``P_rsp_valid`` of all eight ports
- ``miss_valid``, ``fill_ready`` and ``reg_ack``
- ``miss_addr`` and ``miss_tag`` while ``miss_valid`` is high, each
  ``P_rsp_id`` while its valid is high, and ``reg_rdata`` while ``reg_ack``
  is high

After the reset the block idles for 100 cycles, so that the root gates
close, then takes one request on each port to a line of its own bank. Every
miss is answered with a fill, and a register read of ``ID`` completes the
four-phase handshake. The run fails on any unknown value or if fewer than
eight beats return.

The bad case ``tests/cases/reset_x_unreset.patch`` removes the reset of the
miss port's valid register in a copy of the RTL::

   make reset-x RESET_X_PATCH=tests/cases/reset_x_unreset.patch

It fails with 17 unknown values of ``miss_valid`` in the last cycles of the
reset. On the current RTL ``make reset-x`` passes (make-signoff-1): 634 cycles
checked, no unknown value, eight beats.

Flat timing
-----------

Sign-off times the top against the partitions' timing views and each
partition on its own, so a path that crosses a boundary is never timed as a
whole. The flat check links the top's netlist with the slice and hub
netlists into one hierarchical design, reads the top's parasitics and each
copy's parasitics under its instance path, and times both modes at the slow
and fast corners with propagated clocks and the top's constraints. It
reports the worst slack and total negative slack of the whole block, the
worst slack between registers, and the five worst paths between registers
through the ports of each partition copy. Only paths between registers
decide the result. The port budgets in the top's constraints count from the
mean clock arrival at the registers, and in the flat design that mean takes
in every partition register, which the top's own timing leaves out. Port
paths therefore shift by the difference, and each level's sign-off judges
them instead.

The inputs are taken in this order for each level:

1. the layout netlist and corner parasitics of a whole sign-off run under
   ``build/signoff/NAME``
2. the flow's ``final.v`` and ``final.spef``, whose one extraction then
   stands for both corners

A level without either fails the check. ``make flat-timing-estimate`` times
the top's synthesized netlist with ideal clocks when the top has no routed
data, and never passes. The partitions' own constraints hold no exceptions
beyond the scan case analysis, so the top's constraints are complete for the
flat run.

The bad case ``tests/cases/flat_timing_tight.sed`` runs the core clock at
600 ps instead of 833 ps in a copy of the constraints::

   make flat-timing FLAT_SDC_EDIT=tests/cases/flat_timing_tight.sed

On the routed levels before the top had its ECO stage it failed with
-193.0 ps of setup slack between registers at the slow corner, and on
revision B's layouts before 2d4b0bd with -210.5 ps. The check also failed
plainly while the top had no routed netlist, and on its first run, which
read the constraints before the clocks were marked as propagated. The input and output budgets then counted from an
ideal clock while the registers saw the built tree, and the check reported a
hold slack of -447 ps on ``tri0_req_valid``.

Results of ``make flat-timing`` and ``make flat-timing REVISION=B`` in
make-signoff-1, each after its top's whole run, so that it read the netlists
and the slow and fast parasitics of its revision's three whole sign-off
runs, worst slack in ps:

.. list-table::
   :header-rows: 1

   * - revision
     - mode
     - corner
     - setup, registers
     - hold, registers
     - setup, all paths
     - hold, all paths
   * - A
     - func
     - slow
     - 34.7
     - 39.1
     - 12.9
     - 26.6
   * - A
     - func
     - fast
     - 250.0
     - 9.8
     - 178.1
     - 3.3
   * - A
     - shift
     - slow
     - 196.5
     - 39.1
     - 196.5
     - 26.6
   * - A
     - shift
     - fast
     - 514.7
     - 9.8
     - 514.7
     - 3.3
   * - B
     - func
     - slow
     - 30.1
     - 39.0
     - 23.2
     - 36.4
   * - B
     - func
     - fast
     - 249.1
     - 6.6
     - 186.7
     - 2.1
   * - B
     - shift
     - slow
     - 176.7
     - 39.0
     - 176.7
     - 36.4
   * - B
     - shift
     - fast
     - 480.9
     - 6.6
     - 480.9
     - 2.1

The check passes on both revisions, and no path of either has negative
slack. The worst register path through a partition copy's ports is a hold
path at the fast corner, from a miss address register of a slice to the
top's miss arbiter: ``u_slice2`` in both revisions (9.8 ps in A, 16.2 ps in
B). With the flow's own extraction for both corners, the same layouts read
+22.9 ps of setup and +10.8 ps of hold between registers in revision B (main
build, commit bbf260d), and revision A's tops of e61da3b +33.2 ps and
+11.7 ps.

Equivalence
-----------

Each level's netlist is proved equal to a reference that synthesis writes
afresh from the current RTL on every run, so a netlist built from older RTL
fails. The partitions are compared at their pins in the top, and the SRAMs
at theirs in every level. ``scan_en`` is held at 0, and ``scan_out`` is
taken off both the reference and a copy of the netlist, because layout
rewires it. The top has two clocks, which turns off the checker's guard
against glitches on clocks and resets. The crossing check covers those.
Fill, tap and decap cells are ignored. Only a proof passes: a difference, a
run out of time and any other end all fail.

``make equiv`` proves the synthesized netlists, ``make equiv EQUIV_FROM=final``
the flow's final ones, and ``EQUIV_NETLIST=FILE`` any other. The bad case
``tests/cases/equiv_and_to_or.sed`` turns the first two-input AND of a
netlist into an OR, which in the top drives ``tri3_req_ready``::

   sed -f tests/cases/equiv_and_to_or.sed build/synth/gmc_top/gmc_top.v > build/checks/equiv-bad/gmc_top.v
   make equiv-gmc_top EQUIV_NETLIST=build/checks/equiv-bad/gmc_top.v

The checker finds the difference at ``tri3_req_ready`` and names the OR as
the suspect.

Results of ``make equiv EQUIV_FROM=final`` on revision A's final netlists
(make-signoff-1), with the number of instances that
the checker dropped from each netlist (the ignored fill, tap and decap cells
among them):

.. list-table::
   :header-rows: 1

   * - level
     - final netlist
     - instances dropped
   * - ``gmc_slice``
     - pass
     - 40,581
   * - ``gmc_dist``
     - pass
     - 57,040
   * - ``gmc_top``
     - pass
     - 174,232

Not run with these layouts: ``make equiv`` on the synthesized netlists. Its
last result, on the first routed levels, passed for the slice and the hub
and failed for the top, whose synthesized netlist was then older than its
RTL.

Top IR drop
-----------

The sign-off check draws a hardened partition's current at the middle of
each of its M6 pin shapes. While the partitions' abstracts wrote each M6
strap as one shape, it drew a slice's whole current at 26 points in the
slice's middle and could not give the top's share of the drop, and this
check stood in for it. Since commit b43609d the abstracts write one shape
for each of the partition's M5 straps, the sign-off check spreads the
current as the partition draws it, and its figure is the top's share
(``runs/top-ir-pins.rst``). This check remains as a second view of the
upper grid. It stops at the M6 to M7 vias, so it does not see the top's own
cells' drop below M6, which is where the sign-off check found revision B's
worst drop. It solves the top's VDD and VSS grids as resistor networks. It
reads the M7, M8 and M9 straps and the vias between them from the top's
routed DEF and holds the M9 feed points of ``signoff/gmc_top.sources.toml``
at the supply. Each partition copy draws its power at 0.7 V, spread evenly
over the M6 to M7 vias above it, which are the sites that feed the
partition's own IR check. The top's own cells draw theirs along the rows, at
the nearest M6 to M7 via outside the partitions. Each level's power is the
``power_mw`` of its whole sign-off run under ``build/signoff``, and the
top's own is that figure less macro and pad power. Other reports can be
named with ``TOP_IR_SLICE_REPORT``, ``TOP_IR_DIST_REPORT`` and
``TOP_IR_TOP_REPORT``. M7 and the vias take the platform's layer
resistance, and M8 and M9, which the platform leaves without one, take the
sign-off check's 0.4 ohm a square. The check fails on a missing report or
DEF, a line of M6 to M9 supply wiring that it cannot read, a via or feed
point on no strap, a load with no path to a feed point, or a solution that
does not converge to 1e-10 of the load.

The bad case ``tests/cases/top_ir_half_feeds.sed`` removes every other feed
point, and ``make top-ir-bad`` passes only if the check then fails on the
drop and not on its inputs. With the centred feed points it read 15.75 mV
(2.25%) on VDD and 25.86 mV (3.70%) on VSS. The solver gave the hand figures
exactly for one M9 strap fed at one end.

Results of ``make top-ir`` in make-signoff-1, on revision A's top of
221fe66 with the powers of its three whole runs: the slice's 114.51 mW, the
hub's 47.74 mW and the top's 524.37 mW, of which 18.60 mW is the top's own
standard cells.

.. list-table::
   :header-rows: 1

   * - net
     - worst drop
     - place
     - result
   * - VDD
     - 8.95 mV (1.279%)
     - north edge of ``u_slice1`` (381.34, 323.71)
     - pass
   * - VSS
     - 8.61 mV (1.229%)
     - north-west corner of ``u_slice0`` (2.70, 323.33)
     - pass

Both rails pass with more than 5 mV to spare against the 14 mV of the top's
share. The check models the grid from the M9 feed points down to the M6 to
M7 vias only, so it cannot see a row rail without via stacks, such as the
north edge rail that the top's whole run on 08f4b26 found.

The top of 295bf16, with the loads of earlier layouts, read 8.92 mV (1.275%)
and 8.58 mV (1.225%) with the centred feed points, 10.66 mV (1.52%) and
13.94 mV (1.99%) while each rail's feed lattice stood 10 um off the centre,
and, with the first mesh of 1.6 um M8 and M9 straps every 20 um, 23.56 mV
(3.37%) and 37.07 mV (5.30%). Every figure rests on the SRAMs' typical-only
power.

Revision B
----------

Revision B is placed and routed again from the same synthesized netlists,
so its checks read the ``-revB`` layouts in ``build/flow`` and the sign-off
runs of the ``_b`` configurations (``signoff/gmc_top_b.toml`` and the
partitions' ones), whose results go to ``build/signoff/NAME_b``. The
constraints are the same in both revisions.

- SLVT share. ``make vt-share REVISION=B`` reads the ``-revB`` DEFs and
  writes ``vt_share-revB.txt``.
- Idle power. ``make idle-power REVISION=B`` runs the power check with the
  ``_b`` configurations and writes to ``power-revB/``. Before any run it
  checks that each configuration names its own revision's layout, so that a
  configuration copied from revision A cannot measure revision A. It also
  checks that every partition report named in the top's configuration
  exists, because the top's power run adds the partitions' power from those
  reports and otherwise fails only after its simulation.
- Unknown outputs after reset. The bench runs on the RTL, which both
  revisions share, so ``make reset-x`` has one result for both.
- Flat timing. ``make flat-timing REVISION=B`` takes each level's netlist and
  corner parasitics from ``build/signoff/NAME_b`` first and from the flow's
  ``final.v`` and ``final.spef`` in ``NAME-revB`` otherwise, and writes to
  ``flat_timing-revB/``. The flat design holds the partitions' netlists,
  so it reads no partition view.
- Equivalence. ``make equiv`` proves the synthesized netlists, which both
  revisions share. ``EQUIV_FROM=final`` reads revision A's final netlists
  only, so revision B's final netlists are not proved by this target.
- Top IR drop. ``make top-ir REVISION=B`` reads the ``-revB`` DEFs, the feed
  points of ``signoff/gmc_top_b.sources.toml`` and the power of the reports
  in ``build/signoff/gmc_slice_b``, ``gmc_dist_b`` and ``gmc_top_b``, and
  writes ``top_ir-revB.txt``. A missing report or feed point file fails it.
- Floorplan and scan. ``make flow-check REVISION=B`` prints its result only.
  ``make scan-check SCAN_STAGE=final REVISION=B`` writes under
  ``build/scan/NAME-revB``. At the final stage the scan check reads the
  ``final.v`` that the finish stage wrote and writes no netlist of its own.

Idle power and the top IR drop of revision B fail, as they must, until the
whole sign-off runs of ``gmc_slice_b``, ``gmc_dist_b`` and ``gmc_top_b``
exist. Idle power stops before any power run, with::

   FAIL idle_power: signoff/gmc_top_b.toml takes gmc_slice's power from
   build/signoff/gmc_slice_b/report.json, which does not exist yet

The partitions need no such report, and their power runs can be made with
``scripts/idle_power.py --revision B --levels gmc_slice gmc_dist``. The
check then fails because the top is not measured. That was run on revision
B's final layouts (the same layouts as in make-signoff-1, built from commit
bbf260d), beside make-signoff-1:

.. list-table::
   :header-rows: 1

   * - level
     - copies
     - full load (mW)
     - idle (mW)
     - idle share
   * - ``gmc_slice``
     - 4
     - 24.27
     - 0.61
     - 2.5%
   * - ``gmc_dist``
     - 1
     - 48.64
     - 0.34
     - 0.7%

On revision B's layouts before 2d4b0bd the slice read 0.69 of 24.45 mW
(2.8%) and the hub 0.33 of 46.98 mW (0.7%).

The top's two power runs of revision B were then made on the same layouts
with ``--levels gmc_top``, after make-signoff-1's partition runs of revision
B had written the reports that its configuration names, and the block's
share read with ``--reuse``:

.. list-table::
   :header-rows: 1

   * - level
     - copies
     - full load (mW)
     - idle (mW)
     - idle share
   * - ``gmc_top``
     - 1
     - 17.85
     - 11.73
     - 65.7%
   * - block
     -
     - 163.57
     - 14.52
     - 8.9%

::

   PASS idle_power: revision B's idle standard-cell power is 8.9% of full load, at most 15%

``make top-ir REVISION=B`` read the same partition reports, with the top's
own power from its full-load run
(``TOP_IR_TOP_REPORT=build/checks/power-revB/gmc_top-workload/report.json``),
and passes with 9.01 mV (1.287%) on VDD at the north edge over ``u_slice0``
and 10.90 mV (1.558%) on VSS at its north-west corner. With revision A's
partition powers standing in, its top routed before 2d4b0bd had read the
same 1.29% and 1.56% (runs record "Top IR drop, VDD against VSS").
In make-signoff-1, after its run of revision B's top, ``make top-ir
REVISION=B`` read the same 1.287% and 1.558% from the whole runs' powers.

Results on the final layouts
----------------------------

Each result comes from the make target named, with ``REVISION=B`` for
revision B. The floorplan check is described in :doc:`floorplan`, Floorplan
check, and the scan check in :doc:`scan`.

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 24 24

   * - check
     - target
     - run
     - revision A
     - revision B
   * - SLVT share
     - ``make vt-share``
     - make-signoff-5
     - pass, 6.73% of 269,824 cells
     - pass, 6.52% of 262,885 cells
   * - idle power
     - ``make idle-power``
     - make-signoff-5
     - pass, 8.8% (top 62.4%, slice 2.6%, hub 0.7%)
     - pass, 9.0% (top 65.7%, slice 2.5%, hub 0.7%)
   * - unknowns after reset
     - ``make reset-x``
     - make-signoff-5
     - pass, 634 cycles, no unknown value
     - the same run (one RTL for both)
   * - equivalence
     - ``make equiv EQUIV_FROM=final``
     - make-signoff-5
     - pass at every level
     - not proved by this target
   * - flat timing
     - ``make flat-timing``
     - make-signoff-5
     - pass, registers +34.7 ps setup, +13.0 ps hold
     - pass, registers +30.1 ps setup, +8.8 ps hold
   * - top IR drop
     - ``make top-ir``
     - make-signoff-5
     - pass, 1.279% VDD and 1.229% VSS
     - pass, 1.287% VDD and 1.558% VSS
   * - floorplan
     - ``make flow-check``
     - make-signoff-5
     - pass, slice 59.7% and hub 59.8% (plan 60%), channels 11.496 to 11.520 um
     - pass, slice 64.8% and hub 64.4% (plan 65%), channels 11.496 to 11.520 um
   * - scan shift, final netlists
     - ``make scan-check SCAN_STAGE=final``
     - make-signoff-5
     - pass, 8, 8 and 45 chains, and every broken run fails
     - pass, 8, 8 and 45 chains, and every broken run fails

The utilization is that of each partition at the start of placement,
counting its flops as scan flops, and the channel is the plain gap between
each slice and the hub, against the specification's 12 um. The scan check
shifts a pattern through every chain of the slice, the hub and the whole
top, and fails on each level when one scan input is rewired.
