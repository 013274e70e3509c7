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
       ``die_area_um2``, and revision B has no sign-off report yet
   * - timing
     - fail: every port group within 3.3 ps at every corner, except the
       register port's input setup (model 5.5 to 15.5 ps more slack than
       flat timing, in five of the six corners)

``make handoff-check-bad`` saw each check fail on its bad input: a LEF with
``reg_ack`` turned into an input, a north pin moved in B, an east pin on
another layer in B, a north pin moved into the ceded strip, a report with
another die area, revision B's fast flat timing against its slow model, and
a slice's GDS in place of the top's.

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

The register port's input setup stays apart. At the slow corner of A the
flat path from ``reg_wdata[13]`` runs 533.5 ps through an adder chain to
``u_register_port.quota_valid``, which gives a setup requirement of
480.6 ps, while the model's arc reads 465.0 ps. The session that writes the
model times the same path at 480.6 ps too, with the same delays, so the
difference arises where the model is written, and its cause is not found.
Dropping the net derate on the flat side moved the path by 0.9 ps only. The
model is optimistic there by up to 15.5 ps on a 10 ns clock with 9.4 ns of
slack. The input hold of the same ports agrees within 0.1 ps.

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

What was not run
----------------

- Revision B's outline against a signed-off die, since no whole sign-off run
  of B exists. The check fails until one does.
- The shift mode's model. The Liberty views are of the functional mode, so
  the scan ports and the shift budgets are not compared.
- Paths between the two clocks and from the resets, which the comparison
  cuts. The model also leaves out the exceptions with ``-to`` (the tool
  warns that it may then be too tight).
- DRC of the GDS or a trial route of the LEF at a chip level, and any
  comparison of the LEF's pin shapes with the GDS.

Each revision's views took about a minute with three sessions of one
thread side by side. ``make handoff-check`` took five minutes when every
timing session ran, one after another, and about a minute when only the
comparison ran. Each session peaked at about 1.2 GB.
