Tops after the port clock ECO
=============================

Run top-eco-1 rebuilt both revisions' tops with the new steps of the top's
ECO stage (commit 1ba17b9) and ran the sign-off command on both tops, with
the project's own checks on the layouts, on 2026-12-24 on the 15-core
machine. It was run step by step by hand, not by ``make signoff``, in the
clone and build folder of make-signoff-4, so that the partitions' layouts
and their sign-off runs of make-signoff-4 stood unchanged. **Both tops give
SIGNOFF PASS**, so with the partitions' runs of make-signoff-4 every level
of both revisions passes sign-off on the layouts of commit 1ba17b9.

Cause of make-signoff-4's failure
---------------------------------

make-signoff-4 failed revision A's top on fast-corner hold (-13.0 ps at 84
``fill_data`` inputs) and on port clock skew (50.5 ps against 41.65 at 58
of 709 port registers), while the final report of the flow read +12.1 ps of
hold. Two causes were found by timing that routed layout in sessions of
their own with one corner loaded at a time (not sign-off runs):

* The port budgets count from the register whose clock arrival is nearest
  the mean (``at_mean_arrival`` in the constraints), and that register is
  chosen from the wires loaded when the constraints are read. The ECO stage
  and the final stage read the constraints before the routed extraction
  was loaded, so the reference was chosen without it: in the fast-corner
  session it was ``u_fill_receiver.data[167]``, itself on the late branch. With the
  constraints read again on the extracted wires, that session read -7.4 ps
  of hold (reference ``u_client_ports.cli_addr[237]``), and -12.3 ps with
  the first reference and no new read.
* The fill receiver's registers sit behind ``clkbuf_4_0_0``,
  ``clkbuf_5_0_0`` and ``clkbuf_6_0_0`` (three ``BUFx4``, the last with one
  load) and ``clkbuf_7_0__f``, and arrive up to 49.6 ps after the port
  registers' mean at the slow corner. Upsizing ``clkbuf_5_0_0`` and
  ``clkbuf_6_0_0`` to ``BUFx12`` in that session, without routing, took the
  latest fill receiver register from +45.3 to +23.1 ps after the mean of all
  registers at the slow corner; removing ``clkbuf_6_0_0`` took it to
  +35.4 ps and hold to -26.2 ps at the fast corner, and was not used.

Changes (commit 1ba17b9)
------------------------

* The ECO stage and the final stage read the constraints again after the
  SPEF, and the SPEF once more for the loads.
* A new ECO step upsizes to ``BUFx12`` each clock buffer above a port
  register more than 35 ps after the port registers' mean arrival at either
  corner, where every port register below the buffer arrives after the mean
  at both corners (``flow/gmc_top/port_clocks.tcl``).
* The ECO's hold margin is 20 ps instead of 10.

In revision A the step upsized 13 buffers: ``clkbuf_5_0_0``,
``clkbuf_6_0_0`` and ``clkbuf_6_1_0`` (``BUFx4``), and ``clkbuf_7_1__f``
and nine leaf buffers (``BUFx8``), and rerouted 42 nets. The port
registers' clock arrivals in the stage's own timing:

.. list-table::
   :header-rows: 1

   * - revision A, stage
     - mean, slow (ps)
     - latest, slow
     - earliest, slow
     - mean, fast (ps)
     - latest, fast
     - earliest, fast
   * - before the step
     - 531.9
     - +49.6
     - -31.6
     - 312.1
     - +31.8
     - -17.7
   * - after the step
     - 520.9
     - +24.7
     - -20.6
     - 308.2
     - +24.2
     - -13.8

