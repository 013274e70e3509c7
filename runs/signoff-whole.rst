Whole sign-off runs of revision A
=================================

Each level of revision A went through the sign-off command in full, the
partitions first and one run at a time, on the layouts of commit 8e4898e
(partitions) and 295bf16 (top). The slice passes. The record of the
slice's first attempt, stopped before a verdict, is in
``signoff-slice-1.rst``.

.. list-table::
   :header-rows: 1

   * - run
     - RTL at
     - level
     - verdict
     - failed checks
     - time
   * - slice-A
     - 8e4898e
     - ``gmc_slice``
     - FAIL
     - gatesim, mutants, record
     - 56 min
   * - hub-A
     - a8cb1f5
     - ``gmc_dist``
     - FAIL
     - gatesim, mutants, rtl
     - 67 min
   * - hub gate-level rerun (``--only gatesim``)
     - 1cc17f9
     - ``gmc_dist``
     - PARTIAL
     - none (24 of 24)
     - 15 min
   * - slice-2
     - fb857cf, bench 1b98dc9
     - ``gmc_slice``
     - PASS
     - none
     - 61 min
   * - top-A
     - 1cc17f9, layout 295bf16
     - ``gmc_top``
     - FAIL
     - structure, crossings, electrical, slack, levels, mutants (an unused pending row); ir open
     - 104 min
   * - top, new ECO (``--only slack,electrical``)
     - layout 79b30c2
     - ``gmc_top``
     - PARTIAL
     - none (setup +9.7 ps, hold +7.2 ps)
     - 20 min

Gate-level simulation
---------------------

The first slice run failed every gate-level test at time 0, and the first
hub run every test at 1 ns:

.. code-block:: text

   [0] %Error: gmc_dist_return.sv:80: Assertion failed in gmc_tb.dut.u_dist.u_return.unnamedblk5
   [1000] %Error: gmc_bank_miss.sv:414: Assertion failed in gmc_tb.dut.u_slice2.g_bank[0].u_bank.u_miss

The gate-level runs start every register at random. The RTL's assertions
were enabled by its synchronized reset, which is itself random before the
first edges, so they judged state that no reset had set. They now start
only after four cycles of reset (``gmc_check_enable``, simulation only), and
the synthesized netlists did not change. Every gate-level test then passed
on both partitions (24 of 24 each), and an assertion inverted by hand in a
scratch copy still fired.

Slice
-----

The second run passes every check. The IR check was fed at the top's M7 via
sites (416 VDD and 442 VSS points), and the mutants check, with the bench
cases of ``bench-mutants.rst``, passed both bars.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1574 s
   PASS  ir           2 of 2 items passed, 2831 s
   PASS  gatesim      24 of 24 items passed, 2896 s
   PASS  mutants      2 of 2 items passed, 3388 s
   SIGNOFF PASS gmc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures stand in ``runs/signoff.csv``: 39,541 synthesized cells, setup
slack +19.8 ps, hold +13.2 ps, 114.12 mW with the SRAMs' typical power.

Hub
---

The hub's run failed three checks. Gate-level simulation passes since the
assertion change above. The mutants check caught 26 of 30 (bar 26) but only
13 of 20 in control logic (bar 14). The survivors are the urgency counters
of single queues, the round-robin pointer of banks 3 and 7, the quota
search's state decode and the compare of hit reports, which no bench case
separates yet.

The RTL comparison fails:

.. code-block:: text

   FAIL  rtl          3 of 5 items passed, 1928 s
     fail outputs: 16 of 2553 outputs differ from the RTL: breq_class[0], ...
     fail registers: 709 of 11675 registers' next states differ from the RTL: g_alloc[0].u_alloc.breq_client[0], ...
     note: 200 registers of the RTL have no partner: u_order.above_q[6][6], ...
     note: 183 registers of the final netlist have no partner: g_alloc[0].u_alloc.above_last[1], ...

The registers that it leaves unpaired (queue counters and pointers, the
allocators' last-grant masks) stand under the same names in both designs.
The RTL side also holds the order matrix's unused entries (``above_q[d][d]``
and ``equal_q[d][c]`` for d >= c), which no process assigns. The same
comparison on the synthesized netlist, through the floorplan's DEF, fails
in the same way, so placement and routing are not the cause. The sign-off
equivalence check of the final against the synthesized netlist passes, as
do the proof of each final netlist against the RTL (``make equiv
EQUIV_FROM=final``) and every gate-level test. The cause is not yet found,
and the item stands in the pending list.

Top
---

The top's first whole run passed placement, equivalence, the RTL
comparison, clocks, constraints, LVS, routing, power, coverage, bench and
gate-level simulation (24 of 24). Its mutants check caught 26 of 30 and 17
of 20 in control logic, both over their bars, so the pending row for the
top's mutants was removed. DRC passed on 350 of the die's 1,749 windows. It
failed these:

.. code-block:: text

   FAIL  structure    fail unread_input: 16 unread inputs not listed under [[allow]]: reg_wdata[16], ...
   FAIL  crossings    fail other/rst_n: rst_n, reg_rst_n: matches no crossing that an earlier entry has not taken
   FAIL  electrical   fail port_buffers: 3 ports meet logic with no buffer or pad between: sta1_req_valid, tri0_req_valid, tri1_req_valid
   FAIL  slack        fail setup/func/SS: -0.000834 ns, tri0_req_valid to u_client_ports.cli_addr[15]$_DFFE_PP_/D
   OPEN  ir           fail drop/VDD: 4.9671 % (at most 2), 34.8 mV at u_slice3 [open: tool: ...]

- No register has a writable field above bit 15, so ``reg_wdata[31:16]``
  are now allowed as unread with that reason. The structure check passes.
- The shift-mode entry for the resets matched nothing, because the crossing
  check does not search the shift mode. It was removed, and the crossing
  check passes (7 of 7).
- Timing repair after the tree had put logic straight on three valid
  inputs, whose buffers the global-route stage used to restore. The ECO
  stage now buffers bare ports itself, and repairs setup with 25 ps of
  margin on the SPEF wires before hold, since sign-off read the input path
  18 ps worse than the flow's report. On that layout sign-off's slack and
  electrical checks pass, with +9.7 ps setup and +7.2 ps hold.
- The IR figure is the sign-off check's own limit for a hardened block, and
  stands open under a reason that starts with ``tool:``. The project's own
  check reads 1.52% and 1.99%.
- The levels check needs a passing run of every partition, and the hub's
  run failed.

Not run
-------

- A second whole run of the top on the new ECO layout. Its figures in
  ``runs/signoff.csv`` are those of the first run (setup -0.8 ps), so the
  next whole run must be made with ``--record``.

- A second whole run of the hub with the assertion change and new bench
  cases.
- Whole runs of revision B, which has no sign-off configurations.
