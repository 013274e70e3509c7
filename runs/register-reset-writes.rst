Register resets during a register write
=======================================

A register reset repeated the last register access many times, an
acknowledged one included. With ``reg_clk`` at 100 MHz and light client
traffic, a reset that fell while ``reg_ack`` was high after a ``COMMAND``
write ran a second invalidate-all: ready fell again on every client port, and
lines cached after the acknowledged invalidation missed again. A reset after
an acknowledged write to ``MISSES`` cleared the counter again. The interface
(Resets) says that a register reset alone leaves the cache, ready and every
register unchanged.

Cause
-----

The core side of the handshake formed its access as
``request_sync & ~pending & ~acknowledge & core_active``. The register reset
reaches the core side through a ``clk`` synchronizer two or three edges after
``reg_rst_n`` falls and from then on holds ``pending`` and ``acknowledge``
low. The register side clears ``request`` only on the third ``reg_clk`` edge
after the pin falls, and ``request_sync`` falls two ``clk`` edges later. In
between, the access was high on every ``clk`` edge with the register fields
still frozen, so the register file performed the access once a cycle (tens of
times at 100 MHz, thousands at 2.5 MHz).

Fix
---

The access is also gated by the handshake's own reset (commit 551a24d). The
minimum reset width of four ``reg_clk`` cycles lets ``request`` fall before
that reset is released, so an acknowledged access is performed once and one
not yet acknowledged at most once. The other crossings between the two
clocks were read for the same fault, an access or pulse qualified only by
state that its own reset clears. The register side's ``reg_ack`` and its capture of
the read data are written only while its own reset is released, by which time
the core side's acknowledge has been cleared, since ``reg_clk`` is the
slower clock, and the register fields and the
read data are data qualified by those two. None needed a change.

Bench case
----------

The reg_reset run now ends with twelve rounds (commit d28db2b): a register
reset held for five ``reg_clk`` cycles in each phase of a write to
``COMMAND`` and of a write to ``MISSES`` (waiting for ``reg_ack``,
``reg_req`` and ``reg_ack`` high, ``reg_req`` low with ``reg_ack`` still
high), each at 100 MHz and at 2.5 MHz, under cold misses from every port.
Each round checks that ready falls on every port at most once (exactly once
for an acknowledged ``COMMAND`` write), that three lines requested at the
reset still hit when requested again, and that ``MISSES`` holds the misses
taken since one clear.

On the RTL before the fix, with the new bench, seed 1 failed 8 of the 12
rounds:

.. code-block:: text

   register reset during a COMMAND write, reg_req and reg_ack high, reg_clk 100.0 MHz: 3 of 3 lines requested from the reset on missed again
   register reset during a COMMAND write, reg_req and reg_ack high, reg_clk 100.0 MHz: ready fell on every port 2 times (edges 5207 5305), expected 1
   register reset during a MISSES write, reg_req and reg_ack high, reg_clk 100.0 MHz: MISSES reads 19, expected 24 to 37 for one clear
   register reset during a MISSES write, reg_req low and reg_ack high, reg_clk 100.0 MHz: MISSES reads 33, expected 36 to 48 for one clear
   register reset during a COMMAND write, waiting for reg_ack, reg_clk 2.5 MHz: ready fell on every port 2 times (edges 7185 7667), expected 1
   register reset during a MISSES write, reg_req and reg_ack high, reg_clk 2.5 MHz: MISSES reads 568, expected 727 to 1341 for one clear
   BENCH FAIL

.. list-table::
   :header-rows: 1

   * - reg_reset run, seed 1
     - before the fix
     - after the fix
   * - rounds failed
     - 8 of 12
     - 0 of 12
   * - cycles
     - about 33,000
     - about 33,000
   * - time
     - -
     - 2.3 to 2.6 s (0.33 s before the new rounds)

With the fix, all 14 bench runs pass on seed 1 and the reg_reset run on
seeds 2 to 5. The 12 runs of the sign-off bench take about 22.5 s together,
against the 40 s that the sign-off command allows.

Weaknesses
----------

- A reset before ``reg_ack`` during a ``MISSES`` write cannot show a
  repeated clear at the ports, because the clear may take effect at any time
  up to the end of the reset. Those two rounds pass on the old RTL.
- At 100 MHz a reset before ``reg_ack`` during a ``COMMAND`` write lands the
  repeated writes inside the first invalidation, which they only lengthen,
  so that round also passes on the old RTL. The 2.5 MHz round fails on it.
- The ``MISSES`` rounds at 100 MHz need at least one miss in the 14 or so
  cycles after ``reg_ack`` rises. At 4% cold requests a port about three are
  expected, so on some seeds those rounds could miss a repeated clear. The
  ``COMMAND`` rounds do not depend on traffic.
- A fall of ready is counted when ready goes low on every port with at least
  two ports ready the cycle before, because full queues can close ports one
  at a time under cold misses. An invalidation that started with all but one
  port already closed would not be counted, and the round would report no
  fall.

Not run: the four-state bench, the netlist benches and the mutants check on
this case outside the sign-off run make-signoff-4.