In revision B no port register was more than 35 ps late (latest +30.4 ps
at the slow corner, +25.4 at the fast), so the step changed nothing; its
layout differs from make-signoff-4's by the hold repair on the constraints
read again and the larger margin. Every top stage ran again, because
``flow/gmc_top/settings.tcl`` changed; the stages up to detailed routing
gave the same database as before (revision A's ``8_droute.odb`` has the
SHA-256 that make-signoff-4's ECO stage recorded as its input).

Choice of the hold margin
-------------------------

Two layouts were judged by ``signoff run signoff/gmc_top.toml --only
slack,clocks`` (and ``gmc_top_b.toml``), each in its own output folder;
these are not whole runs:

.. list-table::
   :header-rows: 1

   * - ECO hold margin
     - revision
     - final report, setup slow / hold fast (ps)
     - sign-off, setup SS / hold FF (ps)
     - port skew, SS (ps)
   * - 10 ps
     - A
     - +24.8 / +10.4
     - +21.4 / +4.0 (``fill_data[109]``)
     - 28.0
   * - 20 ps
     - A
     - +9.0 / +17.2
     - +3.8 / +12.4
     - 28.1
   * - 20 ps
     - B
     - +13.5 / +20.2
     - +12.3 / +11.0
     - 34.8

The 20 ps margin was kept: sign-off read the worst hold 6.5 ps (A, 10 ps
margin) and 9.2 ps (B) tighter than the final report, and the hold
buffers on ``miss_ready`` that the larger margin adds cost revision A's
setup 17.6 ps. Revision B was not judged with the 10 ps margin.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - rev
     - run
     - verdict
     - setup / hold (ps)
     - port skew (ps)
     - IR drop VDD / VSS
     - time
   * - ``gmc_slice``
     - A
     - make-signoff-4
     - PASS
     - +16.2 / +13.0
     - 8.7
     - 0.653% / 0.737%
     - 1,850 s
   * - ``gmc_dist``
     - A
     - make-signoff-4
     - PASS
     - +31.2 / +12.6
     - -
     - 0.594% / 0.518%
     - 2,993 s
   * - ``gmc_slice_b``
     - B
     - make-signoff-4
     - PASS
     - +17.7 / +6.2
     - -
     - 0.833% / 0.894%
     - 1,904 s
   * - ``gmc_dist_b``
     - B
     - make-signoff-4
     - PASS
     - +30.8 / +10.5
     - -
     - 0.983% / 0.902%
     - 3,179 s
   * - ``gmc_top``
     - A
     - top-eco-1
     - PASS
     - +3.8 / +12.4
     - 28.1 (of 41.65)
     - 1.149% / 1.088%
     - 2,541 s
   * - ``gmc_top_b``
     - B
     - top-eco-1
     - PASS
     - +12.3 / +11.0
     - 34.8 (of 41.65)
     - 1.146% / 1.241%
     - 2,510 s

.. code-block:: text

   signoff run signoff/gmc_top.toml -j 10 --record --out build/signoff/gmc_top
   SIGNOFF PASS gmc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   setup/func/SS pass 0.003805 ns (at least 0), miss_ready to u_clock_gating.slice_hold[1]$_DFF_P_/D
   hold/func/FF pass 0.012351 ns (at least 0), fill_data[20] to u_fill_receiver.data[20]$_DFFE_PP_/D
   port_skew/func/SS/clk pass 0.028119 ns (at most 0.04165), u_fill_receiver.data[104]$_DFFE_PP_/CLK at 0.5597, mean 0.5315; 0 of 709 port registers over

   signoff run signoff/gmc_top_b.toml -j 10 --record --out build/signoff/gmc_top_b
   SIGNOFF PASS gmc_top_b: 30 passed; not applicable: antenna, rebuilt, faults, record
   setup/func/SS pass 0.012261 ns (at least 0), tri1_req_valid to u_client_ports.cli_addr[39]$_DFFE_PP_/D
   hold/func/FF pass 0.011013 ns (at least 0), dist_quota[10]$_DFF_P_/QN to u_fill_receiver.fill_wr_data[312]$_DFF_P_/SI
   port_skew/func/SS/clk pass 0.034835 ns (at most 0.04165), u_client_ports.wake[4]$_DFF_P_/CLK at 0.536, mean 0.5012; 0 of 709 port registers over

The partitions' runs are those of make-signoff-4 on commit ef07c6d. Between
ef07c6d and 1ba17b9 the tracked files outside ``runs/``, ``doc/`` and the
README changed only in ``flow/flow.mk`` (the top's ECO rule) and
``flow/gmc_top/``, which no partition stage reads, and every one of the 41
(A) and 42 (B) inputs that each partition report records has the SHA-256
that the report gives. ``make signoff`` would still run all six again,
since its keep rule counts every tracked file.

Both tops' other figures: full-load power 524.40 mW (A) and 523.37 mW (B),
top cell area 1,803.5 and 1,781.7 um2 (make-signoff-4: 1,722.8 and
1,717.2), wire 693.1 and 678.0 mm, 0 DRC markers judged, coverage 100% of
lines and branches, mutants 86.7% (90% in control) with the survivors of
make-signoff-4 (5, 9, 18, 24, 91 and 105), and the frozen check of
revision B 0 changes. The memory in use peaked at 29.0 GB during revision
B's run with the own checks beside it (sampled each minute from its start).

Own checks
----------

Each ran on these layouts beside or after the sign-off runs, in this order
(``make port-clocks`` twice, with the same figures):

.. code-block:: text

   feed-points         python3 scripts/power_sources.py: no change to the committed feed points
   route-revision-A    PASS; top slow setup +9.0 ps, fast hold +17.2 ps, 0 router violations
   route-revision-B    PASS; top slow setup +13.5 ps, fast hold +20.2 ps, 0 router violations
   equivalence         PASS; every level's final.v equals the RTL
   reset-x             PASS
   scan-shift-A, -B    PASS
   vt-share-A          PASS; SLVT 6.73% of 269,824 cells
   vt-share-B          PASS; SLVT 6.52% of 262,885 cells
   floorplan-A, -B     PASS
   handoff-A, -B       written
   idle-power-A        PASS; 8.8% (14.542 of 164.969 mW of standard cells)
   idle-power-B        PASS; 9.0% (14.740 of 163.906 mW of standard cells)
   top-ir-A            PASS; 1.279% VDD, 1.229% VSS
   top-ir-B            PASS; 1.287% VDD, 1.558% VSS
   flat-timing-A       PASS; registers +34.7 ps setup, +13.0 ps hold; all paths -3.1 ps setup at slow, +4.3 ps hold at fast; u_dist boundary setup +90.2
   flat-timing-B       PASS; registers +30.1 ps setup, +8.8 ps hold; all paths +18.3 ps setup at slow, +8.8 ps hold at fast; u_dist boundary setup +58.2
   handoff-check       PASS, both revisions
   port-slack-A, -B    tables written (doc/integration.rst, Port timing)
   port-clocks-A       clk port registers at the slow corner: mean 503.7 ps, 490.6 to 540.0 ps
   port-clocks-B       mean 476.7 ps, 463.0 to 512.6 ps

Rebuild at commit 2df0365
-------------------------

Commit 2df0365 corrects the comment on the ECO hold margin in
``flow/gmc_top/settings.tcl``, which every top stage reads, so ``make
gmc_top-gds`` ran every top stage of both revisions again after the runs
above. Both final DEFs came out byte-identical, so the GDS stage was
skipped as unchanged, and every input that the six sign-off reports record
(41 to 54 files each) still has the SHA-256 that its report gives. The
sign-off therefore holds for the layouts of 2df0365 as well.

Not run
-------

* A whole ``make signoff`` on 1ba17b9 or later, and so no release run and
  no release tag.
* ``signoff run --release``.
* A chip-level DRC of the GDS and a trial route of the LEF.

