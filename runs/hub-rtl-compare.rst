Hub RTL comparison
==================

The hub's whole run and a run of the RTL comparison alone on the floorplan's
DEF both failed, with the same result on the synthesized netlist:

.. code-block:: text

   FAIL  rtl          3 of 5 items passed, 265 s
     fail outputs: 16 of 2553 outputs differ from the RTL: breq_class[0], ...
     fail registers: 709 of 11675 registers' next states differ from the RTL: g_alloc[0].u_alloc.breq_client[0], ...
     note: 200 registers of the RTL have no partner: u_order.above_q[6][6], ...
     note: 183 registers of the final netlist have no partner: g_alloc[0].u_alloc.above_last[1], ...

Cause
-----

The order matrix held its pair flops in two unpacked matrices,
``above_q [CLIENTS][CLIENTS]`` and ``equal_q [CLIENTS][CLIENTS]``, and
assigned only some entries (``d != c`` and ``d < c``). The comparison reads
the RTL with the SystemVerilog front end of Yosys, which takes such a matrix as
a memory of eight words. The inner index is packed into a word with entry 0
at the top bit, so entry ``[d][c]`` is read as bit ``7 - c`` of word ``d``.
Synthesis names the same flop ``u_order.equal_q[d][c]``. The points list
shows the mirror:

.. code-block:: text

   only in the final netlist: u_order.equal_q[0][7]
   only in the RTL: u_order.equal_q[0][0]
   only in the RTL: u_order.above_q[0][0]
   differs registers u_order.above_q[0][1]
   differs registers u_order.equal_q[0][1]

Entries that no process assigns became word bits that hold their value, so
the RTL side also had flops that the netlist lacks (``above_q[d][d]`` and
``equal_q[d][c]`` for d >= c). Every grant depends on the order flops, and
the pops of the queues follow the grants, so the mismatch spread to the
registers behind them:

.. code-block:: text

   only in the final netlist: g_queue[0].u_queue.count[0]
   only in the RTL: g_queue[0].u_queue.count[0]
   only in the final netlist: g_alloc[0].u_alloc.above_last[1]
   only in the RTL: g_alloc[0].u_alloc.above_last[1]
   only in the RTL: breq_class[0]
   differs registers g_alloc[0].u_alloc.breq_client[0]

The allocator, the queue, the order matrix, the order matrix with one
allocator closing the grant loop, and the queues, order and allocators
together without the return crossbar and the quota controller each passed
the comparison as a level of its own with the old RTL, in 32 to 228 s. Only
the whole hub showed the failure. The allocators' ``above_last [CLIENTS-1:1]``
paired in the allocator alone and after the fix, so its low index is not a
cause.

Fix
---

Each pair of the order matrix now has its own flop in its generate scope
(``u_order.g_row[d].g_column[c].g_pair.above_q`` and
``u_order.g_row[d].g_column[c].g_equal.equal_q``), and the unused
entries are no longer declared. The flops, their next-state logic and the
``above`` and ``equal`` outputs are the same as before, so the netlist keeps
its 84 order flops and its size. The comparison on the resynthesized hub
now passes:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 449 s
     note: not a full proof: 23 of 38007 compare points rest on 20000 random cycles (u_quota.best_class[0], ...)

.. list-table::
   :header-rows: 1

   * - hub
     - before
     - after
   * - rtl check
     - FAIL, 3 of 5 items
     - PASS, 6 of 6 items
   * - outputs that differ
     - 16 of 2,553
     - 0 of 2,553
   * - register next states that differ
     - 709
     - 0
   * - registers without a partner (RTL, netlist)
     - 200, 183
     - 0, 0
   * - undecided points, left to random runs
     - 55
     - 23 (``u_quota.best_*``)
   * - synthesized cells
     - 49,917
     - 49,917
   * - registers
     - 11,818
     - 11,818

The comparison after the fix ran on a plain floorplan of the resynthesized
hub, not on a routed layout. The equivalence check proves the resynthesized
netlist equal to the changed RTL, and also the netlist synthesized from the
old RTL, so the change keeps the function. All twelve bench runs pass on
the changed RTL and print the same results and cycle counts as on the old
RTL (8,119 cycles and 4.950 requests per cycle in the workload run). The
whole run of the hub has not been repeated, and the pending row stays until
it passes.
