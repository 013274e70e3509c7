Hand-off views of the top
=========================

``make handoff`` and ``make handoff REVISION=B`` were run on the routed top
layouts of the main build (``final.def`` of revision A is the layout of the
top's whole sign-off run), with the views written to a separate build
folder. Each revision gave a GDS, a LEF abstract, Liberty at the slow,
typical and fast corners, the routed netlist, SPEF, the sign-off constraints
of both modes and a pin file. ``make handoff-check`` then compared the views
with each other, with the other revision and with flat timing of the routed
levels.

Views
-----

- The top's GDS places 4 ``gmc_slice``, 1 ``gmc_dist``, 32
  ``fakeram_256x128`` and 8 ``fakeram7_64x256``. The SRAM cells are empty,
  because the kit has no layout of its SRAM macros. The GDS reaches 40 nm
  below the die and 23 nm above it in revision A (23 nm both ways in B): the
  top's M9 stripes run 9 nm past the south and north edges in the DEF.
- ``write_abstract_lef -bloat_occupied_layers`` gave the supply pins on M9
  only, blocked M8 and M9 over the whole die as well, and let every
  blockage run from y = -0.023 to 325.103 um, past the die. The script
  drops the blockages on M8 and M9, clips the others to the outline and
  writes the supply pins from the power grid's stripes: 57 VDD and 58 VSS
  stripes on M8 in both revisions, and 86 and 87 on M9 in A (79 and 80 in
  B).
- Each Liberty view is written from the routed netlists of every level,
  linked as one hierarchy with each partition copy's SPEF under its
  instance, so that no partition's own Liberty view stands in the model.
  The session adds the two supply terminals that the netlist lacks, so that
  the cell keeps its ``VDD`` and ``VSS`` pg_pin groups.
- The kit has one set of RC rules, so one extraction a level serves every
  corner. The top's SPEF covers the top's nets, and the partitions' SPEF are
  shipped beside it for the netlist's partition modules.
- The SDC of each mode is shipped as written, with its dependency on the
  sign-off installation's ``sdc.tcl``, and resolved at each corner. The port
  budgets' reference register differs by corner and revision, for example
  ``u_fill_receiver.fill_wr_data[241]`` at the slow corner of A and
  ``u_client_ports.cli_addr[231]`` at its fast corner.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ports
     - pass: 2,976 signal pins in the LEF, each Liberty view and the netlist
       of both revisions, with the same names and directions
   * - pins
     - pass: 1,872 north, 309 south, 171 west and 624 east pins, 41.904 um
       ceded (8.05%), east pins moved by exactly that, none of the others
       east of x = 478.915 um
   * - outline
     - fail: A's LEF gives 169,223.6448 um2, equal to the sign-off run's
       ``die_area_um2``, and revision B has no sign-off report yet. In the
       later run on the main build below, neither revision's sign-off report
       was in that build, so the check failed for both
   * - timing
     - pass: every output within 1.1 ps and every input within 0.4 ps of
       flat timing at every corner of both revisions, once the register
       port's setup tables are raised as described below. Before that the
       register port's input setup read 5.7 to 14.3 ps more slack in the
       model than flat at all six corners. The first run, over the
       partitions' Liberty views, also had ``umm1_rsp_data[161]`` of A off
       by 5.1 to 8.1 ps

``make handoff-check-bad`` saw each check fail on its bad input: a LEF with
``reg_ack`` turned into an input, a north pin moved in B, an east pin on
another layer in B, a north pin moved into the ceded strip, a report with
another die area, revision B's fast flat timing against its slow model,
a slice's GDS in place of the top's, and two shortfall files for the raised
setup tables, one naming ``reg_wdata[32]``, which the Liberty lacks, and one
naming ``reg_wdata[13]`` against ``clk``, which has no setup group for it.

Model against flat timing
-------------------------

The model is put into a wrapper and the routed levels are linked flat with
each partition copy's SPEF. Both sides get the same plain constraints: every
port group of the specification's limits on its own clock with no external
delay, ideal port transitions, 10 fF loads, no uncertainty and the crossings
between the two clocks cut. A port's slack is then the block's own setup or
hold figure.

Two settings had to match before the figures agreed:

- With an ideal clock, the model's clock pin takes its insertion delay off
  the edge, as for a chip whose tree is not yet built. ``tri0_req_valid``
  then read 532.9 ps of setup slack against 1,013.6 ps flat. Both sides now
  propagate the clocks.
- The model carries the sign-off derates in its port checks but not in its
  delay arcs. Without derates on the model side, outputs read 19 to 44 ps
  more slack than flat at the slow corner. The chip has to derate the
  block's arcs as it does its own cells, so both sides now take the 5%
  derates.

.. list-table::
   :header-rows: 1

   * - model side, A slow
     - ``tri*+sta*`` output setup
     - ``umm*`` output setup
     - ``fill_*+miss_*`` output setup
   * - no derate
     - +40.7
     - +44.0
     - +38.6
   * - sign-off derates
     - -1.8
     - -2.9
     - -0.6

The tables below are of the first run, whose model was written over the
partitions' Liberty views. The causes of its two differences are in the
next section.

.. csv-table:: Slow corner, worst port slack in ps
   :header: ports, check, A flat, A model, A diff, B flat, B model, B diff

   ``fill_*+miss_*``, input hold, -448.2, -448.2, -0.0, -461.4, -461.4, +0.0
   ``fill_*+miss_*``, input setup, 1057.4, 1057.4, +0.0, 1081.7, 1081.7, +0.0
   ``fill_*+miss_*``, output hold, 641.7, 641.2, -0.7, 646.7, 646.4, -0.7
   ``fill_*+miss_*``, output setup, 18.9, 18.7, -0.6, 25.8, 25.4, -0.5
   ``reg_*``, input hold, -42.5, -42.5, +0.0, -33.2, -33.2, +0.0
   ``reg_*``, input setup, 9410.1, 9423.6, +15.5, 9421.8, 9428.6, +10.0
   ``reg_*``, output hold, 238.4, 238.3, -0.4, 232.7, 232.5, -0.4
   ``reg_*``, output setup, 9603.0, 9602.8, +0.3, 9581.1, 9581.3, +0.3
   ``tri*+sta*``, input hold, -458.1, -458.1, -0.1, -438.7, -438.7, -0.0
   ``tri*+sta*``, input setup, 971.5, 971.5, +0.0, 1002.1, 1002.1, -0.1
   ``tri*+sta*``, output hold, 655.5, 655.2, -2.0, 677.2, 676.5, -2.3
   ``tri*+sta*``, output setup, -28.4, -29.4, -1.8, -57.5, -57.7, -1.0
   ``umm*``, input hold, -437.4, -437.4, -0.0, -457.8, -457.8, -0.0
   ``umm*``, input setup, 1033.0, 1033.0, +0.0, 999.6, 999.5, -0.1
   ``umm*``, output hold, 694.8, 694.6, -2.8, 715.8, 715.4, -2.7
   ``umm*``, output setup, -96.7, -99.5, -2.9, -99.5, -99.8, -2.0

.. csv-table:: Typical corner, worst port slack in ps
   :header: ports, check, A flat, A model, A diff, B flat, B model, B diff

   ``fill_*+miss_*``, input hold, -338.0, -338.0, +0.0, -347.6, -347.6, +0.0
   ``fill_*+miss_*``, input setup, 1022.8, 1022.8, +0.0, 1039.9, 1039.9, -0.0
   ``fill_*+miss_*``, output hold, 466.6, 466.4, -0.4, 471.6, 471.4, -0.3
   ``fill_*+miss_*``, output setup, 248.4, 247.8, -1.0, 253.3, 252.8, -0.9
   ``reg_*``, input hold, -38.3, -38.3, +0.0, -31.4, -31.4, +0.0
   ``reg_*``, input setup, 9610.6, 9619.2, +8.6, 9618.3, 9622.7, +5.5
   ``reg_*``, output hold, 166.4, 166.4, -0.2, 162.7, 162.6, -0.3
   ``reg_*``, output setup, 9733.6, 9733.4, +0.2, 9718.9, 9719.0, +0.2
   ``tri*+sta*``, input hold, -348.6, -348.6, -0.0, -332.3, -332.3, -0.0
   ``tri*+sta*``, input setup, 958.2, 958.2, -0.1, 964.4, 964.4, -0.0
   ``tri*+sta*``, output hold, 482.4, 482.2, -2.2, 496.9, 496.6, -2.0
   ``tri*+sta*``, output setup, 205.9, 204.7, -2.0, 192.6, 192.1, -1.3
   ``umm*``, input hold, -328.4, -328.4, -0.0, -349.8, -349.8, -0.0
   ``umm*``, input setup, 992.9, 992.9, +0.0, 980.2, 980.2, -0.0
   ``umm*``, output hold, 511.6, 511.6, -1.7, 532.5, 532.1, -2.2
   ``umm*``, output setup, 151.8, 151.9, -2.8, 152.2, 154.0, +2.6

.. csv-table:: Fast corner, worst port slack in ps
   :header: ports, check, A flat, A model, A diff, B flat, B model, B diff

   ``fill_*+miss_*``, input hold, -281.7, -281.7, +0.0, -283.4, -283.4, +0.0
   ``fill_*+miss_*``, input setup, 998.8, 998.8, -0.0, 1012.8, 1012.8, -0.0
   ``fill_*+miss_*``, output hold, 366.5, 366.3, -0.3, 370.1, 369.9, -0.2
   ``fill_*+miss_*``, output setup, 377.8, 377.8, -0.4, 380.5, 380.4, -0.3
   ``reg_*``, input hold, -33.1, -33.1, +0.0, -28.0, -28.0, +0.0
   ``reg_*``, input setup, 9722.6, 9728.3, +6.1, 9727.4, 9730.3, +3.7
   ``reg_*``, output hold, 125.5, 125.5, -0.2, 122.9, 122.8, -0.2
   ``reg_*``, output setup, 9807.9, 9807.8, +0.1, 9795.3, 9795.4, +0.2
   ``tri*+sta*``, input hold, -285.9, -285.9, +0.0, -271.3, -271.3, -0.0
   ``tri*+sta*``, input setup, 943.4, 943.4, -0.0, 930.9, 930.9, -0.0
   ``tri*+sta*``, output hold, 381.6, 381.4, -1.4, 392.4, 392.2, -1.1
   ``tri*+sta*``, output setup, 330.6, 330.4, +1.8, 328.0, 327.2, -1.2
   ``umm*``, input hold, -267.8, -267.8, -0.0, -289.0, -289.0, -0.0
   ``umm*``, input setup, 961.4, 961.4, -0.0, 961.6, 961.6, -0.0
   ``umm*``, output hold, 405.4, 405.2, -1.3, 423.5, 423.3, -1.8
   ``umm*``, output setup, 284.9, 286.1, +2.6, 285.1, 287.8, +3.3

The model's clock pins carry the insertion delay to the port registers
(the registers an input reaches or an output comes from, 702 on ``clk`` and
60 on ``reg_clk``). Their mean lies inside the model's range at every
corner, while their spread is wider than it.

.. csv-table:: Clock insertion at the port registers in ps, flat range and mean, and the model's clock tree path
   :header: rev, corner, clock, flat, flat mean, model

   A, slow, ``clk``, 471.6 to 565.2, 518.6, 480.6 to 543.1
   A, typical, ``clk``, 351.4 to 423.8, 388.4, 362.0 to 410.1
   A, fast, ``clk``, 283.0 to 342.1, 313.6, 290.7 to 336.1
   B, slow, ``clk``, 474.8 to 559.1, 515.4, 481.9 to 547.3
   B, typical, ``clk``, 352.4 to 420.0, 385.9, 364.8 to 411.6
   B, fast, ``clk``, 281.8 to 339.5, 310.9, 296.4 to 333.9
   A, slow, ``reg_clk``, 88.2 to 102.3, 95.4, 92.9 to 97.4
   B, slow, ``reg_clk``, 83.8 to 97.9, 90.7, 88.2 to 93.2

Causes of the differences
-------------------------

A later run on the main build (both revisions rebuilt, B's top included)
showed the same ten differences as the first: the register port's input
setup at all six corners (A +12.5, +7.7 and +5.7 ps; B +14.3, +8.9 and
+6.6 ps, slow to fast) and ``umm1_rsp_data[161]`` of A (hold -5.3 and
-5.1 ps at slow and fast, setup +6.8 and +8.1 ps at typical and fast).
They have two separate causes.

Boundary nets over the partitions' views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model of the top reproduced the session that wrote it within 0.8 ps
at ``umm1_rsp_data[161]``. The difference came from that session, which
timed the partitions by their own Liberty views. The port is driven from
``u_dist`` through ``load_slew8362``, on a net whose partition side (6.3 fF
of wire from ``rebuffer16585``) the hub's view carries only as pin
capacitance. The far end of the net then sees too fast an edge. At the fast
corner, flat timing reads::

    31.15   46.03   16.25  395.75 v u_dist/rebuffer16585/Y (BUFx3_ASAP7_75t_SL)
           160.78   53.28  449.02 v load_slew8362/A (BUFx2_ASAP7_75t_L)
    17.07   50.61   42.84  491.86 v load_slew8362/Y (BUFx2_ASAP7_75t_L)

and the session over the hub's view::

    31.15   67.50  217.55  406.12 v u_dist/rsp_data[1953] (gmc_dist)
           129.90   38.34  444.46 v load_slew8362/A (BUFx2_ASAP7_75t_L)
    17.07   49.94   39.18  483.65 v load_slew8362/Y (BUFx2_ASAP7_75t_L)

The slew at ``load_slew8362/A`` is 20 to 31 ps low at every corner, and
the port's arrival 0.4 to 8.2 ps early, which gives less hold slack and
more setup slack than flat timing. We now write the model from the routed
netlists of all levels with each partition copy's SPEF, as the flat side of
the comparison is linked. Every output then agrees within 1.1 ps at every corner of both revisions. The
model's clock tree paths are unchanged within 0.1 ps. Its ``minimum_period``
now counts the partitions' inner paths too (A slow 778.5 to 799.8 ps, B slow
775.3 to 810.1 ps).

Register port and the full adder's carry arc
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register port's path to ``u_register_port.quota_valid`` passes three
``FAx1`` cells. In the kit's Liberty the sum output ``SN`` of ``FAx1`` has
arcs from its own carry output ``CON`` besides those from the inputs, and
the worst path takes it::

    11.65   67.67   40.13   40.18 ^ rebuffer6917/Y (BUFx3_ASAP7_75t_R)
     2.05   39.33   37.51   89.61 v _11620_/Y (INVx1_ASAP7_75t_R)
     1.94   94.05   59.90  149.70 ^ _11621_/CON (FAx1_ASAP7_75t_R)
     1.27   68.25   42.81  192.51 v _11621_/SN (FAx1_ASAP7_75t_R)

``write_timing_model`` leaves the paths through ``CON`` to ``SN`` out of its
setup arcs. In the session that writes the slow model of A, the setup
requirement of ``reg_wdata[13]`` (data arrival less clock arrival plus the
flop's setup, at zero slews) was timed as it stands and with that arc
disabled on ``FAx1``:

.. csv-table:: ``reg_wdata[13]`` setup requirement in ps, slow corner
   :header: revision, edge, as timed, without CON to SN, model arc

   A, rise, 457.79, 443.66, 443.70
   A, fall, 455.19, 445.24, 445.28
   B, rise, 502.03, 487.76, 487.77
   B, fall, 498.64, 487.12, 487.14

The model equals the timing without that arc within 0.04 ps. The gap is
the same at every slew of the table (14.09 ps for the rise at data slews of
0 to 80 ps and clock slews of 0 and 20 ps), it scales with the late derate
(13.4 ps without derates) and it stays without parasitics (14.07 ps), so it
is neither extrapolation, nor the clock's latency or derate, nor CRPR, nor
the SPEF. Only two endpoints are reached from the port, and the model takes
the worse.

It also shows on a case of our own with one ``FAx1`` between buffered
inputs and a flop on a buffered, propagated clock, with three inverters on
``CON``. The same case with ``XNOR2xp5`` and ``MAJIxp5`` in its place has no
such arc:

.. csv-table:: Setup slack of each input in ps, slow corner, ideal ports
   :header: case, input, timed, timed without CON to SN, model in a wrapper

   ``FAx1``, a, 876.06, 888.71, 888.64
   ``FAx1``, b, 873.41, 886.06, 885.97
   ``FAx1``, ci, 878.21, 890.86, 890.76
   ``XNOR2xp5`` and ``MAJIxp5``, a, 893.22, 893.22, 893.02
   ``XNOR2xp5`` and ``MAJIxp5``, b, 892.58, 892.58, 892.38
   ``XNOR2xp5`` and ``MAJIxp5``, ci, 897.47, 897.47, 897.33

Hold agrees exactly in both cases. The fault lies in the model writer, so
the project's scripts cannot mend it at the cause, and the design is left
as it is.

Raised setup tables
~~~~~~~~~~~~~~~~~~~

We stand in for the missing arcs in the Liberty session itself. After the
model is written to the work folder, the session times every input's worst
setup slack for each data edge and capturing clock, disables ``CON`` to
``SN`` on the ``FAx1`` library cells, and times it again. The difference is
the input's shortfall, and every one of at least 0.005 ps goes into
``work/setup_shortfall_CORNER.csv`` beside the slacks it came from.
``scripts/raise_setup_tables.py`` then adds each shortfall to every entry of
that pin's ``rise_constraint`` or ``fall_constraint`` in its
``setup_rising`` or ``setup_falling`` group for that clock, and writes the
result as the view. Every other table is copied unchanged. The library's
``comment`` gives the range and the reason, and a comment beneath it lists
each raised table. The script stops with an error if a pin, its setup
group for the clock or the table is missing, or if the Liberty or the
shortfall file cannot be read.

Only register port inputs were raised, all of them on ``reg_wdata``
against ``reg_clk``:

.. csv-table:: Raised setup tables
   :header: revision, corner, tables, pins, shortfall in ps, ``reg_wdata[13]`` rise and fall

   A, slow, 31, 16, 0.31 to 14.13, "14.13, 9.95"
   A, typical, 21, 11, 2.47 to 9.80, "9.80, 7.76"
   A, fast, 21, 11, 1.75 to 6.69, "6.69, 5.76"
   B, slow, 31, 16, 0.29 to 14.27, "14.27, 11.52"
   B, typical, 21, 11, 3.82 to 10.47, "10.47, 8.84"
   B, fast, 21, 11, 2.66 to 7.40, "7.40, 6.64"

The register port's setup then agrees with flat timing within 0.4 ps, now
on the pessimistic side:

.. csv-table:: ``reg_*`` input setup, worst model-minus-flat difference in ps
   :header: revision, corner, before, after, port after

   A, slow, +12.5, -0.4, ``reg_wdata[4]``
   A, typical, +7.7, -0.3, ``reg_wdata[4]``
   A, fast, +5.7, -0.2, ``reg_wdata[4]``
   B, slow, +14.3, -0.4, ``reg_wdata[8]``
   B, typical, +8.9, -0.4, ``reg_wdata[8]``
   B, fast, +6.6, -0.4, ``reg_wdata[8]``

The rest comes from the model itself. At the slow corner of A, for
example, ``reg_wdata[0]`` had a fall requirement of 482.16 ps without the
arc and 482.56 ps in the model as written, and the raise keeps that
difference. At ``reg_wdata[13]`` the model stays 0.04 ps above the timing
as it stands.

Both changes
~~~~~~~~~~~~

.. csv-table:: Worst model-minus-flat difference in ps, ports above 5 ps in the first run
   :header: revision, corner, check, first run, routed levels, setup tables raised

   A, slow, ``reg_*`` input setup, +12.5, +12.5, -0.4
   A, typical, ``reg_*`` input setup, +7.7, +7.7, -0.3
   A, fast, ``reg_*`` input setup, +5.7, +5.7, -0.2
   B, slow, ``reg_*`` input setup, +14.3, +14.3, -0.4
   B, typical, ``reg_*`` input setup, +8.9, +8.9, -0.4
   B, fast, ``reg_*`` input setup, +6.6, +6.6, -0.4
   A, slow, ``umm*`` output hold, -5.3, -0.9, -0.9
   A, typical, ``umm*`` output setup, +6.8, -1.1, -1.1
   A, fast, ``umm*`` output hold, -5.1, -0.5, -0.5
   A, fast, ``umm*`` output setup, +8.1, -0.5, -0.5

With the model written from the routed levels, ``make handoff-check``
failed on six timing differences (ten before) and on the outline. With the
setup tables raised as well, it passed ports, pins and timing and failed on
the outline alone, since neither sign-off report is in the main build::

    reg_*          input setup      9432.2    9432.1        -0.4  reg_wdata[4]
    reg_*          input setup      9397.6    9397.5        -0.4  reg_wdata[8]
      A: no sign-off report at build/signoff/gmc_top/report.json
      B: no sign-off report at build/signoff/gmc_top_b/report.json
    FAIL handoff outline: 2 problems
    PASS handoff timing
    FAIL handoff-check

``make handoff-check-bad`` saw every check fail on its bad input again,
the two new cases among them::

    FAIL raise setup tables: no pin reg_wdata[32] in the library gmc_top_slow
    PASS handoff-check-bad raise_unknown_pin: the check fails
    FAIL raise setup tables: pin reg_wdata[13] has 0 setup timing groups related to clk, not one
    PASS handoff-check-bad raise_wrong_clock: the check fails

The partitions' own views are written by the same command, and their setup
tables are not raised. The hub holds 300 ``FAx1`` cells and a slice 32, so
their setup arcs can be optimistic in the same way wherever an input
reaches an adder's sum through its carry.
The top's layout stages and its sign-off time the partitions by those
views. Our flat timing check (``make flat-timing``) links the netlists of
every level instead, so it times such paths through the carry arc, and it
finds no negative slack between registers.

Shortfall of the partitions' views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make partition-shortfall`` (and ``REVISION=B``) measures the same
shortfall for the partitions' own views: one session a partition and
corner reads the routed database, the constraints and parasitics that the
view was written from, and times each input with and without the carry arc,
by the procedure that the top's Liberty session uses
(``flow/common/setup_shortfall.tcl``). It is a measurement without a
verdict; its summary fails on a file without its header line. Run
partition-shortfall-1, on the main build's layouts (those of make-signoff-1):

.. csv-table:: Largest shortfall of each partition's view in ps
   :header: revision, level, slow, typical, fast, inputs short

   A, ``gmc_slice``, 0, 0, 0, none
   A, ``gmc_dist``, 25.49, 15.32, 7.85, "``credit_return[10]``, ``[11]``"
   B, ``gmc_slice``, 0, 0, 0, none
   B, ``gmc_dist``, 18.07, 10.90, 8.66, "``credit_return[10]``, ``[11]``"

Only two of the hub's inputs are short, at both edges, and the slice's view
has no shortfall. The hub's own slack on them with the view's budgets is at
least 112.3 ps (A, slow, falling ``credit_return[10]``). The top's
sign-off reads the paths from the slices into those two pins up to 25.5 ps
(A) and 18.1 ps (B) optimistic. Flat timing times them through the arc: in
make-signoff-1 every slow-corner setup path across the hub's boundary has
at least +80.6 ps (A) and +69.5 ps (B) in the functional mode, so no path
that the views misstate misses timing. The partitions' views were not
compared with flat timing port by port beyond this arc, and their setup
tables are not raised, since that would change the top's layout inputs.

Moving the shortfall procedure out of the top's Liberty session into
``flow/common/setup_shortfall.tcl`` changed none of its outputs: the
shortfall files and the raised views of both revisions came out byte for
byte the same, and ``make handoff-check`` passed again with make-signoff-1's
sign-off reports (``HANDOFF_SIGNOFF_ROOT``), the outline item included::

    PASS handoff ports
    PASS handoff pins
    PASS handoff outline
    PASS handoff timing
    PASS handoff-check

What was not run
----------------

- The outline item in the same build as the sign-off runs: it was run in
  the main build against make-signoff-1's reports of the same layouts
  (above), and runs in the same build in ``make signoff``.
- The shift mode's model. The Liberty views are of the functional mode, so
  the scan ports and the shift budgets are not compared.
- Paths between the two clocks and from the resets, which the comparison
  cuts. The model also leaves out the exceptions with ``-to`` (the tool
  warns that it may then be too tight).
- DRC of the GDS or a trial route of the LEF at a chip level, and any
  comparison of the LEF's pin shapes with the GDS.
- The raise takes the shortfall as constant over each table. That was
  measured across slews only at ``reg_wdata[13]`` at the slow corner of A.
  The other raised pins were compared with flat timing at the check's
  ideal port transitions alone.
- The small case's ports were also tried unbuffered on an ideal clock,
  where the model differed from timing in both directions (1.3 ps
  optimistic with ``FAx1``, 6 to 15 ps pessimistic without it). That is not
  explained, and the design's ports are all buffered on propagated clocks.

Each revision's views took about a minute with three sessions of one
thread side by side, and a little over a minute once the Liberty sessions
linked every level. With the shortfall timing, which adds a few seconds to
each session, they took 1 min 22 s for A and 1 min 25 s for B.
``make handoff-check`` took five minutes when every timing session ran, one
after another, and about a minute when only the comparison ran. Each session peaked at about 1.2 GB.
