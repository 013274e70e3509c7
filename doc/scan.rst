Scan
====

Every flop of the block is a scan flop. Synthesis maps the registers to
``DFFHQN`` cells, which have no scan input, and the layout flow replaces each
one with the ``SDFH`` cell of the same drive and threshold voltage. ``SDFH``
has only a ``QN`` output, so each flop inverts the value that it shifts on,
and a chain of odd length delivers its input inverted. No scan flop has an
asynchronous reset, which is why the RTL uses synchronous resets only.

Chains
------

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - clock
     - chains
     - flops
     - length
   * - ``gmc_slice``
     - ``scan_in``/``scan_out`` 7:0
     - ``clk``
     - 8
     - 9,528
     - 1,191
   * - ``gmc_dist``
     - ``scan_in``/``scan_out`` 7:0
     - ``clk``
     - 8
     - 11,818
     - 1,477 to 1,478
   * - ``gmc_top``
     - ``scan_in``/``scan_out`` 43:40
     - ``clk``
     - 4
     - 1,983
     - 495 to 496
   * - ``gmc_top``
     - ``scan_in``/``scan_out`` 44
     - ``reg_clk``
     - 1
     - 64
     - 64

The top's bits 39:0 are not stitched at the top. They pass straight to the
partitions' own ports (7:0 to ``u_slice0``, 15:8 to ``u_slice1``, 23:16 to
``u_slice2``, 31:24 to ``u_slice3`` and 39:32 to ``u_dist``), so the longest
chain of the block is a ``gmc_dist`` chain of 1,478 flops. At 100 MHz a full
load takes about 15 us.

How the chains are built
------------------------

Two scripts in ``flow/common`` run inside each level's placement stage:

- ``scan_swap.tcl`` runs before the start of placement is measured, so the
  utilization counts the scan cells. It replaces each flop in place, joins
  ``SE`` to ``scan_en`` and holds ``SI`` on the flop's own ``QN``. That adds
  no net for the placer, and the function does not depend on ``SE`` until the
  chains exist. A flop without a scan twin stops the flow.
- ``scan_stitch.tcl`` runs after global placement and before electrical
  repair, so the chain nets are buffered with the rest. It finds each flop's
  clock by tracing its clock pin through buffers, inverters and clock gates
  to a port, and every clock gets its own chains.

Within one clock, the flops are cut into bands of equal count along the edge
that holds the scan pins, in the order of the pins. Inside its band a chain
runs away from the pins and back in an even number of lanes, so it starts
and ends near its pins. The number of lanes follows from the band's shape and
flop count. Each chain ends in a new buffer that drives ``scan_out``, and
the tie-off that synthesis left on ``scan_out`` is removed.

A synchronizer's first stage must feed only its second stage, or the
crossing check fails. The stitch therefore places each first stage directly
before its own second stage, and where a chain is free it puts the pair at
the head of the chain, where the first stage shifts in the scan input pin.
At the top the four ``clk`` synchronizers (the partitions' and the top's core
reset, the register reset and the register request) head chains 40 to 43. The
``reg_clk`` chain has two synchronizers, so the acknowledge synchronizer heads
it and the reset synchronizer sits inside it, still directly before its
second stage. The first stages are found by name (``*_sync.meta*``, the first
register of the synchronizer wrapper) and their partners by structure.

Before it finishes, the stitch reads every chain back from ``scan_out`` to
``scan_in`` and stops the flow if a chain is broken, mixes clocks, ends on a
synchronizer's first stage, lets a first stage shift into anything but its
partner, or if the chains do not hold every scan flop. At the top it also
checks that bits 39:0 reach one partition's scan port of the same chain on
both sides. It writes ``scan_chains.rpt`` into the level's flow folder with
the length, estimated wire length, first flop and last flop of each chain,
and at the top the partition chain behind each bit 39:0.

How the chains are checked
--------------------------

``make scan-check`` writes each level's netlist from its placed database and
runs ``scripts/scan_shift_check.py`` on it in the simulator (the command is
set in ``tools/scan.mk``), in four states, with the kit's cell models and our
own SRAM models. The kit models only the regular threshold voltage, so the
simulation copy of the netlist uses the regular cell for every flavour, which
has the same function. The bench holds ``scan_en`` and ``test_mode`` high,
ties every other input low, clocks both clocks at 10 ns and drives every
``scan_in`` with its own random sequence. After the first L edges of a chain
of length L, every edge must bring the bit shifted in L edges earlier to
``scan_out``, inverted when L is odd. An unknown output counts as wrong.
Each chain is compared for at least 256 bits.

The top is simulated with both partitions' stitched netlists, so bits 39:0
are shifted through the real partition chains and through the root clock
gates in test mode.

Each level also has a broken run (``make scan-check-broken-LEVEL``), which
rewires the scan input of one flop to another flop's scan input. That run
must fail, and ``make scan-check`` includes it. A missing netlist, chain
report or cell model, or a simulator that does not end with a verdict,
fails the check.

Results
-------

These figures come from the second placement (``5_place``) of both
revisions, and from ``make scan-check`` and ``make scan-check REVISION=B`` on
netlists written from those databases. Both revisions have the chain lengths
of the table above.

.. list-table::
   :header-rows: 1

   * - level
     - revision
     - wire per chain (mm)
     - all chains (mm)
     - shift check
     - broken run
   * - ``gmc_slice``
     - A
     - 1.74 to 3.11
     - 18.4
     - pass
     - fails as required
   * - ``gmc_slice``
     - B
     - 1.67 to 3.11
     - 17.8
     - pass
     - fails as required
   * - ``gmc_dist``
     - A
     - 1.61 to 2.37
     - 15.8
     - pass
     - fails as required
   * - ``gmc_dist``
     - B
     - 1.59 to 2.17
     - 15.1
     - pass
     - fails as required
   * - ``gmc_top``, 45 chains with both partitions
     - A
     - 0.51 to 3.27 (top chains)
     - 10.0 (top chains)
     - pass
     - fails as required
   * - ``gmc_top``, 45 chains with both partitions
     - B
     - 0.45 to 3.02 (top chains)
     - 9.7 (top chains)
     - pass
     - fails as required

The wire lengths are the Manhattan distances between consecutive cells at
global placement, from ``scan_in`` to ``scan_out``. At the first placement,
chains cut from the same flops in name order would have needed 143 mm in
``gmc_slice`` and 205 mm in ``gmc_dist`` (revision A), so ordering by
location takes the partitions' chain wire down by a factor of 8 to 13. The
top's chains grew from 6.6 mm to 10.0 mm, because its flops grew from 955 to
2,047 and many of them stand in strips along the partition edges.

At the first placement, electrical repair gave ``scan_en`` a buffer tree with
at most 44 loads on a net in ``gmc_slice`` and 42 in ``gmc_dist``.

Open points
-----------

- Shift-mode hold is repaired in the partitions from the clock tree on,
  where the flow reads the functional constraints with ``scan_en`` and
  ``test_mode`` left free, so that hold repair also sees the paths into each
  scan input. The top has no clock tree yet, and no level has been timed in
  shift mode after routing. With ideal clocks at the first placement the
  shift constraints showed -6.2 ps on the ``gmc_dist`` path from
  ``scan_in`` to the first flop of a chain (the port's minimum input delay
  is zero) and 7.0 ps of slack on the tightest flop-to-flop shift path in
  ``gmc_slice``.
- The chains are checked at the placement stage. The check must move to the
  last netlist of the flow once the levels route (``SCAN_STAGE``).
- The specification asks for a shift mode only. Capture and fault coverage
  are not measured.
